// Memory test request and result, ring side

module zrop_bist_ring (
  input  logic clk,
  input  logic rst,
  input  logic start,
  output logic request,
  input  logic ack,
  input  logic running,
  input  logic done,
  input  logic [7:0] result_fail,
  input  logic [6:0] result_row,
  input  logic [2:0] result_bank,
  output logic pending,
  output logic [31:0] result
);

  logic done_seen;
  logic take;
  logic copy_valid;
  logic [7:0] result_copy_fail;
  logic [6:0] result_copy_row;
  logic [2:0] result_copy_bank;

  // Hold the request until the core acknowledges it
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack) begin
      request <= 1'b0;
    end
  end

  assign pending = request || ack;

  // Take the fields once at each rising edge of the synchronized done
  // The core writes them no later than the edge at which done rises, and changes them again only at
  // the boundary of a test that this side requests, so they are still here unless the request is 1.
  assign take = done && !done_seen && !request;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
      copy_valid <= 1'b0;
      result_copy_fail <= '0;
      result_copy_row <= '0;
      result_copy_bank <= '0;
    end else begin
      done_seen <= done;
      if (start) begin
        copy_valid <= 1'b0;
      end else if (take) begin
        copy_valid <= 1'b1;
      end
      if (take) begin
        result_copy_fail <= result_fail;
        result_copy_row <= result_row;
        result_copy_bank <= result_bank;
      end
    end
  end

  // Assemble BIST_RESULT
  assign result = {5'b0, result_copy_bank, 1'b0, result_copy_row, result_copy_fail, 6'b0, running, copy_valid && done};

endmodule
