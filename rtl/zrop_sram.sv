// Tile cache bank

module zrop_sram (
  input  logic clk,
  input  logic scan_en,
  input  logic read_clock_enable,
  input  logic write_clock_enable,
  input  logic read_enable,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Gate the read clock
  // The bank output keeps the row of its last read edge, which forwarding
  // relies on only where the quad has no covered sample in this bank.
  zrop_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_clock_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // Gate the write clock
  zrop_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_clock_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // Connect the memory
  // A read of the row written at the same edge returns the old row.
  fakeregfile_128x64 u_mem (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
