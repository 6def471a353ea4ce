// Interpolation round and clamp

module zrop_interp_round (
  input  logic signed [33:0] z0,
  input  logic signed [38:0] x_term,
  input  logic signed [38:0] y_term,
  output logic [23:0] depth
);

  logic signed [40:0] base;
  logic signed [40:0] x_extended;
  logic signed [40:0] y_extended;
  logic signed [28:0] quotient;
  logic negative;
  logic overflow;

  // Align the terms
  assign base = {{3{z0[33]}}, z0, 4'b0000};
  assign x_extended = {{2{x_term[38]}}, x_term};
  assign y_extended = {{2{y_term[38]}}, y_term};

  // Round half up
  // The arithmetic shift takes the floor, which rounds a tie toward +infinity.
  assign quotient = 29'((base + x_extended + y_extended + 41'sd2048) >>> 12);

  // Detect the clamp cases
  assign negative = quotient[28];
  assign overflow = |quotient[27:24];

  // Clamp to the D24 range
  always_comb begin
    if (negative) begin
      depth = '0;
    end else if (overflow) begin
      depth = '1;
    end else begin
      depth = quotient[23:0];
    end
  end

endmodule
