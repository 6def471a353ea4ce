// Bank slice

module zrop_slice (
  input  logic clk,
  input  logic scan_en,
  input  logic [63:0] read_data,
  input  logic read_clear,
  input  logic read_take_write,
  input  logic read_take_last,
  input  logic read_held,
  input  logic [31:0] clear_value,
  input  logic test_load,
  input  logic take_write,
  input  logic face,
  input  logic [1:0] covered,
  input  logic [1:0][23:0] src_depth,
  input  logic [6:0] row_addr,
  input  logic [6:0] depth_ctrl,
  input  logic [23:0] bounds_min,
  input  logic [23:0] bounds_max,
  input  logic [26:0] stencil_front,
  input  logic [8:0] stencil_front_ops,
  input  logic [26:0] stencil_back,
  input  logic [8:0] stencil_back_ops,
  input  logic write_load,
  input  logic write,
  input  logic write_whole,
  input  logic fill_write,
  input  logic fill_full,
  input  logic [6:0] fill_row,
  input  logic [63:0] fill_data,
  output logic bank_write_enable,
  output logic [6:0] bank_write_addr,
  output logic [63:0] bank_write_data,
  output logic [63:0] bank_write_mask,
  output logic [63:0] test_row,
  output logic [1:0] pass,
  output logic write_nonzero,
  output logic bank_write_clock_enable,
  output logic test_held,
  output logic write_held
);

  logic [63:0] cleared_row;
  logic [63:0] merged_row;
  logic test_clk;
  logic [63:0] test_stored;
  logic test_take_write;
  logic test_face;
  logic [1:0] test_covered;
  logic [1:0][23:0] test_src_depth;
  logic [6:0] test_row_addr;
  logic [63:0] stored_row;
  logic [26:0] stencil_state;
  logic [8:0] stencil_ops;
  logic [63:0] new_row;
  logic [63:0] new_mask;
  logic [1:0] new_pass;
  logic write_clk;
  logic [63:0] write_row;
  logic [63:0] write_mask;
  logic [6:0] write_row_addr;
  logic last_clk;
  logic [63:0] last_row;
  logic last_held;
  logic take_two_ahead;
  logic take_three_ahead;

  // Put clear values into bank data only, ahead of the merges, so that a
  // forwarded row is never replaced by them.
  assign cleared_row = read_clear ? {clear_value, clear_value} : read_data;

  // Take a row ahead only where it holds this bank
  // A newer quad that does not hold the bank never writes it, so the older
  // source or the bank data is still the newest value.
  assign take_two_ahead = read_take_write && write_held;
  assign take_three_ahead = read_take_last && last_held;
  assign merged_row = take_two_ahead ? write_row : (take_three_ahead ? last_row : cleared_row);

  // Register the S3 fields
  zrop_clock_gate u_test_gate (
    .clk(clk),
    .enable(test_load),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_stored <= merged_row;
    test_take_write <= take_write && test_held;
    test_held <= read_held;
    test_face <= face;
    test_covered <= covered;
    test_src_depth <= src_depth;
    test_row_addr <= row_addr;
  end

  assign test_row = test_stored;

  // Forward the row ahead
  assign stored_row = test_take_write ? write_row : test_stored;

  // Select stencil state by face
  assign stencil_state = test_face ? stencil_back : stencil_front;
  assign stencil_ops = test_face ? stencil_back_ops : stencil_front_ops;

  // Test both samples
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    zrop_test_lane u_lane (
      .covered(test_covered[lane]),
      .src_depth(test_src_depth[lane]),
      .stored(stored_row[32*lane+31:32*lane]),
      .stencil_ref(stencil_state[7:0]),
      .read_mask(stencil_state[15:8]),
      .write_mask(stencil_state[23:16]),
      .func(stencil_state[26:24]),
      .fail_op(stencil_ops[2:0]),
      .depth_fail_op(stencil_ops[5:3]),
      .pass_op(stencil_ops[8:6]),
      .depth_ctrl(depth_ctrl),
      .bounds_min(bounds_min),
      .bounds_max(bounds_max),
      .new_sample(new_row[32*lane+31:32*lane]),
      .write_mask_bits(new_mask[32*lane+31:32*lane]),
      .pass(new_pass[lane])
    );
  end

  // Register the S4 fields
  zrop_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= new_row;
    write_mask <= new_mask;
    write_row_addr <= test_row_addr;
    write_held <= test_held;
    pass <= new_pass;
  end

  // Keep the last write
  zrop_clock_gate u_last_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_row <= write_row;
    last_held <= write_held;
  end

  // Drive the bank write port
  assign bank_write_enable = write || fill_write;
  assign bank_write_addr = fill_write ? fill_row : write_row_addr;
  assign bank_write_data = fill_write ? fill_data : write_row;
  assign bank_write_mask = (fill_full || write_whole) ? {64{1'b1}} : write_mask;

  // Clock the bank only for a fill beat or a quad write that changes it
  assign bank_write_clock_enable = fill_write || (write && (write_nonzero || write_whole));

  // Report a non-zero quad mask
  assign write_nonzero = |write_mask;

endmodule
