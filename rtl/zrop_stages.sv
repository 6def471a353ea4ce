// Pipeline stage control

module zrop_stages (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic head_valid,
  input  logic hit,
  input  logic run,
  input  logic [12:0] head_x,
  input  logic [12:0] head_y,
  input  logic head_face,
  input  logic [15:0] head_cover,
  input  logic [6:0] head_row,
  input  logic bank_flag,
  input  logic match_one_ahead,
  input  logic match_two_ahead,
  input  logic match_three_ahead,
  input  logic [zrop_pkg::BANKS-1:0] head_held,
  input  logic result_nearly_full,
  input  logic result_full,
  input  logic evict_read,
  input  logic evict_capture,
  input  logic mask_clear,
  output logic front,
  output logic read_enable,
  output logic read_valid,
  output logic [6:0] read_row,
  output logic read_face,
  output logic [15:0] read_cover,
  output logic read_take_one_ahead,
  output logic [zrop_pkg::BANKS-1:0] read_held,
  output logic read_clear,
  output logic read_take_write,
  output logic read_take_last,
  output logic test_load,
  output logic test_valid,
  output logic [6:0] test_row,
  output logic write_load,
  output logic write_valid,
  output logic [6:0] write_row,
  output logic [12:0] write_x,
  output logic [12:0] write_y,
  output logic write,
  output logic empty
);

  logic back;
  logic front_room;
  logic read_clk;
  logic select_clk;
  logic test_clk;
  logic write_clk;
  logic test_advance;
  logic [12:0] read_x;
  logic [12:0] read_y;
  logic [12:0] test_x;
  logic [12:0] test_y;

  // Stall the back on a full buffer
  assign back = !result_full;

  // Read only when S2 is certain to advance at the next edge, because the bank
  // output is not held. The front therefore stalls one entry before the back.
  assign front_room = !result_nearly_full || (!result_full && !write_valid);
  assign front = head_valid && hit && run && front_room;
  assign read_enable = front || evict_read;

  // Load the later stages
  assign test_advance = back && read_valid;
  assign test_load = test_advance || evict_capture;
  assign write_load = (back && test_valid) || mask_clear;
  assign write = back && write_valid;

  // Move the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      test_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (back) begin
      read_valid <= front;
      test_valid <= read_valid;
      write_valid <= test_valid;
    end
  end

  // Report an empty pipeline
  assign empty = !read_valid && !test_valid && !write_valid;

  // Register the S1 fields
  zrop_clock_gate u_read_gate (
    .clk(clk),
    .enable(front),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_x <= head_x;
    read_y <= head_y;
    read_row <= head_row;
    read_face <= head_face;
    read_cover <= head_cover;
    read_take_one_ahead <= match_one_ahead;
    read_held <= head_held;
  end

  // Register the row selects
  zrop_clock_gate u_select_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_clear <= bank_flag;
    read_take_write <= front && match_two_ahead;
    read_take_last <= front && match_three_ahead;
  end

  // Register the S2 fields
  zrop_clock_gate u_test_gate (
    .clk(clk),
    .enable(test_advance),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_x <= read_x;
    test_y <= read_y;
    test_row <= read_row;
  end

  // Register the S3 fields
  zrop_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // Take row 0 at the memory test's mask clear
  // This row selects the flag term of the bank mask. With no quad since reset it would be unknown
  // in a four-state simulation, and so would the mask element's bank mask. Every flag is clear then.
  always_ff @(posedge write_clk) begin
    write_x <= test_x;
    write_y <= test_y;
    write_row <= mask_clear ? '0 : test_row;
  end

endmodule
