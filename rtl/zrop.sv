// Quilt-ZROP depth-stencil slice

module zrop
  import zrop_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic quad_valid,
  output logic quad_ready,
  input  logic [COORD_BITS-1:0] quad_x,
  input  logic [COORD_BITS-1:0] quad_y,
  input  logic quad_late,
  input  logic quad_face,
  input  logic [SAMPLES-1:0] quad_cover,
  input  logic [PAYLOAD_BITS-1:0] quad_payload,
  output logic res_valid,
  input  logic res_ready,
  output logic [SAMPLES-1:0] res_mask,
  output logic [COORD_BITS-1:0] res_x,
  output logic [COORD_BITS-1:0] res_y,
  output logic l2_rreq_valid,
  input  logic l2_rreq_ready,
  output logic [TILE_ADDR_BITS-1:0] l2_rreq_addr,
  input  logic l2_rdata_valid,
  output logic l2_rdata_ready,
  input  logic [BEAT_BITS-1:0] l2_rdata,
  input  logic l2_rdata_last,
  output logic l2_wreq_valid,
  input  logic l2_wreq_ready,
  output logic [TILE_ADDR_BITS-1:0] l2_wreq_addr,
  output logic l2_wdata_valid,
  input  logic l2_wdata_ready,
  output logic [BEAT_BITS-1:0] l2_wdata,
  output logic l2_wdata_last,
  input  logic bcast_in_valid,
  input  logic [1:0] bcast_in_op,
  output logic bcast_out_valid,
  output logic [1:0] bcast_out_op,
  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic ring_in_bcast,
  input  logic [RING_HOP_BITS-1:0] ring_in_hop,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_write,
  output logic ring_out_bcast,
  output logic [RING_HOP_BITS-1:0] ring_out_hop,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data
);

  logic core_rst;
  logic ring_rst;
  logic core_in_reset;
  logic commit_req;
  logic commit_req_core;
  logic commit_ack;
  logic commit_ack_ring;
  logic busy;
  logic busy_ring;
  logic core_in_reset_ring;
  logic [3:0] bcast_count_gray;
  logic [3:0] bcast_count_gray_ring;
  logic bist_start;
  logic bist_request;
  logic bist_request_core;
  logic bist_ack;
  logic bist_ack_ring;
  logic bist_running;
  logic bist_running_ring;
  logic bist_done;
  logic bist_done_ring;
  logic bist_pending;
  logic [RING_DATA_BITS-1:0] bist_result;
  logic [7:0] result_fail;
  logic [6:0] result_row;
  logic [2:0] result_bank;
  render_state_t staging;

  // Synchronize the reset pins
  zrop_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .rst(core_rst)
  );

  zrop_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_pin(ring_rst_n),
    .rst(ring_rst)
  );

  // Register the core reset level
  // The crossing to ring_clk must start at a flop, not at the inverted synchronizer output.
  always_ff @(posedge core_clk) begin
    core_in_reset <= core_rst;
  end

  // Cross the commit request
  zrop_sync #(
    .WIDTH(1)
  ) u_commit_req_sync (
    .clk(core_clk),
    .rst(core_rst),
    .async_in(commit_req),
    .sync_out(commit_req_core)
  );

  // Cross the core status
  zrop_sync #(
    .WIDTH(1)
  ) u_commit_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(commit_ack),
    .sync_out(commit_ack_ring)
  );

  zrop_sync #(
    .WIDTH(1)
  ) u_busy_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(busy),
    .sync_out(busy_ring)
  );

  zrop_sync #(
    .WIDTH(1)
  ) u_core_in_reset_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(core_in_reset),
    .sync_out(core_in_reset_ring)
  );

  // Cross the memory test request
  zrop_sync #(
    .WIDTH(1)
  ) u_bist_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .async_in(bist_request),
    .sync_out(bist_request_core)
  );

  // Cross the memory test status
  zrop_sync #(
    .WIDTH(1)
  ) u_bist_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(bist_ack),
    .sync_out(bist_ack_ring)
  );

  zrop_sync #(
    .WIDTH(1)
  ) u_bist_running_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(bist_running),
    .sync_out(bist_running_ring)
  );

  zrop_sync #(
    .WIDTH(1)
  ) u_bist_done_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(bist_done),
    .sync_out(bist_done_ring)
  );

  // Cross the Gray broadcast count
  zrop_sync #(
    .WIDTH(4)
  ) u_bcast_count_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .async_in(bcast_count_gray),
    .sync_out(bcast_count_gray_ring)
  );

  // Run the register ring
  zrop_ring u_ring (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_bcast(ring_in_bcast),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_bcast(ring_out_bcast),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .commit_req(commit_req),
    .commit_ack(commit_ack_ring),
    .core_busy(busy_ring),
    .core_in_reset(core_in_reset_ring),
    .bcast_count_gray(bcast_count_gray_ring),
    .bist_start(bist_start),
    .bist_pending(bist_pending),
    .bist_result(bist_result),
    .staging(staging)
  );

  // Request the memory test and copy its result
  // The result fields cross as held data: this side copies them only after a new rising edge of
  // the synchronized done, and the core changes them only at the boundary of a later request.
  zrop_bist_ring u_bist_ring (
    .clk(ring_clk),
    .rst(ring_rst),
    .start(bist_start),
    .request(bist_request),
    .ack(bist_ack_ring),
    .running(bist_running_ring),
    .done(bist_done_ring),
    .result_fail(result_fail),
    .result_row(result_row),
    .result_bank(result_bank),
    .pending(bist_pending),
    .result(bist_result)
  );

  // Pass broadcasts down the column
  zrop_bcast_stage u_bcast_stage (
    .clk(core_clk),
    .in_valid(bcast_in_valid),
    .in_op(bcast_in_op),
    .out_valid(bcast_out_valid),
    .out_op(bcast_out_op)
  );

  // Run the core pipeline
  // The staging bus crosses as held data: it stays stable while commit_req is high,
  // and the core copies it only while its synchronized request is high.
  zrop_core u_core (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .quad_late(quad_late),
    .quad_face(quad_face),
    .quad_cover(quad_cover),
    .quad_payload(quad_payload),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_mask(res_mask),
    .res_x(res_x),
    .res_y(res_y),
    .l2_rreq_valid(l2_rreq_valid),
    .l2_rreq_ready(l2_rreq_ready),
    .l2_rreq_addr(l2_rreq_addr),
    .l2_rdata_valid(l2_rdata_valid),
    .l2_rdata_ready(l2_rdata_ready),
    .l2_rdata(l2_rdata),
    .l2_rdata_last(l2_rdata_last),
    .l2_wreq_valid(l2_wreq_valid),
    .l2_wreq_ready(l2_wreq_ready),
    .l2_wreq_addr(l2_wreq_addr),
    .l2_wdata_valid(l2_wdata_valid),
    .l2_wdata_ready(l2_wdata_ready),
    .l2_wdata(l2_wdata),
    .l2_wdata_last(l2_wdata_last),
    .bcast_valid(bcast_in_valid),
    .bcast_op(bcast_in_op),
    .staging(staging),
    .commit_req(commit_req_core),
    .commit_ack(commit_ack),
    .busy(busy),
    .bcast_count_gray(bcast_count_gray),
    .bist_request(bist_request_core),
    .bist_ack(bist_ack),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .result_fail(result_fail),
    .result_row(result_row),
    .result_bank(result_bank)
  );

  // Tie off the scan outputs
  // The chains are stitched after placement, and scan_in has no load before that.
  assign scan_out = '0;

endmodule
