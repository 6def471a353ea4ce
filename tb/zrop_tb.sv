// Depth-stencil slice testbench

`ifndef ZROP_CASES_DIR
`define ZROP_CASES_DIR "tests/cases/"
`endif

module zrop_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import zrop_tb_pkg::*;

  // Declare clocks and resets
  real core_period = 0.943;
  real ring_period = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Drive the quad port
  logic quad_valid = 1'b0;
  wire quad_ready;
  logic [12:0] quad_x = '0;
  logic [12:0] quad_y = '0;
  logic quad_late = 1'b0;
  logic quad_face = 1'b0;
  logic [15:0] quad_cover = '0;
  logic [101:0] quad_payload = '0;

  // Take results
  wire res_valid;
  logic res_ready = 1'b0;
  wire [15:0] res_mask;
  wire [12:0] res_x;
  wire [12:0] res_y;

  // Connect the L2 port
  wire l2_rreq_valid;
  wire l2_rreq_ready;
  wire [21:0] l2_rreq_addr;
  wire l2_rdata_valid;
  wire l2_rdata_ready;
  wire [255:0] l2_rdata;
  wire l2_rdata_last;
  wire l2_wreq_valid;
  wire l2_wreq_ready;
  wire [21:0] l2_wreq_addr;
  wire l2_wdata_valid;
  wire l2_wdata_ready;
  wire [255:0] l2_wdata;
  wire l2_wdata_last;

  // Drive broadcast and ring
  logic bcast_in_valid = 1'b0;
  logic [1:0] bcast_in_op = '0;
  wire bcast_out_valid;
  wire [1:0] bcast_out_op;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_bcast = 1'b0;
  logic [3:0] ring_in_hop = '0;
  logic [5:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_bcast;
  wire [3:0] ring_out_hop;
  wire [5:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [7:0] scan_out;

  zrop dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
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
    .bcast_in_valid(bcast_in_valid),
    .bcast_in_op(bcast_in_op),
    .bcast_out_valid(bcast_out_valid),
    .bcast_out_op(bcast_out_op),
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
    .ring_out_data(ring_out_data)
  );

  // Track the run
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  string section = "start";
  string sections [$];
  logic [WORD_BITS-1:0] script [SCRIPT_WORDS];
  int pc = 0;
  bit checks_on = 1'b0;
  longint core_edges = 0;
  longint ring_edges = 0;
  longint last_progress = 0;
  longint max_cycles = 600000;
  event core_sampled;
  event ring_sampled;

  // Keep the reset pins at past edges, bit 0 the latest. A reset acts at the third edge.
  logic [4:0] core_pins = '1;
  logic [4:0] ring_pins = '1;
  wire core_quiet = !core_pins[2];
  wire core_recent = (core_pins[3:0] != 4'hF) || !core_rst_n;
  realtime core_edge_time = 0.0;
  realtime core_step = 0.0;
  realtime ring_edge_time = 0.0;
  realtime ring_stretch = 0.0;
  realtime stretch_now = 0.0;
  int ring_phase = -1;
  int copy_offset = -1;

  // Set ready and valid chances out of 256
  int res_ready_chance = 256;
  int quad_valid_chance = 256;
  int rreq_ready_chance = 256;
  int wreq_ready_chance = 256;
  int wdata_ready_chance = 256;
  int rdata_valid_chance = 256;
  int latency_min = 2;
  int latency_max = 2;

  zrop_tb_l2 u_l2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset_recent(core_recent),
    .cycle(core_edges),
    .rreq_ready_chance(rreq_ready_chance),
    .wreq_ready_chance(wreq_ready_chance),
    .wdata_ready_chance(wdata_ready_chance),
    .rdata_valid_chance(rdata_valid_chance),
    .latency_min(latency_min),
    .latency_max(latency_max),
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
    .l2_wdata_last(l2_wdata_last)
  );

  // Check every handshake
  zrop_tb_handshake u_quad_check (
    .clk(core_clk), .cycle(core_edges), .label("quad"), .enable(checks_on),
    .reset_quiet(core_quiet), .reset_recent(core_recent),
    .check_valid_quiet(1'b0), .check_ready_quiet(1'b1), .check_hold(1'b0),
    .valid(quad_valid), .ready(quad_ready),
    .payload({116'd0, quad_x, quad_y, quad_late, quad_face, quad_cover, quad_payload})
  );

  zrop_tb_handshake u_result_check (
    .clk(core_clk), .cycle(core_edges), .label("result"), .enable(checks_on),
    .reset_quiet(core_quiet), .reset_recent(core_recent),
    .check_valid_quiet(1'b1), .check_ready_quiet(1'b0), .check_hold(1'b1),
    .valid(res_valid), .ready(res_ready),
    .payload({218'd0, res_mask, res_x, res_y})
  );

  zrop_tb_handshake u_rreq_check (
    .clk(core_clk), .cycle(core_edges), .label("l2 rreq"), .enable(checks_on),
    .reset_quiet(core_quiet), .reset_recent(core_recent),
    .check_valid_quiet(1'b1), .check_ready_quiet(1'b0), .check_hold(1'b1),
    .valid(l2_rreq_valid), .ready(l2_rreq_ready),
    .payload({238'd0, l2_rreq_addr})
  );

  zrop_tb_handshake u_rdata_check (
    .clk(core_clk), .cycle(core_edges), .label("l2 rdata"), .enable(checks_on),
    .reset_quiet(core_quiet), .reset_recent(core_recent),
    .check_valid_quiet(1'b0), .check_ready_quiet(1'b1), .check_hold(1'b0),
    .valid(l2_rdata_valid), .ready(l2_rdata_ready),
    .payload({3'd0, l2_rdata_last, l2_rdata})
  );

  zrop_tb_handshake u_wreq_check (
    .clk(core_clk), .cycle(core_edges), .label("l2 wreq"), .enable(checks_on),
    .reset_quiet(core_quiet), .reset_recent(core_recent),
    .check_valid_quiet(1'b1), .check_ready_quiet(1'b0), .check_hold(1'b1),
    .valid(l2_wreq_valid), .ready(l2_wreq_ready),
    .payload({238'd0, l2_wreq_addr})
  );

  zrop_tb_handshake u_wdata_check (
    .clk(core_clk), .cycle(core_edges), .label("l2 wdata"), .enable(checks_on),
    .reset_quiet(core_quiet), .reset_recent(core_recent),
    .check_valid_quiet(1'b1), .check_ready_quiet(1'b0), .check_hold(1'b1),
    .valid(l2_wdata_valid), .ready(l2_wdata_ready),
    .payload({3'd0, l2_wdata_last, l2_wdata})
  );

  // Queue quads and results
  typedef struct packed {
    logic [12:0] x;
    logic [12:0] y;
    logic late;
    logic face;
    logic [15:0] coverage;
    logic [101:0] payload;
    logic [7:0] gap;
  } quad_t;

  typedef struct packed {
    logic [12:0] x;
    logic [12:0] y;
    logic [15:0] mask;
    logic [15:0] alternative;
    logic has_alternative;
    int part;
  } result_t;

  quad_t quad_queue [$];
  bit quad_taken = 1'b0;
  bit quad_withdrawn = 1'b0;
  longint withdrawn_count = 0;
  bit head_loaded = 1'b0;
  int head_gap = 0;
  longint accepted_total = 0;
  longint mark_base = 0;
  longint mark_read_beats = 0;
  longint mark_write_beats = 0;
  longint accept_edges [$];
  longint accept_index [$];

  // Match results
  result_t expected [$];
  result_t received [$];
  longint results_checked = 0;
  longint alternatives_taken = 0;
  bit head_seen = 1'b0;
  longint head_edge = 0;

  // Measure throughput and latency
  bit measuring = 1'b0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint measure_start = -1;
  longint measure_end = -1;
  int latency_max_seen = -1;

  // Hold results back
  bit stall_armed = 1'b0;
  bit stall_active = 1'b0;
  int stall_offset = 0;
  int stall_length = 0;
  int stall_phase = 0;

  // Find commit and broadcast boundaries
  bit boundary_armed = 1'b0;
  bit boundary_seen = 1'b0;
  int boundary_k = -1;
  logic [1:0] bcast_queue [$];
  longint last_bcast_edge = 0;
  longint last_commit_core_edge = 0;
  longint last_commit_ring_edge = 0;
  longint ready_deadline = 0;
  bit post_reset_idle = 1'b0;
  int boundary_min = 0;
  bit bcast_when_waiting = 1'b0;
  logic [1:0] bcast_waiting_op = '0;
  logic [3:0] count_snapshot = '0;

  // Queue ring packets
  typedef struct packed {
    logic valid;
    logic write;
    logic bcast;
    logic [3:0] hop;
    logic [5:0] addr;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic bist_request;
    int seq;
  } ring_t;

  ring_t ring_queue [$];
  ring_t ring_now = '0;
  ring_t ring_prev = '0;
  bit ring_prev_act = 1'b0;
  bit ring_prev_valid = 1'b0;
  int ring_seq = 0;
  logic [31:0] ring_results [int];
  longint ring_ops_checked = 0;

  // Keep the last broadcast input
  logic bcast_prev_valid = 1'b0;
  logic [1:0] bcast_prev_op = '0;
  bit bcast_prev_known = 1'b0;
  longint discards_passed = 0;
  longint writebacks_passed = 0;

  // Forbid L2 writes over a window
  bit writes_forbidden = 1'b0;

  // Expect the memory test result that the plusargs give, a pass without a fault
  bit fault_given = 1'b0;
  int fault_bank = -1;
  logic [7:0] expect_fail = '0;
  int expect_row = 0;
  int expect_bank = 0;

  // Follow the memory test at the bank pins, through the SRAM model's record
  int unsigned seen_writes [8];
  int unsigned seen_reads [8];
  bit banks_known = 1'b0;
  bit bank_op_last = 1'b0;
  bit bank_op_before = 1'b0;
  logic ready_last = 1'b0;
  logic ready_before = 1'b0;
  logic ready_earlier = 1'b0;
  int bist_requested = 0;
  bit bist_quiet_queue [$];
  bit bist_l2_first_queue [$];
  bit bist_held_queue [$];
  bit bist_running = 1'b0;
  bit bist_quiet = 1'b0;
  longint bist_first = 0;
  int bist_started = 0;
  int bist_finished = 0;
  int bist_cut_count = 0;
  longint bist_done_edge = 0;
  int bist_operations [2][8];
  bit bist_ready_check = 1'b0;
  bit bist_ready_watch = 1'b0;
  bit bist_cut = 1'b0;
  longint bist_cut_edge = 0;
  int bist_forbid = 0;
  longint bist_forbid_until = 0;
  logic core_quiet_last = 1'b0;

  // Judge each BIST_RESULT read by where the result stands in its crossing
  typedef enum {RESULT_NONE, RESULT_CROSSING, RESULT_HELD, RESULT_CLEARING, RESULT_RING_RESET} result_state_t;
  result_state_t result_state = RESULT_NONE;
  realtime result_from = 0.0;
  int result_edges = 0;
  int result_late = 0;
  int requests_written = 0;
  result_state_t served_state = RESULT_NONE;
  int served_edges = 0;
  longint crossing_edge = -1;
  longint clearing_edge = -1;
  longint result_reads = 0;
  longint result_done_reads = 0;

  // Check the quad port stays shut from the stall after the next broadcast until its write beats are in
  typedef enum {HOLD_IDLE, HOLD_SEND, HOLD_STALL, HOLD_SHUT} hold_t;
  hold_t hold_state = HOLD_IDLE;
  longint hold_beats = 0;

  // Report a failure and stop after many
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d [%0s]: %s", core_edges, section, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d failures", errors);
      $fatal(1, "too many failures");
    end
  endfunction

  // Decide a random chance out of 256
  function automatic bit chance(input int value);
    return ($urandom % 256) < value;
  endfunction

  // Compare received results against expected ones, in order
  function automatic void compare_results();
    result_t want;
    result_t got;
    while (expected.size() > 0 && received.size() > 0) begin
      want = expected.pop_front();
      got = received.pop_front();
      results_checked++;
      if (got.x !== want.x || got.y !== want.y) begin
        fail($sformatf("result %0d of '%s': expected quad (%0d,%0d), seen (%0d,%0d) mask %04h", results_checked,
                       sections[want.part], want.x, want.y, got.x, got.y, got.mask));
      end else if (got.mask !== want.mask && !(want.has_alternative && got.mask === want.alternative)) begin
        if (want.has_alternative) begin
          fail($sformatf("result %0d of '%s' quad (%0d,%0d): expected mask %04h or %04h, seen %04h", results_checked,
                         sections[want.part], want.x, want.y, want.mask, want.alternative, got.mask));
        end else begin
          fail($sformatf("result %0d of '%s' quad (%0d,%0d): expected mask %04h, seen %04h", results_checked,
                         sections[want.part], want.x, want.y, want.mask, got.mask));
        end
      end else if (want.has_alternative && got.mask !== want.mask) begin
        alternatives_taken++;
      end
    end
  endfunction

  // Run the clocks
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Read the seed here, since the ring clock's first delay is taken at time 0, before the run's
  // plusargs are read below
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(ring_period / 4.0 + 0.1 * (phase_seed % 17));
    forever begin
      stretch_now = ring_stretch;
      ring_stretch = 0.0;
      #(ring_period / 2.0 + stretch_now);
      ring_clk = ~ring_clk;
    end
  end

  // Sample the core ports at each rising edge
  always @(posedge core_clk) begin
    core_edges++;
    core_step = $realtime - core_edge_time;
    core_edge_time = $realtime;
    core_pins <= {core_pins[3:0], core_rst_n};

    // Check the broadcast pass-through flops
    if (bcast_prev_known && (bcast_out_valid !== bcast_prev_valid || bcast_out_op !== bcast_prev_op)) begin
      fail($sformatf("bcast_out %b/%0d, expected %b/%0d from the previous edge", bcast_out_valid, bcast_out_op,
                     bcast_prev_valid, bcast_prev_op));
    end else if (bcast_prev_known && bcast_prev_valid && bcast_prev_op == BCAST_DISCARD) begin
      discards_passed++;
    end else if (bcast_prev_known && bcast_prev_valid && bcast_prev_op == BCAST_WRITEBACK) begin
      writebacks_passed++;
    end
    bcast_prev_valid = bcast_in_valid;
    bcast_prev_op = bcast_in_op;
    bcast_prev_known = 1'b1;

    if (checks_on) begin

      // Advance the result stall window
      if (stall_active) begin
        stall_phase++;
      end

      // Take an accepted quad
      if (quad_withdrawn && quad_ready === 1'b1) begin
        fail("a quad offered while quad_ready was 0 was taken");
      end
      if (quad_valid && !quad_withdrawn && quad_ready === 1'b1) begin
        if (hold_state == HOLD_SHUT) begin
          fail($sformatf("quad (%0d,%0d) accepted before the broadcast ended, %0d of %0d write beats in", quad_x, quad_y,
                         u_l2.write_beats - mark_write_beats, hold_beats));
          hold_state = HOLD_IDLE;
        end
        accepted_total++;
        last_progress = core_edges;
        accept_edges.push_back(core_edges);
        accept_index.push_back(accepted_total - mark_base - 1);
        void'(quad_queue.pop_front());
        quad_taken = 1'b1;
        head_loaded = 1'b0;
        if (measuring && accepted_total - mark_base - 1 == measure_first) begin
          measure_start = core_edges;
        end
        if (measuring && accepted_total - mark_base - 1 == measure_last) begin
          measure_end = core_edges;
        end
        post_reset_idle = 1'b0;
        if (stall_armed) begin
          stall_armed = 1'b0;
          stall_active = 1'b1;
          stall_phase = 0;
        end
      end

      // Start the port check at the first stall after the broadcast, and end it once its beats are in
      if (hold_state == HOLD_STALL && quad_ready !== 1'b1) begin
        hold_state = HOLD_SHUT;
      end
      if (hold_state == HOLD_SHUT && u_l2.write_beats - mark_write_beats >= hold_beats) begin
        hold_state = HOLD_IDLE;
      end

      // Note the earliest boundary. Quads up to the edge that samples the broadcast are old.
      if (boundary_armed && bcast_in_valid) begin
        boundary_min = int'(accepted_total - mark_base);
      end

      // Find the first stall after a commit or broadcast was sent
      if (boundary_armed && quad_ready !== 1'b1) begin
        boundary_armed = 1'b0;
        boundary_seen = 1'b1;
        boundary_k = int'(accepted_total - mark_base);
      end

      // Take a result and measure its latency
      if (res_valid === 1'b1 && !head_seen) begin
        head_seen = 1'b1;
        head_edge = core_edges;
      end
      if (res_valid === 1'b1 && res_ready) begin
        result_t got;
        longint accepted_at;
        longint index;
        int latency;
        got = '0;
        got.x = res_x;
        got.y = res_y;
        got.mask = res_mask;
        received.push_back(got);
        last_progress = core_edges;
        head_seen = 1'b0;
        if (accept_edges.size() == 0) begin
          fail($sformatf("result for quad (%0d,%0d) with no quad accepted", res_x, res_y));
        end else begin
          accepted_at = accept_edges.pop_front();
          index = accept_index.pop_front();
          latency = int'(head_edge - accepted_at - 1);
          if (measuring && index >= measure_first && index <= measure_last) begin
            if (latency > latency_max_seen) begin
              latency_max_seen = latency;
            end
          end
        end
        compare_results();
      end

      // Check no write request or beat is offered while writes are forbidden
      if (writes_forbidden && (l2_wreq_valid !== 1'b0 || l2_wdata_valid !== 1'b0)) begin
        fail($sformatf("L2 write offered where none may be: wreq %b tile %06h, wdata %b", l2_wreq_valid, l2_wreq_addr,
                       l2_wdata_valid));
        writes_forbidden = 1'b0;
      end

      // Check no valid output rises before a quad is accepted after a core reset
      if (post_reset_idle && (res_valid !== 1'b0 || l2_rreq_valid !== 1'b0 || l2_wreq_valid !== 1'b0
                              || l2_wdata_valid !== 1'b0)) begin
        fail($sformatf("valid output before any quad after the core reset: res %b rreq %b wreq %b wdata %b",
                       res_valid, l2_rreq_valid, l2_wreq_valid, l2_wdata_valid));
        post_reset_idle = 1'b0;
      end

      // Check the quad port opens after a core reset. No count is promised, so the bound only catches a hang.
      if (ready_deadline > 0) begin
        if (bist_requested > 0 || bist_running) begin
          ready_deadline = core_edges + 1000;
        end
        if (quad_ready === 1'b1) begin
          ready_deadline = 0;
        end else if (core_edges > ready_deadline) begin
          fail("quad_ready still low 1000 cycles after the core reset ended");
          ready_deadline = 0;
        end
      end
    end

    // Stop a run that makes no progress
    if (checks_on && core_edges - last_progress > 30000) begin
      fail($sformatf("watchdog: no progress for 30000 cycles; %0d quads queued, %0d results expected, %0d received; %s",
                     quad_queue.size(), expected.size(), received.size(), u_l2.state()));
      $fatal(1, "watchdog");
    end
    if (core_edges > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $fatal(1, "watchdog");
    end
    -> core_sampled;
  end

  // Follow the banks between edges, where the model has logged the last edge's operations
  always @(negedge core_clk) begin
    follow_banks();
  end

  // Check the operations of one edge against the memory test and the windows that forbid one
  function automatic void follow_banks();
    int unsigned writes [8];
    int unsigned reads [8];
    bist_slot_t op;
    bit any_op;
    bit start;
    int slot;
    bit reset_now;

    result_events();

    // Take the differences since the last edge
    any_op = 1'b0;
    start = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      writes[bank] = sram_model_pkg::writes[bank] - seen_writes[bank];
      reads[bank] = sram_model_pkg::reads[bank] - seen_reads[bank];
      seen_writes[bank] = sram_model_pkg::writes[bank];
      seen_reads[bank] = sram_model_pkg::reads[bank];
      if (writes[bank] != 0 || reads[bank] != 0) begin
        any_op = 1'b1;
      end
      if (writes[bank] != 1 || reads[bank] != 0 || sram_model_pkg::write_row[bank] !== 7'd0 || sram_model_pkg::write_data[bank] !== '0
          || sram_model_pkg::write_mask[bank] !== '1) begin
        start = 1'b0;
      end
    end
    if (!banks_known) begin
      banks_known = 1'b1;
      any_op = 1'b0;
      start = 1'b0;
    end
    reset_now = core_quiet && !core_quiet_last;
    core_quiet_last = core_quiet;

    // Check the windows in which no test may start, or nothing may touch a bank
    if (bist_forbid != 0 && core_edges <= bist_forbid_until) begin
      if (bist_forbid == 2 && any_op) begin
        fail($sformatf("bank operation where none may take place (bank 0: %0d writes, %0d reads)", writes[0],
                       reads[0]));
        bist_forbid = 0;
      end else if (start) begin
        fail("a memory test started where none may");
        bist_forbid = 0;
      end
    end

    // Start at the first write of row 0 in every bank with the solid background and a full mask
    if (!bist_running && bist_requested > 0 && start && !core_quiet) begin
      bist_running = 1'b1;
      bist_requested--;
      bist_quiet = bist_quiet_queue.size() > 0 ? bist_quiet_queue.pop_front() : 1'b0;
      bist_first = core_edges;
      bist_started++;
      if (requests_written > 0) begin
        requests_written--;
      end
      for (int bank = 0; bank < 8; bank++) begin
        bist_operations[0][bank] = 1;
        bist_operations[1][bank] = 0;
      end
      $display("progress: cycle %0d memory test %0d: first write, so B is cycle %0d", core_edges, bist_started,
               core_edges - BIST_FIRST);
      if (bank_op_last || bank_op_before) begin
        fail($sformatf("memory test %0d: bank operation at B + %0d, before its first slot", bist_started,
                       bank_op_before ? 0 : 1));
      end
      if (ready_before !== 1'b0 || ready_last !== 1'b0) begin
        fail($sformatf("memory test %0d: quad_ready %b at B and %b at B + 1", bist_started, ready_before, ready_last));
      end
      // Check no quad could be taken at B itself
      if (ready_earlier !== 1'b0) begin
        fail($sformatf("memory test %0d: quad_ready %b in the cycle before B", bist_started, ready_earlier));
      end
      if (bist_l2_first_queue.size() > 0 && bist_l2_first_queue.pop_front() && !u_l2.idle()) begin
        fail($sformatf("memory test %0d: first write with L2 traffic outstanding: %s", bist_started, u_l2.state()));
      end
      if (bist_held_queue.size() > 0 && bist_held_queue.pop_front()) begin
        if (expected.size() == 0) begin
          fail($sformatf("memory test %0d: every result had left before the first write", bist_started));
        end else begin
          $display("progress: cycle %0d memory test %0d: %0d results still held at the first write", core_edges,
                   bist_started, expected.size());
        end
      end

    // Check every slot at every bank, then the empty edges up to done
    end else if (bist_running && reset_now) begin
      bist_running = 1'b0;
      bist_cut = 1'b1;
      bist_cut_edge = core_edges;
      bist_cut_count++;
      $display("progress: cycle %0d memory test %0d ended by the core reset at B + %0d", core_edges, bist_started,
               core_edges - bist_first + BIST_FIRST);
    end else if (bist_running) begin
      slot = int'(core_edges - bist_first);
      op = (slot < BIST_SLOTS) ? bist_slot(slot) : '0;
      for (int bank = 0; bank < 8; bank++) begin
        if (writes[bank] != 32'(op.write) || reads[bank] != 32'(op.read)) begin
          fail($sformatf("memory test slot %0d (B + %0d) bank %0d: %0d writes, %0d reads, expected %0s",
                         slot, slot + BIST_FIRST, bank, writes[bank], reads[bank],
                         op.write ? "a write" : op.read ? "a read" : "none"));
        end else if (op.write && (sram_model_pkg::write_row[bank] !== op.row || sram_model_pkg::write_data[bank] !== op.data
                                  || sram_model_pkg::write_mask[bank] !== op.mask)) begin
          fail($sformatf("memory test slot %0d bank %0d: write of row %0d data %016h mask %016h, expected row %0d data %016h mask %016h",
                         slot, bank, sram_model_pkg::write_row[bank], sram_model_pkg::write_data[bank],
                         sram_model_pkg::write_mask[bank], op.row, op.data, op.mask));
        end else if (op.read && sram_model_pkg::read_row[bank] !== op.row) begin
          fail($sformatf("memory test slot %0d bank %0d: read of row %0d, expected row %0d", slot, bank,
                         sram_model_pkg::read_row[bank], op.row));
        end
        bist_operations[0][bank] += int'(writes[bank]);
        bist_operations[1][bank] += int'(reads[bank]);
      end
      if (quad_ready !== 1'b0) begin
        fail($sformatf("memory test slot %0d: quad_ready %b at B + %0d", slot, quad_ready, slot + BIST_FIRST));
      end
      if (l2_rreq_valid !== 1'b0 || l2_wreq_valid !== 1'b0 || l2_wdata_valid !== 1'b0) begin
        fail($sformatf("memory test slot %0d: L2 request during the test (rreq %b, wreq %b, wdata %b)", slot,
                       l2_rreq_valid, l2_wreq_valid, l2_wdata_valid));
      end

      // Close the test at done, B + 3077
      if (slot == BIST_DONE - BIST_FIRST) begin
        bist_running = 1'b0;
        bist_finished++;
        bist_done_edge = core_edges;
        for (int bank = 0; bank < 8; bank++) begin
          if (bist_operations[0][bank] != BIST_OPERATIONS || bist_operations[1][bank] != BIST_OPERATIONS) begin
            fail($sformatf("memory test %0d bank %0d: %0d writes and %0d reads, expected %0d of each", bist_started,
                           bank, bist_operations[0][bank], bist_operations[1][bank], BIST_OPERATIONS));
          end
        end
        $display("progress: cycle %0d memory test %0d: %0d slots, %0d writes and %0d reads in each bank, done at B + %0d",
                 core_edges, bist_started, BIST_SLOTS, bist_operations[0][0], bist_operations[1][0], BIST_DONE);
        bist_ready_check = bist_quiet;
        bist_ready_watch = !bist_quiet;
      end

    // Check quad_ready rises at B + 3078 when nothing else waits, and note when it rises otherwise
    end else if (bist_ready_check) begin
      bist_ready_check = 1'b0;
      if (quad_ready !== 1'b1) begin
        fail($sformatf("memory test %0d: quad_ready %b at B + %0d, expected to rise there", bist_started, quad_ready,
                       BIST_READY));
      end else begin
        $display("progress: cycle %0d memory test %0d: quad_ready rose at B + %0d", core_edges, bist_started,
                 BIST_READY);
      end
    end else if (bist_ready_watch && (quad_ready === 1'b1 || core_quiet)) begin
      bist_ready_watch = 1'b0;
      $display("progress: cycle %0d memory test %0d: quad_ready rose at B + %0d", core_edges, bist_started,
               core_edges - bist_first + BIST_FIRST);
    end

    // Allow the slot issued for the edge at which a core reset takes effect, and nothing after it
    if (bist_cut) begin
      slot = int'(core_edges - bist_first);
      op = (slot < BIST_SLOTS) ? bist_slot(slot) : '0;
      for (int bank = 0; bank < 8; bank++) begin
        if ((core_edges > bist_cut_edge || !op.write) && writes[bank] != 0) begin
          fail($sformatf("bank %0d written %0d cycles into the core reset that ended the memory test", bank,
                         core_edges - bist_cut_edge));
        end
        if ((core_edges > bist_cut_edge || !op.read) && reads[bank] != 0) begin
          fail($sformatf("bank %0d read %0d cycles into the core reset that ended the memory test", bank,
                         core_edges - bist_cut_edge));
        end
      end
      if (!core_quiet) begin
        bist_cut = 1'b0;
      end
    end

    bank_op_before = bank_op_last;
    bank_op_last = any_op;
    ready_earlier = ready_before;
    ready_before = ready_last;
    ready_last = quad_ready;
  endfunction

  // Drive the core inputs between edges
  always @(negedge core_clk) begin

    // Present the next quad after its gap
    if (quad_taken || quad_withdrawn) begin
      quad_valid = 1'b0;
      quad_taken = 1'b0;
      quad_withdrawn = 1'b0;
    end
    if (!quad_valid && quad_queue.size() > 0) begin
      if (!head_loaded) begin
        head_loaded = 1'b1;
        head_gap = quad_queue[0].gap;
      end
      if (head_gap > 0) begin
        head_gap--;
      end else if (chance(quad_valid_chance)) begin
        quad_valid = 1'b1;
        quad_x = quad_queue[0].x;
        quad_y = quad_queue[0].y;
        quad_late = quad_queue[0].late;
        quad_face = quad_queue[0].face;
        quad_cover = quad_queue[0].coverage;
        quad_payload = quad_queue[0].payload;
      end
    end
    if (!quad_valid) begin
      quad_x = 13'($urandom);
      quad_y = 13'($urandom);
      quad_late = 1'($urandom);
      quad_face = 1'($urandom);
      quad_cover = 16'($urandom);
      quad_payload = {$urandom, $urandom, $urandom, $urandom};

      // Offer a quad for one cycle while ready is low, then withdraw it. It must never be taken.
      if (checks_on && quad_ready === 1'b0 && chance(64)) begin
        quad_valid = 1'b1;
        quad_withdrawn = 1'b1;
        withdrawn_count++;
      end
    end

    // Apply the result policy and stall window
    if (stall_active && stall_phase >= stall_offset + stall_length) begin
      stall_active = 1'b0;
    end
    if (stall_active && stall_phase >= stall_offset) begin
      res_ready = 1'b0;
    end else begin
      res_ready = chance(res_ready_chance);
    end

    // Send a queued broadcast
    if (bcast_queue.size() > 0) begin
      bcast_in_valid = 1'b1;
      bcast_in_op = bcast_queue.pop_front();
      last_bcast_edge = core_edges;
      if (hold_state == HOLD_SEND) begin
        hold_state = HOLD_STALL;
      end

    // Send a held broadcast
    end else if (bcast_when_waiting && quad_valid && !quad_withdrawn && quad_ready === 1'b0) begin
      bcast_in_valid = 1'b1;
      bcast_in_op = bcast_waiting_op;
      last_bcast_edge = core_edges;
      bcast_when_waiting = 1'b0;
      boundary_armed = 1'b1;
      $display("progress: cycle %0d broadcast sent with quad (%0d,%0d) waiting", core_edges, quad_x, quad_y);
    end else begin
      bcast_in_valid = 1'b0;
      bcast_in_op = 2'($urandom);
    end
  end

  // Check the ring stage at each ring edge
  always @(posedge ring_clk) begin
    logic [31:0] served;
    ring_edges++;
    ring_edge_time = $realtime;
    ring_pins <= {ring_pins[3:0], ring_rst_n};

    // Compare the packet that entered at the previous edge
    if (ring_prev_valid) begin
      if (ring_out_valid !== ring_prev.valid || ring_out_write !== ring_prev.write || ring_out_bcast !== ring_prev.bcast
          || ring_out_addr !== ring_prev.addr || ring_out_hop !== 4'(ring_prev.hop - 4'd1)) begin
        fail($sformatf("ring out v%b w%b b%b hop %0d addr %02h, expected v%b w%b b%b hop %0d addr %02h",
                       ring_out_valid, ring_out_write, ring_out_bcast, ring_out_hop, ring_out_addr,
                       ring_prev.valid, ring_prev.write, ring_prev.bcast, 4'(ring_prev.hop - 4'd1), ring_prev.addr));
      end
      served = (ring_out_data & ring_prev.expect_mask) ^ (ring_prev.expect_data & ring_prev.expect_mask);
      if (ring_prev.valid && !ring_prev.write && !ring_prev.bcast && ring_prev.hop == 4'd0) begin
        if (ring_prev_act && served !== 32'd0) begin
          fail($sformatf("ring read of %02h returned %08h, expected %08h under mask %08h", ring_prev.addr,
                         ring_out_data, ring_prev.expect_data, ring_prev.expect_mask));
        end else if (!ring_prev_act && ring_out_data !== ring_prev.data) begin
          fail($sformatf("ring read of %02h served in ring reset: data %08h, expected %08h unchanged",
                         ring_prev.addr, ring_out_data, ring_prev.data));
        end
      end else if (ring_out_data !== ring_prev.data) begin
        fail($sformatf("ring data %08h, expected %08h passed through (v%b w%b b%b hop %0d addr %02h)", ring_out_data,
                       ring_prev.data, ring_prev.valid, ring_prev.write, ring_prev.bcast, ring_prev.hop, ring_prev.addr));
      end
      if (ring_prev.seq != 0) begin
        ring_results[ring_prev.seq] = ring_out_data;
        ring_ops_checked++;
        last_progress = core_edges;
      end
      if (ring_prev_act && ring_prev.valid && !ring_prev.write && !ring_prev.bcast && ring_prev.hop == 4'd0
          && ring_prev.addr == ADDR_BIST_RESULT) begin
        judge_result(ring_out_data, served_state, served_edges);
      end
    end

    // Count the ring edges since done rose or a core reset acted, and keep the result through a ring reset
    result_events();
    if (result_state == RESULT_CROSSING && ring_edge_time >= result_from) begin
      if (result_edges == 0) begin
        result_late = (ring_edge_time == result_from);
      end
      result_edges++;
      if (result_edges >= 4 + result_late) begin
        result_state = RESULT_HELD;
      end
    end else if (result_state == RESULT_CLEARING && ring_edge_time > result_from) begin
      result_edges++;
      if (result_edges >= 3) begin
        result_state = RESULT_NONE;
      end
    end
    if (!ring_pins[1] && (result_state == RESULT_CROSSING || result_state == RESULT_HELD)) begin
      result_state = RESULT_RING_RESET;
    end

    // Stop taking a result from the edge that writes an accepted request
    if (ring_now.bist_request && ring_in_valid && ring_in_write && ring_pins[1]) begin
      result_state = RESULT_NONE;
      requests_written++;
      $display("progress: cycle %0d memory test request written at ring edge %0d", core_edges, ring_edges);
    end
    served_state = result_state;
    served_edges = result_edges;

    // Capture the packet entering now. It is acted on if the pin was high two edges ago.
    ring_prev = ring_now;
    ring_prev.valid = ring_in_valid;
    ring_prev.write = ring_in_write;
    ring_prev.bcast = ring_in_bcast;
    ring_prev.hop = ring_in_hop;
    ring_prev.addr = ring_in_addr;
    ring_prev.data = ring_in_data;
    ring_prev_act = ring_pins[1];
    ring_prev_valid = 1'b1;
    if (boundary_armed && ring_now.bist_request && ring_in_valid) begin
      boundary_min = int'(accepted_total - mark_base);
    end
    if (ring_in_valid && ring_in_write && (ring_in_hop == 4'd0 || ring_in_bcast) && ring_in_addr == ADDR_COMMIT) begin
      last_commit_ring_edge = ring_edges;
      last_commit_core_edge = core_edges;
      if (boundary_armed) begin
        boundary_min = int'(accepted_total - mark_base);
      end
    end
    -> ring_sampled;
  end

  // Drive the ring input between ring edges
  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      ring_now = ring_queue.pop_front();
    end else begin
      ring_now = '0;
      ring_now.write = 1'($urandom);
      ring_now.bcast = 1'($urandom);
      ring_now.hop = 4'($urandom);
      ring_now.addr = 6'($urandom);
      ring_now.data = $urandom;
    end
    ring_in_valid = ring_now.valid;
    ring_in_write = ring_now.write;
    ring_in_bcast = ring_now.bcast;
    ring_in_hop = ring_now.hop;
    ring_in_addr = ring_now.addr;
    ring_in_data = ring_now.data;
  end

  // Note the core edge at which done rises, or at which a core reset clears it
  // Both clocks call this, so that a ring edge between the core edge and the next check counts. A request
  // written before done keeps the ring side from taking this result.
  function automatic void result_events();
    if (bist_running && core_edges - bist_first == BIST_DONE - BIST_FIRST && crossing_edge != core_edges) begin
      crossing_edge = core_edges;
      result_state = requests_written > 0 ? RESULT_NONE : RESULT_CROSSING;
      result_from = core_edge_time;
      result_edges = 0;
    end
    if (!core_pins[2] && core_pins[3] && clearing_edge != core_edges
        && result_state inside {RESULT_CROSSING, RESULT_HELD, RESULT_RING_RESET}) begin
      clearing_edge = core_edges;
      result_state = RESULT_CLEARING;
      result_from = core_edge_time;
      result_edges = 0;
    end
  endfunction

  // Judge a BIST_RESULT read: done only once the result can have crossed, and then with every field of one test
  function automatic void judge_result(input logic [31:0] word, input result_state_t state, input int edges);
    result_reads++;
    if ((word & ~RESULT_DEFINED) != 32'd0) begin
      fail($sformatf("BIST_RESULT %08h has undefined bits set", word));
    end
    if (word[0] === 1'b1) begin
      result_done_reads++;
      if (state == RESULT_NONE) begin
        fail($sformatf("BIST_RESULT %08h reads done with no test ended since the last request or core reset", word));
      end else if (state == RESULT_CROSSING) begin
        fail($sformatf("BIST_RESULT %08h reads done at ring edge %0d from done, ahead of its synchronizer and copy",
                       word, edges));
      end
      if (word[15:8] !== expect_fail || int'(word[22:16]) != expect_row || int'(word[26:24]) != expect_bank) begin
        fail($sformatf("BIST_RESULT %08h reads done with fail %02h, row %0d, bank %0d; expected fail %02h, row %0d, bank %0d",
                       word, word[15:8], word[22:16], word[26:24], expect_fail, expect_row, expect_bank));
      end
    end else if (word[0] === 1'b0 && state == RESULT_HELD) begin
      fail($sformatf("BIST_RESULT %08h reads done 0 at ring edge %0d from done, where the copy must be taken", word,
                     edges));
    end
  endfunction

  // Take the expected memory test result from the plusargs
  function automatic void read_expectation();
    bit given;
    fault_given = $test$plusargs("sram_fault=");
    void'($value$plusargs("sram_fault_bank=%d", fault_bank));
    given = $value$plusargs("bist_expect_fail=%h", expect_fail);
    void'($value$plusargs("bist_expect_row=%d", expect_row));
    void'($value$plusargs("bist_expect_bank=%d", expect_bank));
    if (fault_given && !given) begin
      fail("+sram_fault is given without +bist_expect_fail");
    end
    if (fault_given || given) begin
      $display("progress: memory test expected to give fail %02h, first row %0d, first bank %0d", expect_fail,
               expect_row, expect_bank);
    end
  endfunction

  // Build a write of BIST_CTRL with bit 0 set, which requests a test
  function automatic ring_t request_packet();
    ring_t packet;
    packet = '0;
    packet.valid = 1'b1;
    packet.write = 1'b1;
    packet.addr = ADDR_BIST_CTRL;
    packet.data = $urandom | 32'd1;
    packet.bist_request = 1'b1;
    return packet;
  endfunction

  // Read BIST_RESULT
  task automatic read_result(output logic [31:0] value);
    ring_t packet;
    packet = '0;
    packet.valid = 1'b1;
    packet.addr = ADDR_BIST_RESULT;
    packet.data = $urandom;
    ring_op(packet, 1'b1, value);
  endtask

  // Wait until the running test has reached a slot
  task automatic wait_slot(input int slot);
    int waited;
    waited = 0;
    while (!(bist_running && core_edges - bist_first >= slot) && waited < 20000) begin
      core_ticks(1);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("memory test: slot %0d not reached after 20000 cycles (%0d requested, %0d started)", slot,
                     bist_requested, bist_started));
    end
  endtask

  // Request a test once the trigger is met, and say whether quad_ready must rise at B + 3078
  task automatic bist_request(input logic [255:0] body);
    logic [31:0] data;
    int delay;
    while (body[5] && accepted_total - mark_base < body[15:8]) begin
      core_ticks(1);
    end
    while (body[6] && u_l2.write_beats - mark_write_beats < body[23:16]) begin
      core_ticks(1);
    end
    while (body[7] && u_l2.read_beats - mark_read_beats < body[23:16]) begin
      core_ticks(1);
    end
    bist_quiet_queue.push_back(body[4]);
    bist_l2_first_queue.push_back(body[24]);
    bist_held_queue.push_back(body[26]);
    bist_requested++;
    $display("progress: cycle %0d memory test requested%0s", core_edges, body[25] ? " after a delay" : "");
    if (body[25]) begin
      delay = body[47:32];
      fork
        begin
          logic [31:0] ignored;
          core_ticks(delay);
          ring_op(request_packet(), 1'b0, ignored);
        end
      join_none
    end else begin
      ring_op(request_packet(), 1'b0, data);
    end
  endtask

  // Wait for every requested test to end, then read BIST_RESULT until it shows done
  task automatic bist_wait(input logic [255:0] body);
    logic [31:0] word;
    int waited;
    int reads;
    if (body[5]) begin
      wait_slot(0);
      while (bist_running) begin
        core_ticks(1);
      end
      return;
    end
    waited = 0;
    while ((bist_requested > 0 || bist_running) && waited < 20000) begin
      core_ticks(1);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("memory test: %0d requested tests not started, %0s", bist_requested,
                     bist_running ? "one still running" : "none running"));
      return;
    end
    if (body[4]) begin
      return;
    end
    reads = 0;
    word = '0;
    while (word[0] !== 1'b1 && reads < 40) begin
      read_result(word);
      reads++;
    end
    if (word[0] !== 1'b1) begin
      fail($sformatf("memory test: BIST_RESULT %08h still not done after %0d reads", word, reads));
    end else begin
      $display("progress: cycle %0d memory test result %08h: fail %02h, first row %0d, first bank %0d, read %0d cycles after done",
               core_edges, word, word[15:8], word[22:16], word[26:24], core_edges - bist_done_edge);
    end
  endtask

  // Read STATUS and BIST_RESULT while a test runs: busy, running, no done, the count as given, and the commit bit
  task automatic bist_during(input logic [255:0] body);
    logic [31:0] status;
    logic [31:0] word;
    int reads;
    wait_slot(200);
    reads = 0;
    while (bist_running && core_edges - bist_first < 2900) begin
      read_status(status);
      if (bist_running) begin
        reads++;
        if (status[0] !== 1'b1) begin
          fail($sformatf("memory test slot %0d: STATUS %08h not busy", core_edges - bist_first, status));
        end
        if (4'(status[7:4] - count_snapshot) != body[11:8]) begin
          fail($sformatf("memory test slot %0d: STATUS %08h, count moved by %0d, expected %0d", core_edges - bist_first,
                         status, 4'(status[7:4] - count_snapshot), body[11:8]));
        end
        if (body[4] && status[1] !== body[5]) begin
          fail($sformatf("memory test slot %0d: STATUS %08h, commit pending %b, expected %b", core_edges - bist_first,
                         status, status[1], body[5]));
        end
      end
      read_result(word);
      if (bist_running && (word[1] !== 1'b1 || word[0] !== 1'b0)) begin
        fail($sformatf("memory test slot %0d: BIST_RESULT %08h, expected running and not done", core_edges - bist_first,
                       word));
      end
    end
    $display("progress: cycle %0d %0d reads of STATUS and BIST_RESULT during the test", core_edges, reads);
    if (reads < 10) begin
      fail($sformatf("memory test: only %0d reads during the test", reads));
    end
  endtask

  // Read BIST_RESULT at every ring edge around done, with a core reset or a second request at ring edge R + j
  // R is the first ring edge at or after the core edge at which done rises.
  task automatic bist_cross(input logic [255:0] body);
    int ahead;
    int target;
    int count;
    int seqs [$];
    longint done_edge;
    realtime done_time;
    realtime ring_first;
    realtime reset_edge;
    realtime pin_time;
    realtime write_time;
    string line;
    bit core_reset;
    bit ring_reset;
    bit request;
    int loads;
    int load_index [$];
    target = int'(body[11:8]);
    request = body[4];
    core_reset = !body[4] && !body[13];
    ring_reset = body[14];
    if (body[12] && copy_offset < 0) begin
      fail("crossing: the copy edge has not been found, so a request cannot be placed against it");
      return;
    end
    if (body[12]) begin
      target = copy_offset + target - 1;
    end
    wait_slot(BIST_DONE - BIST_FIRST - (ring_reset ? 260 : 60));
    loads = zrop_tb_probe_pkg::copy_load_times.size();
    done_edge = bist_first + BIST_DONE - BIST_FIRST;
    @(ring_sampled);
    if (ring_queue.size() > 0) begin
      fail("crossing: ring packets still queued");
      return;
    end

    // Find R from the edges as simulated, and queue one packet for each of the next 16 ring edges, or up to
    // R + 11 where a ring reset goes first
    done_time = core_edge_time + real'(done_edge - core_edges) * core_step;
    ring_first = ring_edge_time + ring_period;
    ahead = 0;
    while (ring_first + ahead * ring_period < done_time) begin
      ahead++;
    end
    count = ring_reset ? ahead + 12 : 16;
    for (int index = 0; index < count; index++) begin
      ring_t packet;
      if (request && index == ahead + target) begin
        packet = request_packet();
        bist_quiet_queue.push_back(1'b0);
        bist_l2_first_queue.push_back(1'b0);
        bist_held_queue.push_back(1'b0);
        bist_requested++;
      end else begin
        packet = '0;
        packet.valid = 1'b1;
        packet.addr = ADDR_BIST_RESULT;
        packet.data = $urandom;
      end
      ring_seq++;
      packet.seq = ring_seq;
      seqs.push_back(ring_seq);
      ring_queue.push_back(packet);
    end

    // Hold the ring in reset for its minimum so that the request is written at the third edge after release
    if (ring_reset) begin
      write_time = ring_first + (ahead + target) * ring_period;
      pin_time = write_time - 10.5 * ring_period;
      if (pin_time <= $realtime) begin
        fail("crossing: the ring reset would fall in the past");
        return;
      end
      #(pin_time - $realtime);
      ring_rst_n = 1'b0;
      $display("progress: cycle %0d ring reset, released so that R + %0d at %0.3f ns is its third edge, done at %0.3f ns",
               core_edges, target, write_time, done_time);
      #(8.0 * ring_period);
      ring_rst_n = 1'b1;
    end

    // Place the core reset so that it acts in the core cycle before R + j
    if (core_reset) begin
      reset_edge = ring_first + (ahead + target) * ring_period - 0.6 * core_step;
      reset_edge = core_edge_time + $floor((reset_edge - core_edge_time) / core_step) * core_step;
      pin_time = reset_edge - 2.5 * core_step;
      if (pin_time <= $realtime) begin
        fail("crossing: the core reset would fall in the past");
        return;
      end
      #(pin_time - $realtime);
      core_rst_n = 1'b0;
      $display("progress: cycle %0d core reset to act at %0.3f ns, R + %0d at %0.3f ns, done at %0.3f ns", core_edges,
               reset_edge, target, ring_first + (ahead + target) * ring_period, done_time);
      hold_core_reset(CORE_RESET_LENGTH, '0);
    end

    // Print what each edge read
    while (!ring_results.exists(seqs[count - 1])) begin
      @(ring_sampled);
    end
    line = "";
    for (int index = 0; index < count; index++) begin
      if (request && index == ahead + target) begin
        line = {line, " request"};
      end else begin
        line = {line, $sformatf(" %08h", ring_results[seqs[index]])};
      end
      ring_results.delete(seqs[index]);
    end
    $display("progress: cycle %0d BIST_RESULT from R - %0d:%s", core_edges, ahead, line);

    // Find the ring edges, counted from R, at which the probe saw the copy load
    for (int index = loads; index < zrop_tb_probe_pkg::copy_load_times.size(); index++) begin
      load_index.push_back(int'($floor((zrop_tb_probe_pkg::copy_load_times[index] - ring_first) / ring_period + 0.5))
                           - ahead);
    end
    // Without the probe, take the copy edge that this page gives, R + 2
    if (body[13] && zrop_tb_probe_pkg::copy_bound == 0) begin
      copy_offset = 2;
      $display("progress: cycle %0d copy edge taken as R + 2, because no probe is bound", core_edges);
    end else if (body[13]) begin
      if (load_index.size() != 1) begin
        fail($sformatf("crossing: %0d copy loads seen after done, expected one", load_index.size()));
        return;
      end
      copy_offset = load_index[0];
      $display("progress: cycle %0d the ring side copied the result at R + %0d", core_edges, copy_offset);
    end

    // Check the request against the copy edge: at the edge before it no copy, at it and after it one copy
    if (body[12] && zrop_tb_probe_pkg::copy_bound > 0) begin
      if (target < copy_offset ? load_index.size() != 0 : load_index.size() != 1 || load_index[0] != copy_offset) begin
        fail($sformatf("crossing: request at R + %0d, copy edge R + %0d, %0d copy loads before the second test ended%0s",
                       target, copy_offset, load_index.size(),
                       load_index.size() > 0 ? $sformatf(", the first at R + %0d", load_index[0]) : ""));
      end else begin
        $display("progress: cycle %0d request at R + %0d, %0s the copy edge R + %0d, %0s", core_edges, target,
                 target < copy_offset ? "before" : target == copy_offset ? "at" : "after", copy_offset,
                 target < copy_offset ? "so the first test's result was never copied" : "with the copy loaded there");
      end
    end
  endtask

  // Start both domains from what the simulator gives, then apply both resets at their lengths, the core released last
  // Both pins are low from time 0. The ring is released after its 8 cycles and the core just after it.
  task automatic bist_scan_start(input logic [255:0] body);
    ring_t packet;
    int release_ps;
    repeat (RING_RESET_LENGTH) @(ring_sampled);
    release_ps = 100 + int'($urandom % 4000);
    #(release_ps * 1ps);
    ring_rst_n = 1'b1;
    clear_of_edges(core_edge_time, core_period);
    #(0.4 * core_period);
    clear_of_edges(core_edge_time, core_period);
    core_rst_n = 1'b1;
    $display("progress: cycle %0d both resets released, the core %0.3f ns after the ring", core_edges, 0.4 * core_period);
    core_reset_cleanup();
    checks_on = 1'b1;
    last_progress = core_edges;

    // Read BIST_RESULT at the first ring edge that acts, which must read 0
    packet = '0;
    packet.valid = 1'b1;
    packet.addr = ADDR_BIST_RESULT;
    packet.data = $urandom;
    packet.expect_mask = '1;
    ring_seq++;
    packet.seq = ring_seq;
    ring_queue.push_front(packet);
    packet.expect_mask = '0;
    ring_seq++;
    packet.seq = ring_seq;
    ring_queue.push_front(packet);
    ring_seq++;
    packet.seq = ring_seq;
    ring_queue.push_front(packet);

    // No bank may move until a test is requested, and no quad is sent
    bist_forbid = 2;
    bist_forbid_until = core_edges + int'(body[31:16]);
  endtask

  // Plan a request three ring edges ahead, after two idle packets, and give the time of W, the edge that writes it
  task automatic plan_request(input bit commit, output realtime write_time, output longint first_core_edge);
    ring_t packet;
    real fraction;
    @(ring_sampled);
    if (ring_queue.size() > 0) begin
      fail("handshake: ring packets still queued");
    end
    packet = '0;
    ring_queue.push_back(packet);
    ring_queue.push_back(packet);
    if (commit) begin
      packet.valid = 1'b1;
      packet.write = 1'b1;
      packet.addr = ADDR_COMMIT;
      packet.data = $urandom;
      last_commit_ring_edge = 64'h3FFF_FFFF_FFFF_FFFF;
      last_commit_core_edge = 64'h3FFF_FFFF_FFFF_FFFF;
    end else begin
      packet = request_packet();
      expect_tests(bist_requested + 1);
    end
    ring_queue.push_back(packet);
    write_time = ring_edge_time + 3.0 * ring_period;

    // Stretch the next low phase of ring_clk so that W falls at the chosen point of a core cycle
    if (ring_phase >= 0) begin
      fraction = (write_time - core_edge_time) / core_step;
      fraction = real'(ring_phase) / 16.0 - (fraction - $floor(fraction));
      ring_stretch = (fraction - $floor(fraction)) * core_step;
      write_time += ring_stretch;
    end
    first_core_edge = core_edges + longint'($floor((write_time - core_edge_time) / core_step)) + 1;
  endtask

  // Expect a number of tests to start, each with nothing else waiting at its end
  function automatic void expect_tests(input int count);
    bist_requested = count;
    bist_quiet_queue.delete();
    bist_l2_first_queue.delete();
    bist_held_queue.delete();
    repeat (count) begin
      bist_quiet_queue.push_back(1'b1);
      bist_l2_first_queue.push_back(1'b0);
      bist_held_queue.push_back(1'b0);
    end
  endfunction

  // Put a packet on the ring input for the next ring edge, ahead of any queued one
  function automatic void ring_next(input ring_t packet);
    if (ring_clk === 1'b1) begin
      ring_queue.push_front(packet);
    end else begin
      ring_now = packet;
      ring_in_valid = packet.valid;
      ring_in_write = packet.write;
      ring_in_bcast = packet.bcast;
      ring_in_hop = packet.hop;
      ring_in_addr = packet.addr;
      ring_in_data = packet.data;
    end
  endfunction

  // Build a write of BIST_CTRL or COMMIT, or a read of BIST_RESULT or STATUS, expecting value under mask
  function automatic ring_t handshake_access(input bit commit, input bit write, input logic [31:0] value,
                                             input logic [31:0] mask);
    ring_t packet;
    packet = '0;
    packet.valid = 1'b1;
    packet.write = write;
    packet.addr = commit ? (write ? ADDR_COMMIT : ADDR_STATUS) : (write ? ADDR_BIST_CTRL : ADDR_BIST_RESULT);
    packet.data = write && !commit ? ($urandom | 32'd1) : $urandom;
    packet.expect_data = value;
    packet.expect_mask = mask;
    return packet;
  endfunction

  // Check STATUS after a reset in the handshake, then clear its refused bit
  task automatic handshake_status(input bit refused, input string what, input bit refused_known = 1'b1);
    logic [31:0] status;
    ring_t packet;
    logic [31:0] ignored;
    read_status(status);
    if ((refused_known && status[2] !== refused) || status[1] !== 1'b0 || status[3] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h, expected refused %b, no commit pending and the core out of reset", what, status,
                     refused));
    end
    if (status[2] === 1'b1) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.write = 1'b1;
      packet.addr = ADDR_STATUS;
      packet.data = STATUS_REFUSED;
      ring_op(packet, 1'b0, ignored);
    end
  endtask

  // Measure the handshake of one request with no reset, and hold the sweeps to it
  // Staging writes at W + 1 to W + 8 are refused while the request is pending and taken after it, which shows
  // at the ports where pending ends. The probes give the boundary and the edge at which request and
  // acknowledge are both low again.
  task automatic handshake_window(input logic [255:0] body);
    bit commit;
    int core_reach;
    int ring_reach;
    int request_index;
    int ack_index;
    int first_taken;
    int idle_cycles;
    int pending_cycles;
    bit judged;
    int waited;
    int started;
    realtime write_time;
    realtime first_core;
    realtime idle_time;
    longint first_core_edge;
    logic [31:0] old_values [8];
    logic [31:0] value;
    bit taken [8];
    ring_t packet;
    logic [31:0] ignored;
    commit = body[6];
    core_reach = int'(body[31:16]);
    ring_reach = int'(body[47:32]);
    request_index = commit ? zrop_tb_probe_pkg::COMMIT_REQUEST : zrop_tb_probe_pkg::TEST_REQUEST;
    ack_index = commit ? zrop_tb_probe_pkg::COMMIT_ACK : zrop_tb_probe_pkg::TEST_ACK;
    judged = zrop_tb_probe_pkg::levels_bound > 0;

    // Read the staging registers that the writes will flip
    for (int index = 0; index < 8; index++) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.addr = 6'(2 + index);
      packet.data = $urandom;
      ring_op(packet, 1'b1, old_values[index]);
    end

    // Request, then write at the eight edges after W
    started = bist_started;
    plan_request(commit, write_time, first_core_edge);
    for (int index = 0; index < 8; index++) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.write = 1'b1;
      packet.addr = 6'(2 + index);
      packet.data = old_values[index] ^ 32'd1;
      ring_queue.push_back(packet);
    end
    first_core = core_edge_time + ($floor((write_time - core_edge_time) / core_step) + 1.0) * core_step;

    // Wait until request and acknowledge have both risen and fallen again
    waited = 0;
    while (judged && !($realtime > write_time && zrop_tb_probe_pkg::changed[ack_index] > write_time
                       && zrop_tb_probe_pkg::levels[request_index] === 1'b0
                       && zrop_tb_probe_pkg::levels[ack_index] === 1'b0) && waited < 2000) begin
      core_ticks(1);
      waited++;
    end
    if (waited >= 2000) begin
      fail("handshake window: request and acknowledge not both low 2000 cycles after the request");
      return;
    end
    idle_time = zrop_tb_probe_pkg::changed[request_index] > zrop_tb_probe_pkg::changed[ack_index]
                ? zrop_tb_probe_pkg::changed[request_index] : zrop_tb_probe_pkg::changed[ack_index];
    idle_cycles = judged ? int'($ceil((idle_time - first_core) / core_step - 0.001)) : -1;

    // Read the registers back, where each write was refused or taken
    while (ring_queue.size() > 0) begin
      @(ring_sampled);
    end
    first_taken = -1;
    for (int index = 0; index < 8; index++) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.addr = 6'(2 + index);
      packet.data = $urandom;
      ring_op(packet, 1'b1, value);
      taken[index] = value !== old_values[index];
      if (taken[index] && first_taken < 0) begin
        first_taken = index;
      end
      if (!taken[index] && first_taken >= 0) begin
        fail($sformatf("handshake window: write at W + %0d refused after one at W + %0d was taken", index + 1,
                       first_taken + 1));
      end
    end
    if (first_taken < 1) begin
      fail($sformatf("handshake window: %0s", first_taken < 0 ? "no write taken up to W + 8" : "write at W + 1 taken"));
      return;
    end

    // Put the registers back and clear the refused bit
    for (int index = first_taken; index < 8; index++) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.write = 1'b1;
      packet.addr = 6'(2 + index);
      packet.data = old_values[index];
      ring_op(packet, 1'b0, ignored);
    end
    handshake_status(1'b1, "handshake window");
    pending_cycles = int'($ceil((write_time + first_taken * ring_period - first_core) / core_step - 0.001));
    $display("progress: cycle %0d %0s handshake: W at %0.3f ns, %0s, %0s, pending up to ring edge W + %0d (core edge W + %0d)",
             core_edges, commit ? "commit" : "memory test", write_time,
             commit ? "no boundary" : $sformatf("B at core edge W + %0d", bist_first - BIST_FIRST - first_core_edge),
             judged ? $sformatf("idle at core edge W + %0d (%0.1f ring cycles after W)", idle_cycles,
                                (idle_time - write_time) / ring_period) : "idle not seen, because no probe is bound",
             first_taken, pending_cycles);
    if (pending_cycles > core_reach) begin
      fail($sformatf("handshake window: pending to core edge W + %0d, past the core reset sweep's W + %0d",
                     pending_cycles, core_reach));
    end
    if (idle_cycles > core_reach) begin
      fail($sformatf("handshake window: idle at W + %0d core cycles, past the core reset sweep's W + %0d", idle_cycles,
                     core_reach));
    end
    if (first_taken >= ring_reach) begin
      fail($sformatf("handshake window: pending to ring edge W + %0d, past the ring reset sweep's W + %0d", first_taken,
                     ring_reach));
    end
    if (!commit && bist_started != started + 1) begin
      fail($sformatf("handshake window: %0d tests started, expected 1", bist_started - started));
    end
  endtask

  // Reset at a planned edge of a request's handshake, then access the ring and the quad port at once
  // A core reset acts at core edge W + k after W (counted from the first core edge after it), a ring reset
  // alone or with the core at ring edge W + k. With both, the core pin falls with the ring pin and rises
  // 0.4 core cycle after it.
  task automatic handshake_reset(input logic [255:0] body);
    logic [1:0] which;
    bit commit;
    bit write_after;
    int position;
    int release_ps;
    int started;
    int started_after;
    int tests;
    int request_index;
    int ack_index;
    int ack_ring_index;
    bit pending;
    bit carried;
    bit ack_rose;
    bit refused;
    bit judged;
    int waited;
    realtime write_time;
    realtime first_core;
    realtime pin_time;
    realtime leave_time;
    realtime ack_time;
    realtime effect_time;
    realtime seen_time;
    longint first_core_edge;
    string what;
    ring_t packet;
    logic [31:0] word;
    which = body[5:4];
    commit = body[6];
    write_after = body[7];
    position = int'(body[31:16]);
    release_ps = int'(body[47:32]);
    request_index = commit ? zrop_tb_probe_pkg::COMMIT_REQUEST : zrop_tb_probe_pkg::TEST_REQUEST;
    ack_index = commit ? zrop_tb_probe_pkg::COMMIT_ACK : zrop_tb_probe_pkg::TEST_ACK;
    ack_ring_index = commit ? zrop_tb_probe_pkg::COMMIT_ACK_RING : zrop_tb_probe_pkg::TEST_ACK_RING;
    what = $sformatf("%0s reset at %0s edge W + %0d of the %0s, %0s after", which == RESET_CORE ? "core"
                     : which == RESET_RING ? "ring" : "both", which == RESET_CORE ? "core" : "ring", position,
                     commit ? "commit" : "memory test", write_after ? (commit ? "COMMIT written" : "BIST_CTRL written")
                     : (commit ? "STATUS read" : "BIST_RESULT read"));
    judged = zrop_tb_probe_pkg::levels_bound > 0;
    if (bist_running || bist_requested != 0) begin
      fail($sformatf("%s: a test is still running or requested", what));
      return;
    end

    // Request, and drop the pins so that the reset acts at the planned edge
    started = bist_started;
    plan_request(commit, write_time, first_core_edge);
    first_core = core_edge_time + ($floor((write_time - core_edge_time) / core_step) + 1.0) * core_step;
    if (which == RESET_CORE) begin
      pin_time = first_core + (position - 2.5) * core_step;
    end else begin
      pin_time = write_time + (position - 2.5) * ring_period;
    end
    if (pin_time <= $realtime) begin
      fail($sformatf("%s: the pin would fall in the past", what));
      return;
    end
    #(pin_time - $realtime);
    if (which == RESET_BOTH) begin
      clear_of_edges(core_edge_time, core_period);
    end
    core_rst_n = !which[0];
    ring_rst_n = !which[1];
    $display("progress: cycle %0d %s", core_edges, what);

    // Hold the core for its minimum, then release it clear of both clocks
    if (which == RESET_CORE) begin
      core_ticks(CORE_RESET_LENGTH);
      release_ps = 100 + release_ps % (int'(core_period * 1000.0) - 200);
      #(release_ps * 1ps);
      repeat (3) begin
        clear_of_edges(core_edge_time, core_period);
        clear_of_edges(ring_edge_time, ring_period / 2.0);
      end
      core_rst_n = 1'b1;
      leave_time = core_edge_time + 3.0 * core_step;
      core_reset_cleanup();

      // Judge from the ring side's levels up to the next ring edge, which takes the access
      carried = zrop_tb_probe_pkg::levels[request_index] === 1'b1;

      // Hold the ring side to the rule: it drops the request only if a ring edge fell between the core's
      // acknowledge (B of a test) and the reset
      if (judged) begin
        ack_time = zrop_tb_probe_pkg::rose[ack_index];
        effect_time = first_core + position * core_step;
        seen_time = write_time + $ceil((ack_time - write_time) / ring_period) * ring_period;
        if (ack_time <= write_time || seen_time > effect_time + 0.001) begin
          if (!carried) begin
            fail($sformatf("%s: no ring edge between the acknowledge and the reset, so the request must still be pending",
                           what));
          end
        end else if (seen_time < effect_time - 0.001 && seen_time > ack_time + 0.001 && carried) begin
          fail($sformatf("%s: a ring edge at %0.3f ns fell between the acknowledge and the reset, so the request must have been dropped",
                         what, seen_time));
        end
      end
      // Without probes either outcome is taken, and a write after the reset always leaves one test to run
      pending = carried || zrop_tb_probe_pkg::levels[ack_ring_index] === 1'b1;
      refused = write_after && pending;
      if (write_after) begin
        packet = handshake_access(commit, 1'b1, '0, '0);
        packet.bist_request = judged && !commit && !pending;
      end else begin
        packet = handshake_access(commit, 1'b0, '0, commit ? 32'h000000F4 : 32'h00000003);
      end
      requests_written = judged ? int'(carried) : 0;
      ring_next(packet);
      tests = commit ? 0 : !judged ? (write_after ? 1 : -1) : int'(carried) + int'(write_after && !pending);

    // Hold the ring for its minimum, then release it between its edges, and the core 0.4 cycle later
    end else begin
      repeat (RING_RESET_LENGTH) @(ring_sampled);
      release_ps = 500 + release_ps % 3000;
      #(release_ps * 1ps);
      clear_of_edges(core_edge_time, core_period);
      ring_rst_n = 1'b1;
      carried = 1'b0;
      if (which == RESET_BOTH) begin
        #(0.4 * core_step);
        clear_of_edges(core_edge_time, core_period);
        core_rst_n = 1'b1;
        leave_time = core_edge_time + 3.0 * core_step;
        core_reset_cleanup();
        carried = zrop_tb_probe_pkg::levels[request_index] === 1'b1;
        if (carried) begin
          fail($sformatf("%s: the request is still pending on the ring side as the core leaves reset", what));
        end
      end

      // Access at the first edge, which passes unserved, and at the third, which is served
      refused = 1'b0;
      requests_written = int'(carried);
      packet = handshake_access(commit, write_after, '0, '1);
      packet.bist_request = !commit && write_after;
      ring_queue.push_front(packet);
      ring_queue.push_front(ring_t'('0));
      packet = handshake_access(commit, write_after, '0, '0);
      ring_queue.push_front(packet);
      ack_rose = !commit && zrop_tb_probe_pkg::changed[zrop_tb_probe_pkg::TEST_ACK] > write_time;
      tests = commit ? 0 : int'(carried) + int'(write_after);
      if (judged && which == RESET_RING && !commit && ack_rose != (bist_started > started)) begin
        fail($sformatf("%s: the core %0s, but %0d tests started", what, ack_rose ? "acknowledged" : "never acknowledged",
                       bist_started - started));
      end
      if (which == RESET_RING && write_after && bist_running) begin
        bist_quiet = 1'b0;
      end
    end

    // Offer the quads that follow at once
    started_after = bist_started;
    while (script[pc][263:256] == OP_QUAD) begin
      queue_quad(script[pc][255:0]);
      pc++;
    end
    if (which[0]) begin
      while (core_edge_time < leave_time) begin
        core_ticks(1);
      end
      if (judged && zrop_tb_probe_pkg::levels[request_index] === 1'b0
          && zrop_tb_probe_pkg::changed[request_index] > leave_time - 1.5 * core_step
          && zrop_tb_probe_pkg::changed[request_index] < leave_time + 0.5 * core_step) begin
        fail($sformatf("%s: the request fell within a core cycle of the edge at which the core leaves reset", what));
      end
    end
    $display("progress: cycle %0d %s: %0s, %0s tests to start%0s%0s", core_edges, what,
             !judged ? "outcome seen at the ports only, because no probe is bound" : !which[0] ? "core not reset"
             : carried ? "request still pending on the ring side as the core leaves reset"
             : "request not pending on the ring side as the core leaves reset", tests < 0 ? "0 or 1" : $sformatf("%0d", tests),
             bist_running ? " after the one running" : "", !write_after ? "" : !judged ? ", write refused or taken"
             : refused ? ", write refused" : ", write taken");
    if (commit) begin
      wait_status(STATUS_PENDING, 32'd0, 100, what);
      handshake_status(refused, what, judged || !write_after || !which[0]);

      // Check that the core copied again after a core reset exactly where a commit was still to be carried out
      if (judged && which[0]
          && (zrop_tb_probe_pkg::rose[ack_index] > leave_time) != (carried || write_after && !pending)) begin
        fail($sformatf("%s: the core %0s after the reset", what, carried || write_after && !pending
                       ? "did not copy" : "copied"));
      end
      return;
    end

    // Without probes, take a test that starts soon after the reset as the one carried out
    if (tests < 0) begin
      expect_tests(1);
      waited = 0;
      while (bist_started == started_after && waited < 400) begin
        core_ticks(1);
        waited++;
      end
      tests = bist_started - started_after;
    end

    // Follow the tests that the rule gives and read the result, or check that none starts
    expect_tests(tests - (bist_started - started_after));
    if (tests > 0 || bist_running) begin
      bist_wait('0);
    end else begin
      bist_forbid = 1;
      bist_forbid_until = core_edges + 1500;
      core_ticks(1500);
      read_result(word);
      if (word[1:0] !== 2'b00) begin
        fail($sformatf("%s: BIST_RESULT %08h with no test after the reset", what, word));
      end
    end
    handshake_status(refused, what, judged || !write_after || !which[0]);
    if (bist_started - started_after != tests) begin
      fail($sformatf("%s: %0d tests started after the reset, expected %0d", what, bist_started - started_after, tests));
    end
  endtask

  // Carry out one memory test action
  task automatic do_bist(input logic [255:0] body);
    case (body[3:0])
      BIST_REQUEST: bist_request(body);
      BIST_WAIT: bist_wait(body);
      BIST_FORBID: begin
        bist_forbid = body[4] ? 2 : 1;
        bist_forbid_until = core_edges + int'(body[31:16]);
        $display("progress: cycle %0d no %0s for %0d cycles", core_edges, body[4] ? "bank operation" : "memory test",
                 body[31:16]);
      end
      BIST_DURING: bist_during(body);
      BIST_SLOT: wait_slot(int'(body[31:16]));
      BIST_CROSS: bist_cross(body);
      BIST_SCAN_START: bist_scan_start(body);
      BIST_WINDOW: handshake_window(body);
      BIST_SWEEP: handshake_reset(body);
      default: fail($sformatf("unknown memory test action %0d", body[3:0]));
    endcase
  endtask

  // Wait for core edges
  task automatic core_ticks(input int count);
    repeat (count) @(core_sampled);
  endtask

  // Send a ring packet and optionally wait for it to come out
  task automatic ring_op(input ring_t packet, input bit wait_done, output logic [31:0] data);
    ring_seq++;
    packet.seq = ring_seq;

    // Hold commit triggers until this commit reaches the slice
    if (packet.valid && packet.write && (packet.hop == 4'd0 || packet.bcast) && packet.addr == ADDR_COMMIT) begin
      last_commit_ring_edge = 64'h3FFF_FFFF_FFFF_FFFF;
      last_commit_core_edge = 64'h3FFF_FFFF_FFFF_FFFF;
    end
    ring_queue.push_back(packet);
    data = '0;
    if (wait_done) begin
      while (!ring_results.exists(packet.seq)) begin
        @(ring_sampled);
      end
      data = ring_results[packet.seq];
      ring_results.delete(packet.seq);
    end
  endtask

  // Read STATUS
  task automatic read_status(output logic [31:0] value);
    ring_t packet;
    packet = '0;
    packet.valid = 1'b1;
    packet.addr = ADDR_STATUS;
    ring_op(packet, 1'b1, value);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_status(status);
    while ((status & mask) != (value & mask)) begin
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS %08h after %0d reads, expected %08h under mask %08h", what, status, tries, value, mask));
        return;
      end
      read_status(status);
    end
  endtask

  // Wait until every quad, result and L2 transfer is done
  task automatic drain(input bit poll_busy);
    int waited;
    waited = 0;
    while (quad_queue.size() > 0 || quad_valid || expected.size() > 0 || received.size() > 0 || !u_l2.idle()) begin
      core_ticks(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("drain: %0d quads queued, %0d results expected, %0d received; %s", quad_queue.size(),
                       expected.size(), received.size(), u_l2.state()));
        return;
      end
    end
    if (poll_busy) begin
      wait_status(STATUS_BUSY | STATUS_PENDING, 32'd0, 200, "drain busy");
    end
  endtask

  // Check the broadcast completion count moves on by delta from the snapshot and no further
  task automatic check_count(input int delta, input string what, input bit writes_done = 1'b0,
                             input bit results_held = 1'b0);
    logic [31:0] status;
    int moved;
    int tries;
    tries = 0;
    read_status(status);
    moved = int'(4'(status[7:4] - count_snapshot));
    while (moved < delta && tries < 200) begin
      tries++;
      read_status(status);
      moved = int'(4'(status[7:4] - count_snapshot));
    end

    // Check the count moved while results still waited at the port
    if (results_held && moved == delta && expected.size() == 0) begin
      fail($sformatf("%s: count moved only after every held result had left", what));
    end
    repeat (delta == 0 ? 8 : 3) begin
      if (moved != delta) begin
        break;
      end
      read_status(status);
      moved = int'(4'(status[7:4] - count_snapshot));
    end
    if (moved != delta) begin
      fail($sformatf("%s: broadcast count %0d, expected %0d + %0d", what, status[7:4], count_snapshot, delta));
    end

    // Check the flush reached L2
    if (writes_done && moved == delta && !u_l2.idle()) begin
      fail($sformatf("%s: count moved with L2 still busy: %s", what, u_l2.state()));
    end
  endtask

  // Send up to three broadcasts in consecutive cycles and follow their completion count
  task automatic do_bcast(input logic [255:0] body);
    logic [31:0] status;
    int delta;
    bit writes_done;
    delta = body[8:5];
    if (body[9]) begin
      read_status(status);
      count_snapshot = status[7:4];
    end

    // Wait for the trigger: quads accepted, write beats or read beats since the mark
    while (body[10] && accepted_total - mark_base < body[18:11]) begin
      core_ticks(1);
    end
    while (body[22] && u_l2.write_beats - mark_write_beats < body[31:24]) begin
      core_ticks(1);
    end
    while (body[23] && u_l2.read_beats - mark_read_beats < body[31:24]) begin
      core_ticks(1);
    end
    last_bcast_edge = 64'h3FFF_FFFF_FFFF_FFFF;
    bcast_queue.push_back(body[1:0]);
    writes_done = empties_l2(body[1:0]);
    if (body[2]) begin
      bcast_queue.push_back(body[4:3]);
      writes_done |= empties_l2(body[4:3]);
    end
    if (body[19]) begin
      bcast_queue.push_back(body[21:20]);
      writes_done |= empties_l2(body[21:20]);
    end
    if (body[9]) begin
      core_ticks(3);
      check_count(delta, $sformatf("broadcast op %0d", body[1:0]), writes_done);
    end
  endtask

  // Send a broadcast at a chosen edge and check the STATUS reads around it
  // A STATUS read shows the level that the synchronizer's first flop took two ring edges earlier. The task
  // puts a ring edge R in the middle of core cycle E + phase, and entry s of the body's codes is the read
  // that shows the level taken at ring edge R + s - 2.
  task automatic do_timed(input logic [255:0] body);
    logic [31:0] status;
    int delta;
    int gap;
    int phase;
    int seqs [16];
    int target;
    longint ahead;
    realtime core_step;
    realtime ring_step;
    realtime start;
    realtime sample;
    realtime fraction;
    string what;
    delta = body[12:9];
    gap = body[8:5];
    phase = body[17:14];
    what = body[2] ? $sformatf("op %0d at E and op %0d at E+%0d", body[1:0], body[4:3], gap)
                   : $sformatf("op %0d at E", body[1:0]);
    read_status(status);
    count_snapshot = status[7:4];
    last_bcast_edge = 64'h3FFF_FFFF_FFFF_FFFF;

    // Send at the next edge, and the second op gap edges later
    if (!body[13]) begin
      core_ticks(1);
      bcast_queue.push_back(body[1:0]);
      if (body[2]) begin
        core_ticks(gap);
        bcast_queue.push_back(body[4:3]);
      end
      $display("progress: cycle %0d %s", core_edges, what);
      core_ticks(3);
      check_count(delta, what, 1'b1);
      return;
    end

    // Measure both periods as simulated
    core_ticks(1);
    start = core_edge_time;
    core_ticks(1);
    core_step = core_edge_time - start;
    @(ring_sampled);
    start = ring_edge_time;
    @(ring_sampled);
    ring_step = ring_edge_time - start;

    // Queue sixteen reads, served at the ring edges after this one
    if (ring_queue.size() > 0) begin
      fail($sformatf("%s: ring packets still queued", what));
      return;
    end
    for (int read = 0; read < 16; read++) begin
      ring_t packet;
      packet = '0;
      packet.valid = 1'b1;
      packet.addr = ADDR_STATUS;
      ring_seq++;
      packet.seq = ring_seq;
      seqs[read] = ring_seq;
      ring_queue.push_back(packet);
    end

    // Stretch the low phase of the next ring cycle so that the second read edge falls mid-cycle
    // At 833 ps the ring period is close to twelve core periods, so the phase would hardly drift.
    sample = ring_edge_time + 2 * ring_step;
    fraction = (sample - core_edge_time) / core_step;
    fraction = fraction - $floor(fraction);
    ring_stretch = (fraction <= 0.5 ? 0.5 - fraction : 1.5 - fraction) * core_step;
    sample += ring_stretch;
    target = 1;
    ahead = longint'($floor((sample - core_edge_time) / core_step)) - phase;
    if (ahead < 2) begin
      fail($sformatf("%s: ring edge too close for edge E", what));
      return;
    end

    // Send op at edge E, which is ahead edges after the last one
    core_ticks(int'(ahead) - 1);
    bcast_queue.push_back(body[1:0]);
    core_ticks(1);
    $display("progress: cycle %0d %s, ring edge %0.3f ns after edge E+%0d", core_edges, what,
             sample - core_edge_time - phase * core_step, phase);
    if (body[2]) begin
      core_ticks(gap - 1);
      bcast_queue.push_back(body[4:3]);
    end

    // Check busy and count in each read that the body names
    while (!ring_results.exists(seqs[15])) begin
      @(ring_sampled);
    end
    for (int index = 0; index < 6; index++) begin
      logic [1:0] busy_code;
      logic [4:0] count_code;
      int moved;
      status = ring_results[seqs[target + index]];
      busy_code = body[18 + 2 * index +: 2];
      count_code = body[30 + 5 * index +: 5];
      moved = int'(4'(status[7:4] - count_snapshot));
      if (busy_code[1] && status[0] !== busy_code[0]) begin
        fail($sformatf("%s: read of ring edge R%s%0d, R in cycle E+%0d: STATUS %08h, busy %0d, expected %0d", what,
                       index < 2 ? "-" : "+", index < 2 ? 2 - index : index - 2, phase, status, status[0], busy_code[0]));
      end
      if (count_code[4] && moved != int'(count_code[3:0])) begin
        fail($sformatf("%s: read of ring edge R%s%0d, R in cycle E+%0d: STATUS %08h, count moved by %0d, expected %0d",
                       what, index < 2 ? "-" : "+", index < 2 ? 2 - index : index - 2, phase, status, moved,
                       count_code[3:0]));
      end
    end
    for (int read = 0; read < 16; read++) begin
      ring_results.delete(seqs[read]);
    end
    check_count(delta, what, 1'b1);
  endtask

  // Clean up what a core reset made void
  function automatic void core_reset_cleanup();
    compare_results();
    if (received.size() > 0) begin
      fail($sformatf("%0d results beyond the expected ones before the core reset", received.size()));
    end
    expected.delete();
    received.delete();
    accept_edges.delete();
    accept_index.delete();
    quad_queue.delete();
    quad_valid = 1'b0;
    quad_taken = 1'b0;
    head_loaded = 1'b0;
    head_seen = 1'b0;
    stall_armed = 1'b0;
    stall_active = 1'b0;
    boundary_armed = 1'b0;
    bcast_when_waiting = 1'b0;
    hold_state = HOLD_IDLE;
    u_l2.drop_expectations();
    ready_deadline = core_edges + 1000;
    post_reset_idle = 1'b1;
  endfunction

  // Wait until a pin change is clear of the edges of one clock
  task automatic clear_of_edges(input realtime last_edge, input real period);
    realtime next_edge;
    next_edge = last_edge + period;
    while (next_edge < $realtime) begin
      next_edge += period;
    end
    if (next_edge - $realtime < 0.15 || $realtime - (next_edge - period) < 0.05) begin
      #0.3;
    end
  endtask

  // Pick the op of a broadcast sent around a reset
  function automatic logic [1:0] reset_op(input logic [255:0] body, input logic [1:0] otherwise);
    if (body[136]) begin
      return BCAST_WRITEBACK;
    end
    return body[133] ? BCAST_DISCARD : otherwise;
  endfunction

  // Hold the core reset pin low for a number of edges, then offer quads at once
  task automatic hold_core_reset(input int length, input logic [255:0] body);
    int release_ps;
    release_ps = 50 + int'(body[128:119]) % (int'(core_period * 500.0) - 100);
    fork
      begin
        core_ticks(length);
      end
      begin
        if (body[47]) begin
          core_ticks(24);
          wait_status(STATUS_IN_RESET, STATUS_IN_RESET, 8, "core in reset during the reset");
        end
      end
      begin
        if (body[129]) begin
          core_ticks(6);
          bcast_queue.push_back(reset_op(body, BCAST_CLEAR));
        end
      end
    join
    #(release_ps * 1ps);
    core_rst_n = 1'b1;
    core_reset_cleanup();

    // Send a clear sampled at the first edge after release, which is ignored, or a broadcast at the third, which acts.
    if (body[130]) begin
      bcast_queue.push_back(reset_op(body, BCAST_CLEAR));
    end
    if (body[131]) begin
      fork
        begin
          core_ticks(2);
          bcast_queue.push_back(reset_op(body, body[132] ? BCAST_CLEAR : BCAST_FLUSH));
        end
      join_none
    end
    while (script[pc][263:256] == OP_QUAD) begin
      queue_quad(script[pc][255:0]);
      pc++;
    end
  endtask

  // Hold the ring reset pin low while packets keep passing
  task automatic hold_ring_reset(input int length, input logic [255:0] body);
    ring_t packet;
    logic [31:0] data;
    int release_ps;
    release_ps = 100 + int'(body[128:119]) * 10 % (int'(ring_period * 500.0) - 200);
    for (int edge_index = 0; edge_index < length; edge_index++) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.hop = 4'($urandom);
      packet.addr = 6'($urandom % 12);
      packet.data = $urandom;
      packet.write = (packet.hop != 4'd0) ? 1'($urandom) : 1'b0;
      ring_op(packet, 1'b0, data);

      // Write the probe register ahead of any queued packet, well inside the reset, where it must be ignored
      if (edge_index == 4 && body[48]) begin
        ring_seq++;
        packet.hop = 4'd0;
        packet.write = 1'b1;
        packet.addr = body[54:49];
        packet.data = body[86:55];
        packet.seq = ring_seq;
        ring_queue.push_front(packet);
      end

      // Request a test at the second edge, which the ring still acts on. The core is already in reset.
      if (edge_index == 1 && body[137]) begin
        ring_seq++;
        packet = request_packet();
        packet.bist_request = 1'b0;
        packet.seq = ring_seq;
        ring_queue.push_front(packet);
      end

      // Send a discard or write-back once the ring's own reset has taken effect. The core acts on it.
      if (edge_index == 5 && body[134]) begin
        bcast_queue.push_back(reset_op(body, BCAST_DISCARD));
      end
      @(ring_sampled);
    end
    #(release_ps * 1ps);
    ring_rst_n = 1'b1;

    // Send a discard or write-back in the first core cycle after the ring reset ends
    if (body[135]) begin
      bcast_queue.push_back(reset_op(body, BCAST_DISCARD));
    end

    // Read BIST_RESULT at the fourth edge after release, which reads 0 before the synchronizers follow the core
    if (body[138]) begin
      ring_seq++;
      packet = '0;
      packet.valid = 1'b1;
      packet.addr = ADDR_BIST_RESULT;
      packet.data = $urandom;
      packet.expect_mask = '1;
      packet.seq = ring_seq;
      ring_queue.push_front(packet);
    end

    // Read STATUS at the third edge after release, ahead of any queued packet. It is served and reads 0.
    ring_seq++;
    packet = '0;
    packet.valid = 1'b1;
    packet.addr = ADDR_STATUS;
    packet.data = $urandom;
    packet.expect_mask = '1;
    packet.seq = ring_seq;
    ring_queue.push_front(packet);

    // Read STATUS at the second edge, where it passes without being served
    ring_seq++;
    packet.expect_mask = '0;
    packet.seq = ring_seq;
    ring_queue.push_front(packet);

    // Offer a read in the first cycle after release. It passes without being served.
    ring_seq++;
    packet.addr = body[54:49];
    packet.expect_data = body[118:87];
    packet.expect_mask = body[48] ? '1 : '0;
    packet.seq = ring_seq;
    ring_queue.push_front(packet);
    repeat (5) @(ring_sampled);
  endtask

  // Apply a reset at its trigger point
  task automatic do_reset(input logic [255:0] body);
    logic [1:0] which;
    int count;
    int phase_ps;
    which = body[1:0];
    count = body[36:21];

    // Wait for the trigger
    case (body[20:18])
      TRIGGER_QUADS: while (accepted_total - mark_base < count) core_ticks(1);
      TRIGGER_WRITE_BEATS: while (u_l2.write_beats - mark_write_beats < count) core_ticks(1);
      TRIGGER_READ_BEATS: while (u_l2.read_beats - mark_read_beats < count) core_ticks(1);
      TRIGGER_COMMIT_CORE: while (core_edges < last_commit_core_edge + count) core_ticks(1);
      TRIGGER_BCAST_CORE: while (core_edges < last_bcast_edge + count) core_ticks(1);
      TRIGGER_COMMIT_RING: while (ring_edges < last_commit_ring_edge + count) @(ring_sampled);
      TRIGGER_BIST_SLOT: wait_slot(count);
      TRIGGER_NOW: core_ticks(count);
      default: fail($sformatf("unknown reset trigger %0d", body[20:18]));
    endcase

    // Move the pin change to the chosen phase, clear of both clocks' edges
    if (body[20:18] == TRIGGER_COMMIT_RING) begin
      phase_ps = 100 + int'(body[46:37]) * 10 % (int'(ring_period * 1000.0) - 200);
    end else begin
      phase_ps = 50 + int'(body[46:37]) % (int'(core_period * 1000.0) - 100);
    end
    #(phase_ps * 1ps);
    repeat (3) begin
      if (which[0]) begin
        clear_of_edges(core_edge_time, core_period);
      end
      if (which[1]) begin
        clear_of_edges(ring_edge_time, ring_period);
      end
    end

    // Assert, hold and release
    if (which[0]) begin
      core_rst_n = 1'b0;
    end
    if (which[1]) begin
      ring_rst_n = 1'b0;
    end
    $display("progress: cycle %0d %0s reset asserted", core_edges,
             which == RESET_BOTH ? "core and ring" : which == RESET_RING ? "ring" : "core");
    fork
      begin
        if (which[0]) begin
          hold_core_reset(body[9:2], body);
        end
      end
      begin
        if (which[1]) begin
          hold_ring_reset(body[17:10], body);
        end
      end
    join
    checks_on = 1'b1;
    last_progress = core_edges;
  endtask

  // Wait for a commit or broadcast boundary and note which quad it fell after
  task automatic do_boundary(input logic [255:0] body);
    int quads_before;
    int window;
    logic [2:0] event_code;
    ring_t packet;
    logic [31:0] data;
    int waited;
    quads_before = body[7:0];
    event_code = {body[19], body[9:8]};
    window = body[17:10];
    waited = 0;
    while (accepted_total - mark_base < quads_before) begin
      core_ticks(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("boundary: only %0d of %0d quads accepted", accepted_total - mark_base, quads_before));
        return;
      end
    end
    boundary_seen = 1'b0;
    boundary_k = -1;
    boundary_min = quads_before;
    if (event_code == EVENT_COMMIT) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.write = 1'b1;
      packet.addr = ADDR_COMMIT;
      ring_op(packet, 1'b0, data);
      boundary_armed = 1'b1;
    end else if (event_code == EVENT_BIST) begin
      bist_quiet_queue.push_back(body[20]);
      bist_l2_first_queue.push_back(1'b0);
      bist_held_queue.push_back(1'b0);
      bist_requested++;
      ring_op(request_packet(), 1'b0, data);
      boundary_armed = 1'b1;
    end else if (body[18]) begin
      bcast_waiting_op = event_op(event_code);
      bcast_when_waiting = 1'b1;
    end else begin
      bcast_queue.push_back(event_op(event_code));
      boundary_armed = 1'b1;
    end
    waited = 0;
    while (!boundary_seen) begin
      core_ticks(1);
      waited++;
      if (waited > 20000) begin
        if (bcast_when_waiting) begin
          fail("boundary: no quad waited with quad_ready low");
        end else begin
          fail("boundary: quad_ready never fell after the event");
        end
        boundary_armed = 1'b0;
        bcast_when_waiting = 1'b0;
        return;
      end
    end
    $display("progress: cycle %0d %0s acted after %0d quads of the block", core_edges, event_name(event_code),
             boundary_k);
    if (boundary_k < boundary_min) begin
      fail($sformatf("boundary after %0d quads, but %0d were accepted before the event was sampled", boundary_k,
                     boundary_min));
    end
    if (boundary_k < quads_before || boundary_k > quads_before + window) begin
      fail($sformatf("boundary after %0d quads, outside %0d to %0d", boundary_k, quads_before, quads_before + window));
    end
  endtask

  // Print a note stored as text
  function automatic string note_text(input logic [255:0] body);
    string text;
    text = "";
    for (int index = 31; index >= 0; index--) begin
      if (body[8 * index +: 8] != 8'd0) begin
        text = {text, string'(body[8 * index +: 8])};
      end
    end
    return text;
  endfunction

  // Queue a quad to send, its expected result, or both
  function automatic void queue_quad(input logic [255:0] body);
    quad_t item;
    result_t want;
    item.payload = body[101:0];
    item.coverage = body[117:102];
    item.face = body[118];
    item.late = body[119];
    item.y = body[132:120];
    item.x = body[145:133];
    item.gap = body[188:181];
    if (body[179]) begin
      quad_queue.push_back(item);
    end
    if (body[180]) begin
      want.x = item.x;
      want.y = item.y;
      want.mask = body[161:146];
      want.alternative = body[177:162];
      want.has_alternative = body[178];
      want.part = sections.size() - 1;
      expected.push_back(want);
      compare_results();
    end
  endfunction

  // Run one script word
  task automatic step(input logic [WORD_BITS-1:0] word);
    logic [7:0] opcode;
    logic [255:0] body;
    opcode = word[263:256];
    body = word[255:0];
    case (opcode)
      OP_QUAD: queue_quad(body);
      OP_SYNC: drain(body[0]);
      OP_RING: begin
        ring_t packet;
        logic [31:0] data;
        packet = '0;
        packet.addr = body[5:0];
        packet.data = body[37:6];
        packet.hop = body[41:38];
        packet.write = body[42];
        packet.bcast = body[43];
        packet.valid = body[44];
        packet.expect_data = body[76:45];
        packet.expect_mask = body[108:77];
        while (body[111] && accepted_total - mark_base < body[119:112]) begin
          core_ticks(1);
        end
        ring_op(packet, !body[110], data);
      end
      OP_WAIT_STATUS: wait_status(body[7:0], body[15:8], body[31:16], "status wait");
      OP_BCAST: do_bcast(body);
      OP_TIMED: do_timed(body);
      OP_BIST: do_bist(body);
      OP_POLICY: begin
        res_ready_chance = body[8:0];
        rreq_ready_chance = body[17:9];
        wreq_ready_chance = body[26:18];
        wdata_ready_chance = body[35:27];
        rdata_valid_chance = body[44:36];
        latency_min = body[52:45];
        latency_max = body[60:53];
        quad_valid_chance = body[69:61];
      end
      OP_STALL: begin
        stall_offset = body[7:0];
        stall_length = body[15:8];
        stall_armed = 1'b1;
      end
      OP_MARK: begin
        mark_base = accepted_total;
        mark_read_beats = u_l2.read_beats;
        mark_write_beats = u_l2.write_beats;
      end
      OP_BOUNDARY: do_boundary(body);
      OP_ALT: begin
        if (int'(body[7:0]) != boundary_k) begin
          pc += body[23:8];
        end
      end
      OP_RESET: do_reset(body);
      OP_L2_SET: u_l2.preset(body[21:0], body[53:22]);
      OP_L2_READ: u_l2.expect_read(body[21:0]);
      OP_L2_WRITE: begin
        logic [255:0] beats [32];
        for (int beat = 0; beat < 32; beat++) begin
          if (script[pc][263:256] != OP_BEAT) begin
            fail($sformatf("script word %0d is not a beat", pc));
          end
          beats[beat] = script[pc][255:0];
          pc++;
        end
        u_l2.expect_write(body[21:0], beats);
      end
      OP_NOTE: begin
        section = note_text(body);
        sections.push_back(section);
        $display("progress: cycle %0d %s", core_edges, section);
      end
      OP_WAIT: core_ticks(body[15:0]);
      OP_WAIT_BEATS: begin
        int waited;
        waited = 0;
        while (u_l2.write_beats - mark_write_beats < body[15:0] && waited < 20000) begin
          core_ticks(1);
          waited++;
        end
        if (waited >= 20000) begin
          fail($sformatf("only %0d of %0d write beats accepted", u_l2.write_beats - mark_write_beats, body[15:0]));
        end
        $display("progress: cycle %0d %0d write beats accepted", core_edges, u_l2.write_beats - mark_write_beats);
      end
      OP_MEASURE: begin
        measuring = 1'b1;
        measure_first = body[15:0];
        measure_last = body[31:16];
      end
      OP_COUNT: begin
        logic [31:0] status;
        if (!body[0]) begin
          read_status(status);
          count_snapshot = status[7:4];
        end else begin
          check_count(body[7:4], "count check", body[1], body[2]);
        end
      end
      OP_NO_WRITES: begin
        writes_forbidden = body[0];
        $display("progress: cycle %0d L2 writes %0s", core_edges, body[0] ? "forbidden" : "allowed");
      end
      OP_HOLD_QUADS: begin
        hold_beats = body[15:0];
        hold_state = HOLD_SEND;
      end
      default: fail($sformatf("script word %0d has unknown opcode %02h", pc - 1, opcode));
    endcase
  endtask

  // Finish the run with its figures and verdict
  task automatic finish_run();
    int handshake_errors;
    drain(1'b0);
    core_ticks(32);
    compare_results();
    if (received.size() > 0) begin
      fail($sformatf("%0d results beyond the expected ones", received.size()));
    end
    if (!u_l2.idle()) begin
      fail($sformatf("L2 not idle at the end: %s", u_l2.state()));
    end
    handshake_errors = u_quad_check.errors + u_result_check.errors + u_rreq_check.errors + u_rdata_check.errors
                       + u_wreq_check.errors + u_wdata_check.errors;
    $display("progress: %0d quads accepted, %0d results checked (%0d on the alternative state), %0d L2 events checked, %0d ring packets checked, %0d quads withdrawn, %0d discards and %0d write-backs passed south",
             accepted_total, results_checked, alternatives_taken, u_l2.events_checked, ring_ops_checked, withdrawn_count,
             discards_passed, writebacks_passed);
    if (measuring) begin
      if (measure_start < 0 || measure_end <= measure_start) begin
        fail("the measured window was not reached");
      end else begin
        $display("FIGURE hit_quads_per_cycle %0.3f", real'(measure_last - measure_first) / real'(measure_end - measure_start));
        $display("FIGURE hit_latency_cycles %0d", latency_max_seen);
      end
    end
    if (fault_given && sram_model_pkg::faulty_bank != fault_bank) begin
      fail($sformatf("the SRAM model did not install the fault in bank %0d", fault_bank));
    end
    if (bist_started + bist_requested > 0 || result_reads > 0) begin
      $display("progress: %0d memory tests started, %0d ended at done, %0d ended by a core reset, %0d BIST_RESULT reads, %0d of them done",
               bist_started, bist_finished, bist_cut_count, result_reads, result_done_reads);
    end
    if (zrop_tb_probe_pkg::copy_bound > 0) begin
      $display("progress: result copy checked at %0d ring edges, %0d loads, %0d while the request was 1",
               zrop_tb_probe_pkg::copy_edges, zrop_tb_probe_pkg::copy_loads, zrop_tb_probe_pkg::copy_faults);
    end else begin
      $display("progress: result copy not checked, because no probe is bound in this build");
    end
    $display("FIGURE cycles %0d", core_edges);
    if (errors + u_l2.errors + handshake_errors + zrop_tb_probe_pkg::copy_faults > 0) begin
      $display("BENCH FAIL %0d failures in %s", errors + u_l2.errors + handshake_errors + zrop_tb_probe_pkg::copy_faults,
               test_name);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Load the script and run it
  initial begin
    string path;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("progress: core_clk period %0.3f ns", core_period);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("ring_phase=%d", ring_phase)) begin
      $display("progress: each planned request written %0d/16 of a core cycle after a core edge", ring_phase);
    end
    void'($urandom(seed));
    read_expectation();
    path = {`ZROP_CASES_DIR, test_name, ".hex"};
    sections.push_back(section);
    for (int index = 0; index < SCRIPT_WORDS; index++) begin
      script[index] = '0;
    end
    $readmemh(path, script);
    $display("progress: run %s, seed %0d, script %s", test_name, seed, path);
    while (1) begin
      logic [WORD_BITS-1:0] word;
      word = script[pc];
      pc++;
      if (word[263:256] == OP_END || pc >= SCRIPT_WORDS) begin
        break;
      end
      step(word);
    end
    finish_run();
  end

endmodule
