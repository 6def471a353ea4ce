// Tile cache bank

module zrop_sram (
  input  logic clk,
  input  logic read_enable,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Run both ports on one clock
  // A read of the row written at the same edge returns the old row.
  fakeregfile_128x64 u_mem (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
