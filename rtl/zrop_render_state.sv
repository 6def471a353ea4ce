// Active render state

module zrop_render_state (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  zrop_pkg::render_state_t staging,
  input  logic copy,
  input  logic clear_all,
  output logic [6:0] depth_ctrl,
  output logic [23:0] bounds_min,
  output logic [23:0] bounds_max,
  output logic [26:0] stencil_front,
  output logic [8:0] stencil_front_ops,
  output logic [26:0] stencil_back,
  output logic [8:0] stencil_back_ops,
  output logic [31:0] sample_pattern,
  output logic [31:0] clear_value
);

  zrop_pkg::render_state_t active;
  logic active_clk;
  logic clear_clk;

  // Copy at a commit
  zrop_clock_gate u_active_gate (
    .clk(clk),
    .enable(copy || rst),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active <= '0;
    end else begin
      active <= staging;
    end
  end

  // Unpack the active state
  assign depth_ctrl = active.depth_ctrl;
  assign bounds_min = active.bounds_min;
  assign bounds_max = active.bounds_max;
  assign stencil_front = active.front;
  assign stencil_front_ops = active.front_ops;
  assign stencil_back = active.back;
  assign stencil_back_ops = active.back_ops;
  assign sample_pattern = active.sample_pattern;

  // Load the fast-clear value
  zrop_clock_gate u_clear_gate (
    .clk(clk),
    .enable(clear_all || rst),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_value <= '0;
    end else begin
      clear_value <= {active.clear_stencil, active.clear_depth};
    end
  end

endmodule
