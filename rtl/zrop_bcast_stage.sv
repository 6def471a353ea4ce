// Broadcast pass-through stage

module zrop_bcast_stage (
  input  logic clk,
  input  logic in_valid,
  input  logic [1:0] in_op,
  output logic out_valid,
  output logic [1:0] out_op
);

  // Forward the broadcast pins
  // These flops have no reset because a slice in reset must still pass broadcasts along the column.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_op <= in_op;
  end

endmodule
