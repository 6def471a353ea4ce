// Depth-stencil core pipeline

module zrop_core #(
  parameter int LANES = zrop_pkg::LANES
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic quad_valid,
  output logic quad_ready,
  input  logic [12:0] quad_x,
  input  logic [12:0] quad_y,
  input  logic quad_late,
  input  logic quad_face,
  input  logic [15:0] quad_cover,
  input  logic [101:0] quad_payload,
  output logic res_valid,
  input  logic res_ready,
  output logic [15:0] res_mask,
  output logic [12:0] res_x,
  output logic [12:0] res_y,
  output logic l2_rreq_valid,
  input  logic l2_rreq_ready,
  output logic [21:0] l2_rreq_addr,
  input  logic l2_rdata_valid,
  output logic l2_rdata_ready,
  input  logic [255:0] l2_rdata,
  input  logic l2_rdata_last,
  output logic l2_wreq_valid,
  input  logic l2_wreq_ready,
  output logic [21:0] l2_wreq_addr,
  output logic l2_wdata_valid,
  input  logic l2_wdata_ready,
  output logic [255:0] l2_wdata,
  output logic l2_wdata_last,
  input  logic bcast_valid,
  input  logic [1:0] bcast_op,
  input  zrop_pkg::render_state_t staging,
  input  logic commit_req,
  output logic commit_ack,
  output logic busy,
  output logic [3:0] bcast_count_gray,
  input  logic bist_request,
  output logic bist_ack,
  output logic bist_running,
  output logic bist_done,
  output logic [7:0] result_fail,
  output logic [6:0] result_row,
  output logic [2:0] result_bank
);

  localparam int BANKS = zrop_pkg::BANKS;

  // Check the lane count
  if (LANES != 16) begin : gen_lanes_check
    $error("zrop_core supports LANES = 16 only");
  end

  logic head_valid;
  logic [12:0] head_x;
  logic [12:0] head_y;
  logic head_late;
  logic head_face;
  logic [15:0] head_cover;
  logic [101:0] head_payload;
  logic accept_open;
  logic hit;
  logic [2:0] hit_slot;
  logic [6:0] head_row;
  logic [6:0] bank_read_row;
  logic head_flag;
  logic evict_flag;
  logic bank_read_flag;
  logic write_flag;
  logic match_one_ahead;
  logic match_two_ahead;
  logic match_three_ahead;
  logic [BANKS-1:0] head_held;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] read_held;
  logic [BANKS-1:0] test_held;
  logic [BANKS-1:0] write_held;
  logic front;
  logic read_enable;
  logic read_valid;
  logic [6:0] read_row;
  logic read_face;
  logic [15:0] read_cover;
  logic read_take_one_ahead;
  logic read_clear;
  logic read_take_write;
  logic read_take_last;
  logic test_load;
  logic test_valid;
  logic [6:0] test_row;
  logic write_load;
  logic write_valid;
  logic [6:0] write_row;
  logic [12:0] write_x;
  logic [12:0] write_y;
  logic write;
  logic stages_empty;
  logic [2:0] result_filled;
  logic [15:0] write_pass;
  logic [15:0][23:0] sample_depth;
  logic [6:0] depth_ctrl;
  logic [23:0] bounds_min;
  logic [23:0] bounds_max;
  logic [26:0] stencil_front;
  logic [8:0] stencil_front_ops;
  logic [26:0] stencil_back;
  logic [8:0] stencil_back_ops;
  logic [31:0] sample_pattern;
  logic [31:0] clear_value;
  logic run;
  logic [2:0] victim_slot;
  logic victim_dirty;
  logic flush_needed;
  logic [2:0] flush_slot;
  logic [2:0] chosen_slot;
  logic [2:0] slot;
  logic fill_done;
  logic clean;
  logic invalidate;
  logic writeback_end;
  logic clear_all;
  logic discard;
  logic [21:0] tag_addr;
  logic evict_start;
  logic evict_read;
  logic [6:0] evict_row;
  logic evict_capture;
  logic evict_push;
  logic evict_high;
  logic evict_last;
  logic [255:0] evict_data;
  logic evict_queue_full;
  logic evict_busy;
  logic fill_start;
  logic fill_beat_valid;
  logic [4:0] fill_beat_index;
  logic fill_beat_last;
  logic [255:0] fill_beat_data;
  logic fill_write_low;
  logic fill_write_high;
  logic fill_full_low;
  logic fill_full_high;
  logic [6:0] fill_row;
  logic copy;
  logic [BANKS-1:0][63:0] test_row_data;
  logic [BANKS-1:0] write_nonzero;
  logic quad_writes;
  logic [15:0] capture_cover;
  logic bist_waiting;
  logic bist_start;
  logic bist_finish;
  logic bist_row_load;
  logic [6:0] bist_row;
  logic bist_pattern_load;
  logic [1:0] bist_pattern;
  logic bist_read;
  logic bist_write;
  logic bist_full_mask;
  logic bist_head_load;
  logic bist_mask_clear;
  logic [1:0] bist_expected;
  logic [3:0] bist_mismatch;

  // Buffer incoming quads
  zrop_quad_buffer u_quad_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .quad_late(quad_late),
    .quad_face(quad_face),
    .quad_cover(quad_cover),
    .quad_payload(quad_payload),
    .accept_open(accept_open),
    .pop(front),
    .head_valid(head_valid),
    .head_x(head_x),
    .head_y(head_y),
    .head_late(head_late),
    .head_face(head_face),
    .head_cover(head_cover),
    .head_payload(head_payload)
  );

  // Look up the tile
  zrop_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tile_x(head_x[12:2]),
    .tile_y(head_y[12:2]),
    .hit(hit),
    .hit_slot(hit_slot),
    .head_quad(head_row[3:0]),
    .head_flag(head_flag),
    .evict_row(evict_row),
    .evict_flag(evict_flag),
    .write_row(write_row),
    .write_flag(write_flag),
    .touch(front),
    .write_clear(write && write_flag),
    .write_dirty(write && quad_writes),
    .fill_done(fill_done),
    .fill_slot(slot),
    .clean(clean),
    .clean_slot(slot),
    .invalidate(invalidate),
    .writeback_end(writeback_end),
    .clear_all(clear_all),
    .discard(discard),
    .invalidate_all(bist_start),
    .tag_slot(chosen_slot),
    .tag_addr(tag_addr),
    .victim_slot(victim_slot),
    .victim_dirty(victim_dirty),
    .flush_needed(flush_needed),
    .flush_slot(flush_slot)
  );

  // Pick the bank read row
  assign head_row = {hit_slot, head_y[1:0], head_x[1:0]};
  assign bank_read_row = run ? head_row : evict_row;
  assign bank_read_flag = run ? head_flag : evict_flag;

  // Match the rows ahead and pick the banks to read
  zrop_hazard u_hazard (
    .head_row(head_row),
    .head_cover(head_cover),
    .row_flag(bank_read_flag),
    .front(front),
    .evict_read(evict_read),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_held(read_held),
    .test_valid(test_valid),
    .test_row(test_row),
    .test_held(test_held),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_held(write_held),
    .match_one_ahead(match_one_ahead),
    .match_two_ahead(match_two_ahead),
    .match_three_ahead(match_three_ahead),
    .head_held(head_held),
    .bank_read(bank_read)
  );

  // Advance the stages
  zrop_stages u_stages (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .hit(hit),
    .run(run),
    .head_x(head_x),
    .head_y(head_y),
    .head_face(head_face),
    .head_cover(head_cover),
    .head_row(head_row),
    .bank_flag(bank_read_flag),
    .match_one_ahead(match_one_ahead),
    .match_two_ahead(match_two_ahead),
    .match_three_ahead(match_three_ahead),
    .head_held(head_held),
    .result_nearly_full(result_filled[1]),
    .result_full(result_filled[2]),
    .evict_read(evict_read),
    .evict_capture(evict_capture),
    .mask_clear(bist_mask_clear),
    .front(front),
    .read_enable(read_enable),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_face(read_face),
    .read_cover(read_cover),
    .read_take_one_ahead(read_take_one_ahead),
    .read_held(read_held),
    .read_clear(read_clear),
    .read_take_write(read_take_write),
    .read_take_last(read_take_last),
    .test_load(test_load),
    .test_valid(test_valid),
    .test_row(test_row),
    .write_load(write_load),
    .write_valid(write_valid),
    .write_row(write_row),
    .write_x(write_x),
    .write_y(write_y),
    .write(write),
    .empty(stages_empty)
  );

  // Interpolate the sample depths
  zrop_interp u_interp (
    .clk(clk),
    .scan_en(scan_en),
    .load(front),
    .late(head_late),
    .payload(head_payload),
    .sample_pattern(sample_pattern),
    .sample_depth(sample_depth)
  );

  // Hold the active state
  zrop_render_state u_render_state (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .staging(staging),
    .copy(copy),
    .clear_all(clear_all),
    .depth_ctrl(depth_ctrl),
    .bounds_min(bounds_min),
    .bounds_max(bounds_max),
    .stencil_front(stencil_front),
    .stencil_front_ops(stencil_front_ops),
    .stencil_back(stencil_back),
    .stencil_back_ops(stencil_back_ops),
    .sample_pattern(sample_pattern),
    .clear_value(clear_value)
  );

  // Load S3 with no covered sample on an evict-path capture
  // The memory test's mask element needs the S4 quad mask at 0, because the bank mask is the OR of
  // that register and the full-mask term. S4 is loaded once before that element from lanes that
  // cover nothing, and the lanes of an eviction are never used.
  assign capture_cover = evict_capture ? '0 : read_cover;

  // Build the bank slices
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [63:0] read_data;
    logic write_enable;
    logic [6:0] write_addr;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic write_clock_enable;

    zrop_sram u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read_clock_enable(bank_read[bank]),
      .write_clock_enable(write_clock_enable),
      .read_enable(read_enable),
      .read_addr(bank_read_row),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_addr(write_addr),
      .write_data(write_data),
      .write_mask(write_mask)
    );

    zrop_slice u_slice (
      .clk(clk),
      .scan_en(scan_en),
      .read_data(read_data),
      .read_clear(read_clear),
      .read_take_write(read_take_write),
      .read_take_last(read_take_last),
      .read_held(read_held[bank]),
      .clear_value(clear_value),
      .test_load(test_load),
      .take_write(read_take_one_ahead),
      .face(read_face),
      .covered(capture_cover[2*bank+1:2*bank]),
      .src_depth(sample_depth[2*bank+1:2*bank]),
      .row_addr(read_row),
      .depth_ctrl(depth_ctrl),
      .bounds_min(bounds_min),
      .bounds_max(bounds_max),
      .stencil_front(stencil_front),
      .stencil_front_ops(stencil_front_ops),
      .stencil_back(stencil_back),
      .stencil_back_ops(stencil_back_ops),
      .write_load(write_load),
      .write(write),
      .write_whole(write_flag),
      .fill_write(bank < BANKS / 2 ? fill_write_low : fill_write_high),
      .fill_full(bank < BANKS / 2 ? fill_full_low : fill_full_high),
      .fill_row(fill_row),
      .fill_data(fill_beat_data[64*(bank%4)+63:64*(bank%4)]),
      .bank_write_enable(write_enable),
      .bank_write_addr(write_addr),
      .bank_write_data(write_data),
      .bank_write_mask(write_mask),
      .test_row(test_row_data[bank]),
      .pass(write_pass[2*bank+1:2*bank]),
      .write_nonzero(write_nonzero[bank]),
      .bank_write_clock_enable(write_clock_enable),
      .test_held(test_held[bank]),
      .write_held(write_held[bank])
    );
  end

  // Detect a quad that writes any bit
  assign quad_writes = |write_nonzero;

  // Queue the results
  zrop_output_buffer #(
    .DEPTH(3),
    .WIDTH(42)
  ) u_result_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(write),
    .push_data({write_pass, write_x, write_y}),
    .head_load(1'b0),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data({res_mask, res_x, res_y}),
    .filled(result_filled)
  );

  // Control the cache
  zrop_cache_ctrl u_cache_ctrl (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .hit(hit),
    .quad_ready(quad_ready),
    .stages_empty(stages_empty),
    .result_valid(result_filled[0]),
    .run(run),
    .accept_open(accept_open),
    .victim_slot(victim_slot),
    .victim_dirty(victim_dirty),
    .flush_needed(flush_needed),
    .flush_slot(flush_slot),
    .chosen_slot(chosen_slot),
    .slot(slot),
    .fill_done(fill_done),
    .clean(clean),
    .invalidate(invalidate),
    .writeback_end(writeback_end),
    .clear_all(clear_all),
    .discard(discard),
    .evict_start(evict_start),
    .evict_read(evict_read),
    .evict_row(evict_row),
    .evict_capture(evict_capture),
    .evict_push(evict_push),
    .evict_high(evict_high),
    .evict_last(evict_last),
    .evict_queue_full(evict_queue_full),
    .evict_busy(evict_busy),
    .fill_start(fill_start),
    .fill_beat_valid(fill_beat_valid),
    .fill_beat_last(fill_beat_last),
    .fill_beat_index(fill_beat_index),
    .fill_write_low(fill_write_low),
    .fill_write_high(fill_write_high),
    .fill_full_low(fill_full_low),
    .fill_full_high(fill_full_high),
    .fill_row(fill_row),
    .bcast_valid(bcast_valid),
    .bcast_op(bcast_op),
    .commit_req(commit_req),
    .commit_ack(commit_ack),
    .copy(copy),
    .busy(busy),
    .bcast_count_gray(bcast_count_gray),
    .bist_waiting(bist_waiting),
    .bist_start(bist_start),
    .bist_finish(bist_finish),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_full_mask(bist_full_mask),
    .bist_row_load(bist_row_load),
    .bist_row(bist_row),
    .bist_head_load(bist_head_load)
  );

  // Sequence the memory test
  zrop_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(bist_request),
    .ack(bist_ack),
    .waiting(bist_waiting),
    .start(bist_start),
    .finish(bist_finish),
    .running(bist_running),
    .done(bist_done),
    .row_load(bist_row_load),
    .row(bist_row),
    .pattern_load(bist_pattern_load),
    .pattern(bist_pattern),
    .read(bist_read),
    .write(bist_write),
    .full_mask(bist_full_mask),
    .head_load(bist_head_load),
    .mask_clear(bist_mask_clear),
    .read_row(evict_row),
    .expected(bist_expected),
    .mismatch(bist_mismatch),
    .result_fail(result_fail),
    .result_row(result_row),
    .result_bank(result_bank)
  );

  // Compare four banks of a read in the L2 write data head
  zrop_bist_compare u_bist_compare (
    .head(l2_wdata),
    .expected(bist_expected),
    .mismatch(bist_mismatch)
  );

  // Split evicted rows into beats
  assign evict_data = evict_high ? {test_row_data[7], test_row_data[6], test_row_data[5], test_row_data[4]} : {test_row_data[3], test_row_data[2], test_row_data[1], test_row_data[0]};

  // Drive the L2 channels
  zrop_l2_port u_l2_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .fill_start(fill_start),
    .fill_addr({head_y[12:2], head_x[12:2]}),
    .fill_beat_valid(fill_beat_valid),
    .fill_beat_index(fill_beat_index),
    .fill_beat_last(fill_beat_last),
    .fill_beat_data(fill_beat_data),
    .evict_start(evict_start),
    .evict_addr(tag_addr),
    .evict_push(evict_push),
    .evict_last(evict_last),
    .evict_data(evict_data),
    .evict_queue_full(evict_queue_full),
    .evict_busy(evict_busy),
    .pattern_load(bist_pattern_load),
    .pattern(bist_pattern),
    .pattern_row(bist_row[3:0]),
    .head_load(bist_head_load)
  );

endmodule
