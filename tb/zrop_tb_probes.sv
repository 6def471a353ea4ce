// Probes inside the memory test RTL

module zrop_tb_copy_check (
  input logic clk,
  input logic rst,
  input logic request,
  input logic copy_valid,
  input logic [7:0] result_copy_fail,
  input logic [6:0] result_copy_row,
  input logic [2:0] result_copy_bank
);
  import zrop_tb_probe_pkg::*;

  bit armed = 1'b0;
  logic request_before;
  logic reset_before;
  logic valid_before;
  logic [17:0] fields_before;
  realtime edge_before;

  initial begin
    copy_bound++;
    handshake_bound++;
  end

  // Publish the request level
  always @(request) begin
    zrop_tb_probe_pkg::request = request;
    request_changed = $realtime;
  end

  // Judge the load made at the previous edge against the request level sampled there
  // The values seen in this block are those from before the edge, so the check runs one edge behind.
  always @(posedge clk) begin
    bit loaded;
    copy_edges++;
    if (armed && reset_before === 1'b0) begin
      loaded = (copy_valid === 1'b1 && valid_before !== 1'b1)
               || {result_copy_fail, result_copy_row, result_copy_bank} !== fields_before;
      if (loaded) begin
        copy_loads++;
        copy_load_times.push_back(edge_before);
      end
      assert (!(loaded && request_before !== 1'b0)) else begin
        copy_faults++;
        if (copy_faults <= 5) begin
          $display("BENCH FAIL ring edge at %0.3f ns: copy of the memory test result loaded while the request is 1 (copy_valid %b to %b, fields %05h to %05h)",
                   edge_before, valid_before, copy_valid, fields_before,
                   {result_copy_fail, result_copy_row, result_copy_bank});
        end
      end
    end
    armed = 1'b1;
    request_before = request;
    reset_before = rst;
    valid_before = copy_valid;
    fields_before = {result_copy_fail, result_copy_row, result_copy_bank};
    edge_before = $realtime;
  end

endmodule

module zrop_tb_ack_probe (
  input logic ack
);

  // Publish the acknowledge level
  always @(ack) begin
    zrop_tb_probe_pkg::ack = ack;
    zrop_tb_probe_pkg::ack_changed = $realtime;
  end

endmodule

// Attach the probes wherever the design holds the RTL's memory test modules
// A netlist has no such modules, so there the binds find no target and the probes are absent.
bind zrop_bist_ring zrop_tb_copy_check u_copy_check (
  .clk(clk),
  .rst(rst),
  .request(request),
  .copy_valid(copy_valid),
  .result_copy_fail(result_copy_fail),
  .result_copy_row(result_copy_row),
  .result_copy_bank(result_copy_bank)
);

bind zrop_bist_ctrl zrop_tb_ack_probe u_ack_probe (
  .ack(ack)
);
