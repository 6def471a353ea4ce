// L2 responder and checker

module zrop_tb_l2
  import zrop_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_recent,
  input  longint cycle,
  input  int rreq_ready_chance,
  input  int wreq_ready_chance,
  input  int wdata_ready_chance,
  input  int rdata_valid_chance,
  input  int latency_min,
  input  int latency_max,
  input  logic l2_rreq_valid,
  output logic l2_rreq_ready,
  input  logic [21:0] l2_rreq_addr,
  output logic l2_rdata_valid,
  input  logic l2_rdata_ready,
  output logic [255:0] l2_rdata,
  output logic l2_rdata_last,
  input  logic l2_wreq_valid,
  output logic l2_wreq_ready,
  input  logic [21:0] l2_wreq_addr,
  input  logic l2_wdata_valid,
  output logic l2_wdata_ready,
  input  logic [255:0] l2_wdata,
  input  logic l2_wdata_last
);

  // Store tiles by {tile, beat}
  logic [255:0] memory [logic [26:0]];

  // Queue expected and seen events, bit 22 marking a write
  logic [22:0] expect_heads [$];
  logic [255:0] expect_beats [$];
  logic [22:0] seen_heads [$];
  logic [255:0] seen_beats [$];

  // Track the open fill
  logic fill_active = 1'b0;
  logic [21:0] fill_tile = '0;
  int fill_beat = 0;
  int fill_wait = 0;
  logic beat_taken = 1'b0;

  // Track the open write
  logic write_addr_seen = 1'b0;
  logic [21:0] write_tile = '0;
  logic [255:0] write_buffer [32];
  int write_count = 0;

  // Count beats and events
  longint read_beats = 0;
  longint write_beats = 0;
  longint events_checked = 0;
  int errors = 0;

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d l2: %s", cycle, message);
  endfunction

  // Read one beat of the tile store
  function automatic logic [255:0] read_beat(input logic [21:0] tile, input int beat);
    logic [26:0] key;
    key = {tile, beat[4:0]};
    if (memory.exists(key)) begin
      return memory[key];
    end
    return initial_beat(tile, beat);
  endfunction

  // Fill a tile with one 32-bit value, as the chip does for a clear
  function automatic void preset(input logic [21:0] tile, input logic [31:0] word);
    for (int beat = 0; beat < 32; beat++) begin
      memory[{tile, beat[4:0]}] = {8{word}};
    end
  endfunction

  // Compare seen events against expected ones, in order
  function automatic void compare();
    logic [22:0] want;
    logic [22:0] got;
    logic [255:0] want_beat;
    logic [255:0] got_beat;
    int first_bad;
    while (expect_heads.size() > 0 && seen_heads.size() > 0) begin
      want = expect_heads.pop_front();
      got = seen_heads.pop_front();
      events_checked++;
      if (want !== got) begin
        fail($sformatf("event %0d: expected %s of tile %06h, seen %s of tile %06h", events_checked,
                       want[22] ? "write" : "read", want[21:0], got[22] ? "write" : "read", got[21:0]));
      end
      if (want[22]) begin
        first_bad = -1;
        for (int beat = 0; beat < 32; beat++) begin
          want_beat = expect_beats.pop_front();
          got_beat = got[22] ? seen_beats.pop_front() : '0;
          if (got[22] && want_beat !== got_beat && first_bad < 0) begin
            first_bad = beat;
            fail($sformatf("write %0d of tile %06h beat %0d: expected %064h, seen %064h", events_checked,
                           want[21:0], beat, want_beat, got_beat));
          end
        end
      end else if (got[22]) begin
        for (int beat = 0; beat < 32; beat++) begin
          void'(seen_beats.pop_front());
        end
      end
    end
  endfunction

  // Queue an expected read request
  function automatic void expect_read(input logic [21:0] tile);
    expect_heads.push_back({1'b0, tile});
    compare();
  endfunction

  // Queue an expected write burst
  function automatic void expect_write(input logic [21:0] tile, input logic [255:0] beats [32]);
    expect_heads.push_back({1'b1, tile});
    for (int beat = 0; beat < 32; beat++) begin
      expect_beats.push_back(beats[beat]);
    end
    compare();
  endfunction

  // Tell whether every expectation is met and no burst is open
  function automatic bit idle();
    return expect_heads.size() == 0 && seen_heads.size() == 0 && !fill_active && !write_addr_seen && write_count == 0;
  endfunction

  // Drop expectations that a core reset made void
  function automatic void drop_expectations();
    compare();
    if (seen_heads.size() > 0) begin
      fail($sformatf("%0d L2 requests seen beyond the expected ones", seen_heads.size()));
    end
    expect_heads.delete();
    expect_beats.delete();
    seen_heads.delete();
    seen_beats.delete();
  endfunction

  // Tell what is still outstanding
  function automatic string state();
    return $sformatf("expected events %0d, seen events %0d, fill %0d (tile %06h beat %0d), write address %0d, write beats %0d",
                     expect_heads.size(), seen_heads.size(), fill_active, fill_tile, fill_beat, write_addr_seen, write_count);
  endfunction

  // Decide a random chance out of 256
  function automatic bit chance(input int value);
    return ($urandom % 256) < value;
  endfunction

  // Start with every channel idle
  initial begin
    l2_rreq_ready = 1'b0;
    l2_wreq_ready = 1'b0;
    l2_wdata_ready = 1'b0;
    l2_rdata_valid = 1'b0;
    l2_rdata = '0;
    l2_rdata_last = 1'b0;
  end

  // Sample transfers at the rising edge
  always @(posedge clk) begin

    // Check fill data is taken only while a fill is requested or outstanding
    if (!reset_recent && l2_rdata_ready === 1'b1 && !fill_active && l2_rreq_valid !== 1'b1) begin
      fail("l2_rdata_ready is 1 with no fill requested or outstanding");
    end

    // Check reads wait for writes
    if (!reset_recent && l2_rreq_valid === 1'b1
        && (write_addr_seen || write_count > 0 || l2_wreq_valid === 1'b1 || l2_wdata_valid === 1'b1)) begin
      fail($sformatf("read request for tile %06h while a write is open (request accepted %0d, beats %0d)",
                     l2_rreq_addr, write_addr_seen, write_count));
    end

    // Take a fill beat
    if (l2_rdata_valid && l2_rdata_ready === 1'b1) begin
      read_beats++;
      fill_beat++;
      beat_taken = 1'b1;
      if (fill_beat == 32) begin
        fill_active = 1'b0;
      end
    end

    // Open a fill
    if (l2_rreq_valid === 1'b1 && l2_rreq_ready) begin
      if (fill_active) begin
        fail($sformatf("read request for tile %06h while the fill of tile %06h is open", l2_rreq_addr, fill_tile));
      end
      if (write_addr_seen || write_count > 0) begin
        fail($sformatf("read request for tile %06h before the write burst completed", l2_rreq_addr));
      end
      fill_active = 1'b1;
      fill_tile = l2_rreq_addr;
      fill_beat = 0;
      fill_wait = latency_min + ((latency_max > latency_min) ? int'($urandom % (latency_max - latency_min + 1)) : 0);
      seen_heads.push_back({1'b0, l2_rreq_addr});
      compare();
    end

    // Open a write
    if (l2_wreq_valid === 1'b1 && l2_wreq_ready) begin
      if (write_addr_seen) begin
        fail($sformatf("write request for tile %06h while the write of tile %06h is open", l2_wreq_addr, write_tile));
      end
      if (fill_active) begin
        fail($sformatf("write request for tile %06h while the fill of tile %06h is open", l2_wreq_addr, fill_tile));
      end
      write_addr_seen = 1'b1;
      write_tile = l2_wreq_addr;
    end

    // Take a write beat
    if (l2_wdata_valid === 1'b1 && l2_wdata_ready) begin
      write_beats++;
      if (fill_active) begin
        fail("write beat while a fill is open");
      end
      if (write_count >= 32) begin
        fail("write beat beyond beat 31");
      end else begin
        if (l2_wdata_last !== (write_count == 31)) begin
          fail($sformatf("write beat %0d has last = %b", write_count, l2_wdata_last));
        end
        write_buffer[write_count] = l2_wdata;
        write_count++;
      end
    end

    // Complete a write once its request and all 32 beats are in
    if (write_addr_seen && write_count == 32) begin
      for (int beat = 0; beat < 32; beat++) begin
        memory[{write_tile, beat[4:0]}] = write_buffer[beat];
        seen_beats.push_back(write_buffer[beat]);
      end
      seen_heads.push_back({1'b1, write_tile});
      write_addr_seen = 1'b0;
      write_count = 0;
      compare();
    end
  end

  // Drive the channels between edges
  always @(negedge clk) begin
    if (!rst_n) begin
      fill_active = 1'b0;
      beat_taken = 1'b0;
      write_addr_seen = 1'b0;
      write_count = 0;
      l2_rreq_ready = 1'b0;
      l2_wreq_ready = 1'b0;
      l2_wdata_ready = 1'b0;
      l2_rdata_valid = 1'b0;
      l2_rdata_last = 1'b0;
      l2_rdata = {8{$urandom}};
    end else begin
      l2_rreq_ready = chance(rreq_ready_chance);
      l2_wreq_ready = chance(wreq_ready_chance);
      l2_wdata_ready = chance(wdata_ready_chance);

      // Hold a presented beat until it is taken
      if (!l2_rdata_valid || beat_taken) begin
        beat_taken = 1'b0;
        l2_rdata_valid = 1'b0;
        l2_rdata_last = 1'($urandom);
        l2_rdata = {8{$urandom}};
        if (fill_active && fill_wait > 0) begin
          fill_wait--;
        end else if (fill_active && chance(rdata_valid_chance)) begin
          l2_rdata_valid = 1'b1;
          l2_rdata = read_beat(fill_tile, fill_beat);
          l2_rdata_last = (fill_beat == 31);
        end
      end
    end
  end

endmodule
