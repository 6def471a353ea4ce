// Interpolation term

module zrop_interp_term (
  input  logic signed [33:0] gradient,
  input  logic [4:0] offset,
  output logic signed [38:0] term
);

  logic signed [5:0] offset_signed;

  // Extend the offset as unsigned
  assign offset_signed = $signed({1'b0, offset});

  // Scale the gradient
  // The product's magnitude is at most 31 * 2^33 and fits in 39 bits exactly.
  assign term = 39'(gradient * offset_signed);

endmodule
