// Depth-stencil slice testbench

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
  realtime ring_edge_time = 0.0;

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

  initial begin
    #(ring_period / 4.0 + 0.1 * (seed % 17));
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Sample the core ports at each rising edge
  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
    core_pins <= {core_pins[3:0], core_rst_n};

    // Check the broadcast pass-through flops
    if (bcast_prev_known && (bcast_out_valid !== bcast_prev_valid || bcast_out_op !== bcast_prev_op)) begin
      fail($sformatf("bcast_out %b/%0d, expected %b/%0d from the previous edge", bcast_out_valid, bcast_out_op,
                     bcast_prev_valid, bcast_prev_op));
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

      // Check no valid output rises before a quad is accepted after a core reset
      if (post_reset_idle && (res_valid !== 1'b0 || l2_rreq_valid !== 1'b0 || l2_wreq_valid !== 1'b0
                              || l2_wdata_valid !== 1'b0)) begin
        fail($sformatf("valid output before any quad after the core reset: res %b rreq %b wreq %b wdata %b",
                       res_valid, l2_rreq_valid, l2_wreq_valid, l2_wdata_valid));
        post_reset_idle = 1'b0;
      end

      // Check the quad port opens after a core reset. No count is promised, so the bound only catches a hang.
      if (ready_deadline > 0) begin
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
    end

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
  task automatic check_count(input int delta, input string what, input bit writes_done = 1'b0);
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

  // Send a broadcast and follow its completion count
  task automatic do_bcast(input logic [255:0] body);
    logic [31:0] status;
    int delta;
    delta = body[8:5];
    if (body[9]) begin
      read_status(status);
      count_snapshot = status[7:4];
    end
    while (body[10] && accepted_total - mark_base < body[18:11]) begin
      core_ticks(1);
    end
    last_bcast_edge = 64'h3FFF_FFFF_FFFF_FFFF;
    bcast_queue.push_back(body[1:0]);
    if (body[2]) begin
      bcast_queue.push_back(body[4:3]);
    end
    if (body[9]) begin
      core_ticks(3);
      check_count(delta, $sformatf("broadcast op %0d", body[1:0]),
                  body[1:0] == EVENT_FLUSH || (body[2] && body[4:3] == EVENT_FLUSH));
    end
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
          bcast_queue.push_back(EVENT_CLEAR);
        end
      end
    join
    #(release_ps * 1ps);
    core_rst_n = 1'b1;
    core_reset_cleanup();

    // Send a clear sampled at the first edge after release, which is ignored, or a broadcast at the third, which acts.
    if (body[130]) begin
      bcast_queue.push_back(EVENT_CLEAR);
    end
    if (body[131]) begin
      fork
        begin
          core_ticks(2);
          bcast_queue.push_back(body[132] ? EVENT_CLEAR : EVENT_FLUSH);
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
      @(ring_sampled);
    end
    #(release_ps * 1ps);
    ring_rst_n = 1'b1;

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
    ring_t packet;
    logic [31:0] data;
    int waited;
    quads_before = body[7:0];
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
    if (body[9:8] == EVENT_COMMIT) begin
      packet = '0;
      packet.valid = 1'b1;
      packet.write = 1'b1;
      packet.addr = ADDR_COMMIT;
      ring_op(packet, 1'b0, data);
      boundary_armed = 1'b1;
    end else if (body[18]) begin
      bcast_waiting_op = body[9:8];
      bcast_when_waiting = 1'b1;
    end else begin
      bcast_queue.push_back(body[9:8]);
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
    $display("progress: cycle %0d %0s acted after %0d quads of the block", core_edges,
             body[9:8] == EVENT_COMMIT ? "commit" : body[9:8] == EVENT_CLEAR ? "clear" : "flush", boundary_k);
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
          check_count(body[7:4], "count check", body[1]);
        end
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
    $display("progress: %0d quads accepted, %0d results checked (%0d on the alternative state), %0d L2 events checked, %0d ring packets checked, %0d quads withdrawn",
             accepted_total, results_checked, alternatives_taken, u_l2.events_checked, ring_ops_checked, withdrawn_count);
    if (measuring) begin
      if (measure_start < 0 || measure_end <= measure_start) begin
        fail("the measured window was not reached");
      end else begin
        $display("FIGURE hit_quads_per_cycle %0.3f", real'(measure_last - measure_first) / real'(measure_end - measure_start));
        $display("FIGURE hit_latency_cycles %0d", latency_max_seen);
      end
    end
    $display("FIGURE cycles %0d", core_edges);
    if (errors + u_l2.errors + handshake_errors > 0) begin
      $display("BENCH FAIL %0d failures in %s", errors + u_l2.errors + handshake_errors, test_name);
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
    void'($urandom(seed));
    path = {"tests/cases/", test_name, ".hex"};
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
