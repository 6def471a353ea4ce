// Valid and ready protocol checker

module zrop_tb_handshake (
  input  logic clk,
  input  longint cycle,
  input  logic [63:0] label,
  input  logic enable,
  input  logic reset_quiet,
  input  logic reset_recent,
  input  logic check_valid_quiet,
  input  logic check_ready_quiet,
  input  logic check_hold,
  input  logic valid,
  input  logic ready,
  input  logic [259:0] payload
);

  logic waiting = 1'b0;
  logic [259:0] held_payload = '0;
  int errors = 0;
  longint transfers = 0;

  // Report a violation
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d %0s: %s", cycle, label, message);
  endfunction

  always @(posedge clk) begin
    if (enable) begin

      // Check nothing moves while the logic behind the port is in reset
      if (reset_quiet && check_valid_quiet && valid !== 1'b0) begin
        fail($sformatf("valid is %b in reset", valid));
      end
      if (reset_quiet && check_ready_quiet && ready !== 1'b0) begin
        fail($sformatf("ready is %b in reset", ready));
      end

      // Check a waiting transfer is held with a stable payload
      if (check_hold && waiting && !reset_recent) begin
        if (valid !== 1'b1) begin
          fail("valid dropped before ready");
        end else if (payload !== held_payload) begin
          fail($sformatf("payload changed while waiting: %h became %h", held_payload, payload));
        end
      end

      // Count transfers and keep the payload
      if (valid === 1'b1 && ready === 1'b1) begin
        transfers++;
      end
      waiting = (valid === 1'b1) && (ready !== 1'b1);
      held_payload = payload;
    end else begin
      waiting = 1'b0;
    end
  end

endmodule
