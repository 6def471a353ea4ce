// Sample depth interpolation

module zrop_interp (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic late,
  input  logic [101:0] payload,
  input  logic [31:0] sample_pattern,
  output logic [15:0][23:0] sample_depth
);

  logic signed [33:0] dzdx;
  logic signed [33:0] dzdy;
  logic [7:0][38:0] x_term;
  logic [7:0][38:0] y_term;
  logic [7:0][38:0] x_term_held;
  logic [7:0][38:0] y_term_held;
  logic late_held;
  logic [95:0] payload_held;
  logic stage_clk;

  // Split the gradients
  assign dzdx = payload[67:34];
  assign dzdy = payload[101:68];

  // Form the gradient terms
  for (genvar index = 0; index < 8; index++) begin : gen_term
    localparam int SAMPLE = index % 4;
    localparam logic PIXEL_STEP = 1'(index / 4);

    zrop_interp_term u_x_term (
      .gradient(dzdx),
      .offset({PIXEL_STEP, sample_pattern[8*SAMPLE+3:8*SAMPLE]}),
      .term(x_term[index])
    );

    zrop_interp_term u_y_term (
      .gradient(dzdy),
      .offset({PIXEL_STEP, sample_pattern[8*SAMPLE+7:8*SAMPLE+4]}),
      .term(y_term[index])
    );
  end

  // Register the terms
  zrop_clock_gate u_stage_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    x_term_held <= x_term;
    y_term_held <= y_term;
    late_held <= late;
    payload_held <= payload[95:0];
  end

  // Finish each sample depth
  for (genvar sample = 0; sample < 16; sample++) begin : gen_sample
    localparam int PIXEL = sample / 4;
    localparam int X_INDEX = 4 * (PIXEL % 2) + sample % 4;
    localparam int Y_INDEX = 4 * (PIXEL / 2) + sample % 4;

    logic [23:0] plane_depth;

    zrop_interp_round u_round (
      .z0(payload_held[33:0]),
      .x_term(x_term_held[X_INDEX]),
      .y_term(y_term_held[Y_INDEX]),
      .depth(plane_depth)
    );

    assign sample_depth[sample] = late_held ? payload_held[24*PIXEL+23:24*PIXEL] : plane_depth;
  end

endmodule
