// Scan load followed by the resets

module scan_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MAX_LENGTH = 4096;
  localparam int BANKS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;
  localparam int MAX_READS = 1024;

  // Memory test edges counted from the boundary edge B
  localparam int TEST_FIRST_SLOT = 2;
  localparam int TEST_LAST_SLOT = 3073;
  localparam int TEST_DONE = 3077;
  localparam int TEST_READY = 3078;
  localparam int TEST_PULSES = 1408;

  // Ring cycles from done to the first read of the copied result: three to cross, one to copy, one to read
  localparam int CROSSING_RING_CYCLES = 6;

  // Ring registers
  localparam logic [5:0] STATUS = 6'h00;
  localparam logic [5:0] BIST_RESULT = 6'h0D;
  localparam logic [31:0] RESULT_DONE = 32'h0000_0001;

  // A served read replaces the data field, so a read that comes back with this word was not served.
  localparam logic [31:0] UNSERVED = 32'hDEAD_BEEF;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire quad_ready;
  wire res_valid;
  wire l2_rreq_valid;
  wire l2_wreq_valid;
  wire l2_wdata_valid;
  logic ring_in_valid = 1'b0;
  logic [5:0] ring_in_addr = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_bcast;
  wire [3:0] ring_out_hop;
  wire [5:0] ring_out_addr;
  wire [31:0] ring_out_data;

  zrop dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .quad_valid(1'b0),
    .quad_ready(quad_ready),
    .quad_x('0),
    .quad_y('0),
    .quad_late(1'b0),
    .quad_face(1'b0),
    .quad_cover('0),
    .quad_payload('0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_mask(),
    .res_x(),
    .res_y(),
    .l2_rreq_valid(l2_rreq_valid),
    .l2_rreq_ready(1'b1),
    .l2_rreq_addr(),
    .l2_rdata_valid(1'b0),
    .l2_rdata_ready(),
    .l2_rdata('0),
    .l2_rdata_last(1'b0),
    .l2_wreq_valid(l2_wreq_valid),
    .l2_wreq_ready(1'b1),
    .l2_wreq_addr(),
    .l2_wdata_valid(l2_wdata_valid),
    .l2_wdata_ready(1'b1),
    .l2_wdata(),
    .l2_wdata_last(),
    .bcast_in_valid(1'b0),
    .bcast_in_op('0),
    .bcast_out_valid(),
    .bcast_out_op(),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(1'b0),
    .ring_in_bcast(1'b0),
    .ring_in_hop(4'd0),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(UNSERVED),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_bcast(ring_out_bcast),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  // Reach the flops and bank clock pins by their netlist names
  scan_reset_map map ();

  string pattern;
  string resets;
  bit both_resets;
  int seed;
  int core_period_ps;
  real core_period;
  int length [CHAINS];
  int offset [CHAINS];
  int flops;
  bit want [CHAINS][MAX_LENGTH];
  int failures = 0;

  // Note a miss
  function automatic void fail(input string text);
    failures++;
    $display("scan_reset: FAIL %s", text);
  endfunction

  // Note a miss that can repeat at every edge, the first few in full
  localparam int READ_MISS = 0;
  localparam int OUTPUT_MISS = 1;
  int repeats [2];

  function automatic void fail_again(input int kind, input string text);
    repeats[kind]++;
    if (repeats[kind] <= REPORT_LIMIT) begin
      fail(text);
    end
  endfunction

  // Read the run's settings
  task automatic read_settings();
    if (!$value$plusargs("pattern=%s", pattern) || !(pattern inside {"ones", "zeros", "random", "request"})) begin
      $fatal(1, "scan_reset: +pattern must be ones, zeros, random or request");
    end
    if (!$value$plusargs("resets=%s", resets) || !(resets inside {"together", "minimum", "core"})) begin
      $fatal(1, "scan_reset: +resets must be together, minimum or core");
    end
    both_resets = (resets != "core");
    if (!$value$plusargs("period_ps=%d", core_period_ps) || core_period_ps < 100) begin
      $fatal(1, "scan_reset: no +period_ps given");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_period = core_period_ps / 1000.0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_reset: no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_reset: chain %0d length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
      end
      offset[chain] = flops;
      flops += length[chain];
    end
    if (flops != $bits(map.flop_qn)) begin
      $fatal(1, "scan_reset: the chains hold %0d flops and the name map %0d", flops, $bits(map.flop_qn));
    end
  endtask

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Choose the value that each flop must hold after the load
  task automatic choose_pattern();
    logic [31:0] state;
    int ack_chain;
    state = 32'(seed) ^ 32'h9E37_79B9;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        state = next_random(state);
        case (pattern)
          "zeros": want[chain][position] = 1'b0;
          "random": want[chain][position] = state[16];
          default: want[chain][position] = 1'b1;
        endcase
      end
    end

    // Leave the request pending: the synchronized acknowledge at 1 would clear it at the first ring edge
    if (pattern == "request") begin
      for (int register = 0; register < map.ACK_SYNC; register++) begin
        ack_chain = chain_of(map.ack_sync_flop(register));
        want[ack_chain][map.ack_sync_flop(register) - offset[ack_chain]] = 1'b0;
      end
    end
  endtask

  // Bit for scan_in at one shift edge
  // Each hop goes from QN to SI, so the flop at position p holds the bit shifted p edges earlier, inverted p times.
  function automatic logic shift_bit(input int chain, input int edges, input int cycle);
    int position;
    position = edges - 1 - cycle;
    if (position >= length[chain]) begin
      return 1'b0;
    end
    return want[chain][position] ^ position[0];
  endfunction

  // Shift the core chains on core_clk and the ring chain on ring_clk, each for its longest chain
  task automatic load_chains();
    int core_edges;
    core_edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != RING_CHAIN && length[chain] > core_edges) begin
        core_edges = length[chain];
      end
    end
    $display("scan_reset: loading pattern %s (seed %0d): %0d core_clk and %0d ring_clk shift edges at %.0f ns",
             pattern, seed, core_edges, length[RING_CHAIN], SHIFT_PERIOD);
    fork
      begin
        for (int cycle = 0; cycle < core_edges; cycle++) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain != RING_CHAIN) begin
              scan_in[chain] = shift_bit(chain, core_edges, cycle);
            end
          end
          #(SHIFT_PERIOD / 2) core_clk = 1'b1;
          #(SHIFT_PERIOD / 2) core_clk = 1'b0;
        end
      end
      begin
        #(SHIFT_PERIOD / 3);
        for (int cycle = 0; cycle < length[RING_CHAIN]; cycle++) begin
          scan_in[RING_CHAIN] = shift_bit(RING_CHAIN, length[RING_CHAIN], cycle);
          #(SHIFT_PERIOD / 2) ring_clk = 1'b1;
          #(SHIFT_PERIOD / 2) ring_clk = 1'b0;
        end
      end
    join
  endtask

  // Find the chain of a flop index
  function automatic int chain_of(input int index);
    for (int chain = CHAINS - 1; chain >= 0; chain--) begin
      if (index >= offset[chain]) begin
        return chain;
      end
    end
    return 0;
  endfunction

  // Compare every flop with the pattern, and show the ring side registers of the memory test
  task automatic check_load();
    int wrong;
    int chain;
    int position;
    logic held;
    wrong = 0;
    for (int index = 0; index < flops; index++) begin
      chain = chain_of(index);
      position = index - offset[chain];
      held = !map.flop_qn[index];
      if (held !== want[chain][position]) begin
        wrong++;
        if (wrong <= REPORT_LIMIT) begin
          fail($sformatf("flop %0d (chain %0d position %0d) holds %b after the load, expected %b", index, chain,
                         position, held, want[chain][position]));
        end
      end
    end
    $display("scan_reset: load checked on %0d flops, %0d differ from the pattern", flops, wrong);
    for (int register = 0; register < map.RING_SIDE; register++) begin
      chain = chain_of(map.ring_side_flop(register));
      position = map.ring_side_flop(register) - offset[chain];
      held = !map.flop_qn[map.ring_side_flop(register)];
      $display("scan_reset: %s holds %b after the load (chain %0d position %0d)", map.ring_side_name(register), held,
               chain, position);
      if (held !== want[chain][position]) begin
        fail($sformatf("%s holds %b after the load, expected %b", map.ring_side_name(register), held,
                       want[chain][position]));
      end
    end
  endtask

  // Run the functional clocks, asynchronous to each other
  // The core clock's high and low phases are whole picoseconds, so its period is exact.
  bit functional = 1'b0;
  realtime functional_start;

  initial begin
    wait (functional);
    forever begin
      #((core_period_ps - core_period_ps / 2) / 1000.0) core_clk = 1'b1;
      #((core_period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    wait (functional);
    #(RING_PERIOD / 3);
    forever begin
      #(RING_PERIOD / 2) ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
    end
  end

  // Resets and the edges that the checks count from
  realtime ring_release = -1.0;
  realtime core_fall = -1.0;
  realtime core_release = -1.0;
  realtime first_edge = -1.0;
  realtime core_effect = -1.0;
  int edges_after_fall = 0;
  int edge_number = 0;
  bit finished = 1'b0;

  // Hold ring_rst_n for its minimum length from the start of functional clocks
  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = $realtime;
    $display("scan_reset: ring_rst_n released at %.3f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  endtask

  // Hold core_rst_n for at least its minimum length, and release it no earlier than the ring reset
  // Asserted at once, it falls with ring_rst_n; otherwise it falls late enough to last exactly its minimum.
  task automatic core_reset(input bit at_once, input realtime release_after);
    if (!at_once) begin
      @(negedge core_clk);
      while ($realtime + CORE_RESET_CYCLES * core_period < release_after) begin
        @(negedge core_clk);
      end
    end
    core_rst_n = 1'b0;
    core_fall = $realtime;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    while (!ring_rst_n) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    core_release = $realtime;
    $display("scan_reset: core_rst_n released at %.3f ns after %.1f core_clk cycles", $realtime,
             (core_release - core_fall) / core_period);
  endtask

  // Count core edges from the fall and from the release of core_rst_n
  always @(posedge core_clk) begin
    if (core_fall >= 0.0) begin
      edges_after_fall++;
      if (edges_after_fall == 3) begin
        core_effect = $realtime;
      end
    end
    if (core_release >= 0.0) begin
      edge_number++;
      if (edge_number == 1) begin
        first_edge = $realtime;
      end
    end
  end

  // Number of the core edge at a time, counted from the first edge after the release
  function automatic int edge_at(input realtime when);
    return int'((when - first_edge) / core_period) + 1;
  endfunction

  // Bank clock pulses after the release
  int pulses [2][BANKS];
  int first_pulse [2][BANKS];
  int last_pulse [2][BANKS];
  int reset_pulses = 0;
  int reset_pulses_late = 0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_count
    always @(posedge map.bank_rclk[bank]) begin
      count_pulse(0, bank);
    end
    always @(posedge map.bank_wclk[bank]) begin
      count_pulse(1, bank);
    end
  end

  function automatic void count_pulse(input int kind, input int bank);
    int edge_index;
    if (!functional) begin
      return;
    end
    if (first_edge < 0.0) begin
      if (core_fall >= 0.0) begin
        reset_pulses++;
      end
      if (core_effect >= 0.0 && $realtime > core_effect + core_period / 2) begin
        reset_pulses_late++;
      end
      return;
    end
    edge_index = edge_at($realtime);
    if (pulses[kind][bank] == 0) begin
      first_pulse[kind][bank] = edge_index;
    end
    last_pulse[kind][bank] = edge_index;
    pulses[kind][bank]++;
  endfunction

  // Outputs on core_clk, sampled between edges
  int ready_rise = 0;
  int ready_low_after = 0;
  int ready_changes = 0;
  logic ready_last = 1'bx;
  bit ready_high [WATCH_CYCLES + 2];

  always @(negedge core_clk) begin
    if (functional && core_fall >= 0.0 && edges_after_fall >= 3 && !finished) begin
      if (res_valid !== 1'b0 || l2_rreq_valid !== 1'b0 || l2_wreq_valid !== 1'b0 || l2_wdata_valid !== 1'b0) begin
        fail_again(OUTPUT_MISS, $sformatf("valid output after core edge %0d from the core reset's fall: %s %b %b %b %b",
                                          edges_after_fall, "res, l2_rreq, l2_wreq, l2_wdata", res_valid, l2_rreq_valid,
                                          l2_wreq_valid, l2_wdata_valid));
      end
      if (edge_number <= 2 && quad_ready !== 1'b0) begin
        fail_again(OUTPUT_MISS, $sformatf("quad_ready %b in the core reset or at core edge %0d after release", quad_ready,
                       edge_number));
      end
    end
    if (edge_number >= 1 && edge_number <= WATCH_CYCLES + 1) begin
      ready_high[edge_number] = (quad_ready === 1'b1);
      if (quad_ready !== ready_last) begin
        ready_changes++;
        if (ready_changes <= REPORT_LIMIT) begin
          $display("scan_reset: quad_ready %b after core edge %0d", quad_ready, edge_number);
        end
      end
      ready_last = quad_ready;
    end
  end

  // Read BIST_RESULT and STATUS in turn at every ring edge, each packet a read served here
  int reads = 0;
  int status_reads = 0;
  int result_reads = 0;
  logic [31:0] last_value [2];
  logic [31:0] final_status = 'x;
  logic [31:0] final_result = 'x;
  bit reading = 1'b0;
  int ring_edges_after_release = 0;

  always @(posedge ring_clk) begin
    if (functional && (ring_release >= 0.0 || !both_resets)) begin
      ring_edges_after_release++;
    end
  end

  always @(negedge ring_clk) begin
    int which;
    if (reading && ring_in_valid) begin
      which = (ring_in_addr == BIST_RESULT);
      reads++;
      if (ring_out_valid !== 1'b1 || ring_out_write !== 1'b0 || ring_out_bcast !== 1'b0 || ring_out_hop !== 4'hF
          || ring_out_addr !== ring_in_addr) begin
        fail_again(READ_MISS, $sformatf("ring read of 0x%02h came back as valid %b write %b bcast %b hop %h addr 0x%02h",
                                        ring_in_addr, ring_out_valid, ring_out_write, ring_out_bcast, ring_out_hop,
                                        ring_out_addr));
      end else if (ring_out_data === UNSERVED || $isunknown(ring_out_data)) begin
        fail_again(READ_MISS, $sformatf("ring read of 0x%02h at %.3f ns was not served: data %h", ring_in_addr,
                                        $realtime, ring_out_data));
      end else begin
        if (ring_out_data !== last_value[which]) begin
          $display("scan_reset: %s reads 0x%08h from %.3f ns (core edge %0d)", which ? "BIST_RESULT" : "STATUS",
                   ring_out_data, $realtime, edge_number);
        end
        last_value[which] = ring_out_data;
        if (which) begin
          result_reads++;
          final_result = ring_out_data;
          check_result(ring_out_data);
        end else begin
          status_reads++;
          final_status = ring_out_data;
          check_status(ring_out_data);
        end
      end
    end
    if (!reading && ring_edges_after_release >= 2 && !finished) begin
      reading = 1'b1;
      $display("scan_reset: ring reads start at %.3f ns, sampled at ring edge %0d after %s", $realtime,
               ring_edges_after_release + 1, both_resets ? "the ring reset's release" : "the clocks start");
    end
    if (reading && !finished) begin
      ring_in_valid = 1'b1;
      if (ring_in_addr == BIST_RESULT && (both_resets || edge_number >= WATCH_CYCLES)) begin
        ring_in_addr = STATUS;
      end else begin
        ring_in_addr = BIST_RESULT;
      end
    end else begin
      ring_in_valid = 1'b0;
    end
  end

  // BIST_RESULT after both resets reads 0 throughout; after the core reset alone it is judged at the end
  realtime result_time [MAX_READS];
  logic [31:0] result_value [MAX_READS];

  function automatic void check_result(input logic [31:0] value);
    if (result_reads <= MAX_READS) begin
      result_time[result_reads - 1] = $realtime - RING_PERIOD / 2;
      result_value[result_reads - 1] = value;
    end
    if (both_resets && value !== 32'h0) begin
      fail_again(READ_MISS, $sformatf("BIST_RESULT reads 0x%08h at %.3f ns after both resets, expected 0", value,
                                      $realtime));
    end
  endfunction

  // STATUS after both resets reads 0, except bit 3 until the core's release has crossed
  function automatic void check_status(input logic [31:0] value);
    realtime settled;
    if (!both_resets) begin
      return;
    end
    settled = core_release + 4 * core_period + 3 * RING_PERIOD;
    if ((value & ~32'h8) !== 32'h0 || (value[3] !== 1'b0 && core_release >= 0.0 && $realtime > settled)) begin
      fail_again(READ_MISS, $sformatf("STATUS reads 0x%08h at %.3f ns after both resets, expected idle", value,
                                      $realtime));
    end
  endfunction

  // Judge the bank pulses, quad_ready and the reads over the whole watch
  int test_boundary = -1;

  // Sum the bank clock pulses after the release, and find the first
  function automatic int total_pulses(output int first);
    int total;
    total = 0;
    first = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        total += pulses[kind][bank];
        if (pulses[kind][bank] > 0 && (first == 0 || first_pulse[kind][bank] < first)) begin
          first = first_pulse[kind][bank];
        end
      end
    end
    return total;
  endfunction

  // With no test, no bank clock pulses and quad_ready rises once and stays 1
  task automatic judge_no_test();
    int total;
    int first;
    total = total_pulses(first);
    if (total > 0) begin
      fail($sformatf("bank clocks pulsed after %s: %0d pulses, the first at core edge %0d (bank 0: %0d read, %0d write)",
                     both_resets ? "both resets" : "the core reset", total, first, pulses[0][0], pulses[1][0]));
    end else begin
      $display("scan_reset: no bank clock pulse in %0d core edges after the release", edge_number);
    end
    if (ready_rise == 0) begin
      fail($sformatf("quad_ready never rose in %0d core edges after the release", WATCH_CYCLES));
    end else if (ready_low_after > 0) begin
      fail($sformatf("quad_ready rose at core edge %0d and was 0 again after %0d later edges", ready_rise,
                     ready_low_after));
    end else begin
      $display("scan_reset: quad_ready rose at core edge %0d after the release and stayed 1", ready_rise);
    end
  endtask

  // A test runs exactly as the specification times it from B, which the first bank write gives
  task automatic judge_test();
    int first_write;
    realtime done_time;
    real crossing;
    first_write = 0;
    crossing = -1.0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pulses[1][bank] > 0 && (first_write == 0 || first_pulse[1][bank] < first_write)) begin
        first_write = first_pulse[1][bank];
      end
    end
    test_boundary = first_write - TEST_FIRST_SLOT;
    $display("scan_reset: first bank write at core edge %0d after the release, so B is edge %0d", first_write,
             test_boundary);
    for (int kind = 0; kind < 2; kind++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pulses[kind][bank] != TEST_PULSES || first_pulse[kind][bank] < test_boundary + TEST_FIRST_SLOT
            || last_pulse[kind][bank] > test_boundary + TEST_LAST_SLOT) begin
          fail($sformatf("bank %0d %s clock: %0d pulses from B + %0d to B + %0d, expected %0d within B + %0d to B + %0d",
                         bank, kind ? "write" : "read", pulses[kind][bank], first_pulse[kind][bank] - test_boundary,
                         last_pulse[kind][bank] - test_boundary, TEST_PULSES, TEST_FIRST_SLOT, TEST_LAST_SLOT));
        end
      end
    end
    $display("scan_reset: bank 0 read clock %0d pulses from B + %0d to B + %0d, write clock %0d from B + %0d to B + %0d",
             pulses[0][0], first_pulse[0][0] - test_boundary, last_pulse[0][0] - test_boundary, pulses[1][0],
             first_pulse[1][0] - test_boundary, last_pulse[1][0] - test_boundary);
    if (test_boundary + TEST_READY + 1 > WATCH_CYCLES) begin
      fail($sformatf("B at edge %0d leaves the test's end outside the %0d watched edges", test_boundary, WATCH_CYCLES));
      return;
    end
    for (int edge_index = (test_boundary > 1 ? test_boundary : 1); edge_index <= test_boundary + TEST_DONE;
         edge_index++) begin
      if (ready_high[edge_index]) begin
        fail($sformatf("quad_ready 1 after core edge B + %0d, inside the test", edge_index - test_boundary));
        break;
      end
    end
    for (int edge_index = test_boundary + TEST_READY; edge_index <= WATCH_CYCLES; edge_index++) begin
      if (!ready_high[edge_index]) begin
        fail($sformatf("quad_ready 0 after core edge B + %0d, expected 1 from B + %0d on", edge_index - test_boundary,
                       TEST_READY));
        break;
      end
    end
    $display("scan_reset: quad_ready 0 from B to B + %0d and 1 from B + %0d to the end", TEST_DONE, TEST_READY);

    // Read the result once it has crossed
    done_time = first_edge + (test_boundary + TEST_DONE - 1) * core_period;
    if (final_result !== RESULT_DONE) begin
      fail($sformatf("BIST_RESULT reads 0x%08h at the end, expected done with no fail bit (0x%08h)", final_result,
                     RESULT_DONE));
    end else begin
      for (int read = 0; read < result_reads && read < MAX_READS; read++) begin
        if (result_time[read] > done_time && result_value[read] === RESULT_DONE) begin
          crossing = (result_time[read] - done_time) / RING_PERIOD;
          break;
        end
      end
      $display("scan_reset: BIST_RESULT first reads done with no fail bit at the ring edge %.1f ring cycles after B + %0d",
               crossing, TEST_DONE);
      if (crossing <= 0.0 || crossing > CROSSING_RING_CYCLES) begin
        fail($sformatf("BIST_RESULT read done %.1f ring cycles after B + %0d, expected within %0d", crossing, TEST_DONE,
                       CROSSING_RING_CYCLES));
      end
    end
  endtask

  // After the core reset alone, done reads 0 from the third ring edge after the reset takes effect until a test's
  // result has crossed, and reads of done with fields that no test wrote are noted
  task automatic judge_core_reset_reads();
    realtime done_time;
    int stale;
    int early;
    done_time = test_boundary >= 0 ? first_edge + (test_boundary + TEST_DONE - 1) * core_period : $realtime;
    stale = 0;
    early = 0;
    for (int read = 0; read < result_reads && read < MAX_READS; read++) begin
      if (result_value[read][0] === 1'b1 && result_time[read] >= core_effect + 3 * RING_PERIOD
          && result_time[read] <= done_time) begin
        early++;
        if (early == 1) begin
          fail($sformatf("BIST_RESULT reads done (0x%08h) at the ring edge at %.3f ns, before any test ended",
                         result_value[read], result_time[read]));
        end
      end
      if (result_value[read][0] === 1'b1 && result_value[read] !== RESULT_DONE) begin
        stale++;
        $display("scan_reset: BIST_RESULT reads done with fields 0x%08h at the ring edge at %.3f ns (%s)",
                 result_value[read], result_time[read], result_time[read] < core_effect ? "before the core reset"
                 : result_time[read] > done_time ? "after the test" : "after the core reset");
      end
    end
    if (early > 1) begin
      fail($sformatf("%0d more BIST_RESULT reads of done before any test ended", early - 1));
    end
    $display("scan_reset: %0d BIST_RESULT reads show done with fields that no test wrote; STATUS reads 0x%08h at the end",
             stale, final_status);
  endtask

  // Note the rise of quad_ready and any fall after it
  always @(negedge core_clk) begin
    if (edge_number >= 3 && edge_number <= WATCH_CYCLES) begin
      if (ready_rise == 0 && quad_ready === 1'b1) begin
        ready_rise = edge_number;
      end else if (ready_rise != 0 && quad_ready !== 1'b1) begin
        ready_low_after++;
      end
    end
  end

  // Load, reset and watch
  initial begin
    int first_write;
    read_settings();
    choose_pattern();
    load_chains();
    #(SHIFT_PERIOD / 4);
    check_load();

    scan_en = 1'b0;
    functional = 1'b1;
    functional_start = $realtime;
    $display("scan_reset: scan_en 0 at %.3f ns, functional clocks start, core_clk at %0d ps", $realtime,
             core_period_ps);
    case (resets)
      "together": begin
        fork
          ring_reset();
          core_reset(1'b1, 0.0);
        join
      end
      "minimum": begin
        fork
          ring_reset();
          core_reset(1'b0, functional_start + RING_PERIOD / 3 + RING_RESET_CYCLES * RING_PERIOD);
        join
      end
      default: core_reset(1'b0, 0.0);
    endcase

    wait (edge_number == WATCH_CYCLES);
    repeat (2) @(posedge ring_clk);
    finished = 1'b1;
    repeat (2) @(posedge ring_clk);
    $display("scan_reset: watched %0d core edges after the release, %0d ring reads (%0d BIST_RESULT, %0d STATUS)",
             edge_number, reads, result_reads, status_reads);
    // Allow bank clock pulses up to the edge at which the core reset takes effect, and none after it
    $display("scan_reset: %0d bank clock pulses between the core reset's fall and its release, %0d after it took effect",
             reset_pulses, reset_pulses_late);
    if (reset_pulses_late > 0) begin
      fail($sformatf("%0d bank clock pulses in the core reset after the edge at which it took effect",
                     reset_pulses_late));
    end

    if (repeats[READ_MISS] > REPORT_LIMIT) begin
      fail($sformatf("%0d more ring reads missed as above", repeats[READ_MISS] - REPORT_LIMIT));
    end
    if (repeats[OUTPUT_MISS] > REPORT_LIMIT) begin
      fail($sformatf("%0d more core edges with outputs as above", repeats[OUTPUT_MISS] - REPORT_LIMIT));
    end

    // Judge by the resets applied and by whether the scan left a test request pending
    first_write = 0;
    if (result_reads == 0 || status_reads == 0 || result_reads > MAX_READS) begin
      fail($sformatf("%0d BIST_RESULT and %0d STATUS reads served, expected 1 to %0d each", result_reads, status_reads,
                     MAX_READS));
    end
    if (both_resets) begin
      judge_no_test();
      if (final_result !== 32'h0 || final_status !== 32'h0) begin
        fail($sformatf("last reads: BIST_RESULT 0x%08h and STATUS 0x%08h, expected 0 and 0", final_result,
                       final_status));
      end
    end else if (total_pulses(first_write) == 0) begin
      $display("scan_reset: no test ran after the core reset alone");
      if (pattern == "request") begin
        fail($sformatf("no test ran in %0d core edges after the core reset alone, with the request pending",
                       edge_number));
      end
      judge_no_test();
      judge_core_reset_reads();
    end else begin
      $display("scan_reset: a test that nobody wrote ran after the core reset alone");
      // Only the request load leaves a request pending: every other load sets the ring side's
      // acknowledge synchronizer too, which clears the request at the first ring edge.
      if (pattern != "request") begin
        fail($sformatf("a test ran after the core reset alone with the %s load, which clears the request at the first ring edge",
                       pattern));
      end
      judge_test();
      judge_core_reset_reads();
    end

    $display("scan_reset: summary pattern=%s seed=%0d resets=%s period_ps=%0d flops=%0d edges=%0d reads=%0d failures=%0d",
             pattern, seed, resets, core_period_ps, flops, edge_number, reads, failures);
    $display("scan_reset: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
