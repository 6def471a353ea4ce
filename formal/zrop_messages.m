-- Quilt-ZROP cache message model

const
  -- sizes
  TILES: 2;
  SLOTS: 1;
  QUADS: 2;
  VALUES: 2;
  DRAIN_STEPS: 64;
  COMMITS: true;
  TEST_ONLY_QUADS: false;
  DISCARDS: true;
  WRITEBACKS: true;
  SECOND_BROADCASTS: true;
  OFFER_QUADS: true;
  TESTS: false;
  SCAN_START: false;

  -- rejected rules, each must fail
  WRITE_DONE_ON_LAST_BEAT: false;
  CLEAR_VALUE_FROM_ACTIVE: false;
  CHIP_WAITS_FOR_COUNT_ONLY: false;
  CHIP_ENDS_WAIT_ON_RESET: false;
  CLEAR_WITH_QUAD_PENDING: false;
  SHORT_CORE_RESET: false;
  DISCARD_KEEPS_DIRTY: false;
  DISCARD_DURING_MISS: false;
  DISCARD_WITH_QUAD_PENDING: false;
  CHIP_ENDS_WAIT_ON_COUNT: false;
  WRITEBACK_START_FLUSH_OR_PENDING: false;
  WRITEBACK_PENDING_TO_END: false;
  WRITEBACK_END_GATED: false;
  WRITEBACK_END_CLEARS_FLUSH: false;
  WRITEBACK_COUNTS_AT_START: false;
  WRITEBACK_WITH_QUAD_PENDING: false;
  TEST_AHEAD_OF_BROADCASTS: false;
  TEST_REFUSED_WRITE_CLEARS_COPY: false;
  TEST_START_KEEPS_DONE: false;
  TEST_RESET_KEEPS_DONE: false;
  TEST_RESET_CLEARS_FIELDS: false;
  TEST_COPY_WHILE_REQUEST: false;
  TEST_DONE_FROM_SYNC: false;
  TEST_SCAN_CORE_RESET_ONLY: false;
  TEST_SCAN_CORE_RELEASED_FIRST: false;

type
  Tile: scalarset(TILES);
  Slot: 0..SLOTS-1;
  Quad: 0..QUADS-1;
  Value: 0..VALUES-1;
  Beats: 0..QUADS;
  Rank: 0..SLOTS-1;
  TileData: array [Quad] of Value;

  Line: record
    valid: boolean;
    tile: Tile;
    dirty: boolean;
    data: TileData;
    flag: array [Quad] of boolean;
  end;

  QuadMessage: record
    full: boolean;
    tile: Tile;
    quad: Quad;
    writes: boolean;
    state: Value;
  end;

  TileMessage: record
    full: boolean;
    tile: Tile;
  end;

  BeatMessage: record
    full: boolean;
    quad: Quad;
    last: boolean;
    value: Value;
  end;

  Operation: enum { OP_FLUSH, OP_CLEAR, OP_DISCARD, OP_WRITEBACK };

  BroadcastMessage: record
    full: boolean;
    operation: Operation;
  end;

  Mode: enum { RUN, MISS_EVICT, MISS_FILL, FLUSH_EVICT };
  ChipState: enum { CHIP_RUN, CHIP_FLUSH_WAIT, CHIP_CLEAR_WAIT, CHIP_DISCARD_WAIT, CHIP_WRITEBACK_WAIT, CHIP_CLEAR_L2 };

var
  -- upstream, chip and software
  quad_port: QuadMessage;
  broadcast_port: BroadcastMessage;
  chip: ChipState;
  chip_clear_value: Value;
  chip_saw_reset: boolean;
  chip_second_sent: boolean;
  chip_writeback_last: boolean;
  quad_ahead_of_discard: boolean;

  -- core_clk domain
  core_reset: boolean;
  mode: Mode;
  held: QuadMessage;
  line: array [Slot] of Line;
  rank: array [Slot] of Rank;
  victim: Slot;
  fill_tile: Tile;
  wreq_sent: boolean;
  beats_sent: Beats;
  rreq_sent: boolean;
  beats_taken: Beats;
  flush_pending: boolean;
  clear_pending: boolean;
  discard_pending: boolean;
  writeback_pending: boolean;
  writeback_mode: boolean;
  broadcast_done: boolean;
  active_clear: Value;
  fast_clear: Value;
  request_sync: boolean;
  acknowledge: boolean;
  test_request_sync: boolean;
  test_acknowledge: boolean;
  test_running: boolean;
  test_done: boolean;

  -- ring_clk domain
  ring_reset: boolean;
  staging_clear: Value;
  request: boolean;
  acknowledge_sync: boolean;
  commit_value: Value;
  test_request: boolean;
  test_acknowledge_meta: boolean;
  test_acknowledge_sync: boolean;
  done_meta: boolean;
  done_sync: boolean;
  done_last: boolean;
  result_copied: boolean;

  -- first synchronizer flops whose input changed since the last ring edge
  test_done_changed: boolean;
  test_acknowledge_changed: boolean;

  -- L2 channels and L2
  rreq: TileMessage;
  rdata: BeatMessage;
  wreq: TileMessage;
  wdata: BeatMessage;
  l2_read_busy: boolean;
  l2_read_tile: Tile;
  l2_read_next: Beats;
  l2_read_data: TileData;
  l2_write_address: TileMessage;
  l2_write_beats: Beats;
  l2_write_data: TileData;
  memory: array [Tile] of TileData;

  -- reference
  newest: array [Tile] of TileData;
  surface_clear_open: boolean;
  flush_owed: boolean;
  writeback_owed: boolean;
  test_fields_final: boolean;
  test_fields_current: boolean;
  copy_final: boolean;
  copy_current: boolean;
  test_request_written: boolean;
  test_requested: boolean;
  result_owed: boolean;
  after_scan: boolean;
  scan_ring_reset_due: boolean;

-- Cache functions
function effective(s: Slot; q: Quad): Value;
begin
  if line[s].flag[q] then
    return CLEAR_VALUE_FROM_ACTIVE ? active_clear : fast_clear;
  end;
  return line[s].data[q];
end;

function resident(t: Tile): boolean;
begin
  return exists s: Slot do line[s].valid & line[s].tile = t end;
end;

function evicting(): boolean;
begin
  return mode = MISS_EVICT | mode = FLUSH_EVICT;
end;

function write_in_flight(t: Tile): boolean;
begin
  return (wreq.full & wreq.tile = t) | (l2_write_address.full & l2_write_address.tile = t);
end;

function pending(): boolean;
begin
  return request | acknowledge_sync;
end;

function drained(): boolean;
begin
  return mode = RUN & !held.full;
end;

-- Memory test
function test_pending(): boolean;
begin
  return test_request | test_acknowledge_sync;
end;

function test_waiting(): boolean;
begin
  return test_request_sync & !test_acknowledge & !test_running;
end;

function commit_waiting(): boolean;
begin
  return request_sync & !acknowledge;
end;

function broadcast_waiting(): boolean;
begin
  return flush_pending | clear_pending | discard_pending | writeback_pending | writeback_mode;
end;

-- The core's priority is commit, flush, clear, discard, write-back, test, and nothing acts during a test.
function broadcast_may_act(): boolean;
begin
  return !TESTS | (!test_running & !commit_waiting());
end;

function result_read_done(): boolean;
begin
  return done_sync & (TEST_DONE_FROM_SYNC | result_copied);
end;

-- BIST_RESULT is served outside a ring reset, and not before the reset after scan
function result_readable(): boolean;
begin
  return !ring_reset & !scan_ring_reset_due;
end;

function l2_idle(): boolean;
begin
  return !rreq.full & !rdata.full & !wreq.full & !wdata.full
       & !l2_read_busy & !l2_write_address.full & l2_write_beats = 0;
end;

procedure touch(s: Slot);
begin
  for o: Slot do
    if rank[o] < rank[s] then rank[o] := rank[o] + 1; end;
  end;
  rank[s] := 0;
end;

-- The fast-clear value is read only through a flag of a valid slot, so it is left undefined without one.
procedure forget_fast_clear();
begin
  if !exists s: Slot do !isundefined(line[s].valid) & line[s].valid & exists q: Quad do line[s].flag[q] end end then
    undefine fast_clear;
  end;
end;

procedure invalidate(s: Slot);
begin
  undefine line[s];
  line[s].valid := false;
  forget_fast_clear();
end;

procedure end_transfer();
begin
  undefine victim;
  undefine fill_tile;
  undefine wreq_sent;
  undefine beats_sent;
  undefine rreq_sent;
  undefine beats_taken;
  mode := RUN;
end;

procedure start_fill();
begin
  invalidate(victim);
  mode := MISS_FILL;
  rreq_sent := false;
  beats_taken := 0;
  undefine wreq_sent;
  undefine beats_sent;
end;

procedure start_evict(m: Mode);
begin
  mode := m;
  wreq_sent := false;
  beats_sent := 0;
end;

-- L2 write completes once request and last beat are accepted
procedure l2_try_complete();
begin
  if l2_write_address.full & l2_write_beats = QUADS then
    memory[l2_write_address.tile] := l2_write_data;
    undefine l2_write_address;
    l2_write_address.full := false;
    l2_write_beats := 0;
    undefine l2_write_data;
  end;
end;

procedure reset_l2_port();
begin
  undefine rreq;
  rreq.full := false;
  undefine rdata;
  rdata.full := false;
  undefine wreq;
  wreq.full := false;
  undefine wdata;
  wdata.full := false;
  l2_read_busy := false;
  undefine l2_read_tile;
  undefine l2_read_next;
  undefine l2_read_data;
  undefine l2_write_address;
  l2_write_address.full := false;
  l2_write_beats := 0;
  undefine l2_write_data;
end;

-- A first flop that already holds its input cannot resolve late, so its changed bit is dropped.
procedure settle_changed();
begin
  if done_meta = test_done then test_done_changed := false; end;
  if test_acknowledge_meta = test_acknowledge then test_acknowledge_changed := false; end;
end;

procedure reset_core();
begin
  mode := RUN;
  end_transfer();
  undefine held;
  held.full := false;
  for s: Slot do
    invalidate(s);
    rank[s] := s;
  end;
  flush_pending := false;
  clear_pending := false;
  discard_pending := false;
  writeback_pending := false;
  writeback_mode := false;
  flush_owed := false;
  writeback_owed := false;
  active_clear := 0;
  undefine fast_clear;
  request_sync := false;
  acknowledge := false;

  -- end a test; a request that the ring still holds is carried out after the reset
  test_request_sync := false;
  if test_acknowledge then test_acknowledge_changed := true; end;
  test_acknowledge := false;
  test_running := false;
  if test_done & !TEST_RESET_KEEPS_DONE then
    test_done := false;
    test_done_changed := true;
  end;
  test_fields_current := false;
  if TEST_RESET_CLEARS_FIELDS then test_fields_final := false; end;
  copy_current := false;
  test_requested := test_requested | (test_request & test_request_written);
  settle_changed();
end;

procedure reset_ring_test();
begin
  test_request := false;
  test_request_written := false;
  test_acknowledge_meta := false;
  test_acknowledge_sync := false;
  done_meta := false;
  done_sync := false;
  done_last := false;
  result_copied := false;
  copy_final := false;
  copy_current := false;
  result_owed := false;
end;

-- Internal actions: guard and effect

function can_accept_quad(): boolean;
begin
  return !core_reset & quad_port.full & !held.full & mode = RUN
       & !flush_pending & !clear_pending & !discard_pending & !writeback_pending & !writeback_mode
       & !(request_sync & !acknowledge) & !(TESTS & (test_waiting() | test_running));
end;

procedure accept_quad();
begin
  if quad_ahead_of_discard & !(broadcast_port.full & broadcast_port.operation = OP_DISCARD) then
    error "quad offered before the discard is accepted after it";
  end;
  quad_ahead_of_discard := false;
  held := quad_port;
  held.state := active_clear;
  undefine quad_port;
  quad_port.full := false;
end;

function can_look_up(): boolean;
begin
  return !core_reset & held.full & mode = RUN;
end;

procedure look_up();
var
  hit: boolean;
  s: Slot;
  found: boolean;
  old: Value;
begin
  hit := false;
  for o: Slot do
    if line[o].valid & line[o].tile = held.tile then
      hit := true;
      s := o;
    end;
  end;

  -- read-modify-write on a hit
  if hit then
    assert held.state = active_clear "quad sees render state of a later commit";
    old := effective(s, held.quad);
    assert old = newest[held.tile][held.quad] "quad reads stale data";
    -- a quad that writes no bit leaves the slot clean
    if held.writes then
      line[s].data[held.quad] := (old + 1) % VALUES;
      line[s].dirty := true;
      newest[held.tile][held.quad] := (old + 1) % VALUES;
    else
      line[s].data[held.quad] := old;
    end;
    line[s].flag[held.quad] := false;
    forget_fast_clear();
    touch(s);
    undefine held;
    held.full := false;
    return;
  end;

  -- choose a victim on a miss
  found := false;
  for o: Slot do
    if !found & !line[o].valid then
      s := o;
      found := true;
    end;
  end;
  if !found then
    for o: Slot do
      if rank[o] = SLOTS - 1 then s := o; end;
    end;
  end;
  victim := s;
  fill_tile := held.tile;
  if (line[s].valid | (DISCARD_KEEPS_DIRTY & !isundefined(line[s].dirty))) & line[s].dirty then
    start_evict(MISS_EVICT);
  else
    start_fill();
  end;
end;

function can_send_wreq(): boolean;
begin
  return !core_reset & evicting() & !wreq_sent & !wreq.full;
end;

procedure send_wreq();
begin
  assert line[victim].valid "write-back of a slot that is not valid";
  assert !test_running "L2 request during a test";
  wreq.full := true;
  wreq.tile := line[victim].tile;
  wreq_sent := true;
end;

function can_send_write_beat(): boolean;
begin
  return !core_reset & evicting() & beats_sent < QUADS & !wdata.full;
end;

procedure send_write_beat();
begin
  assert line[victim].valid "write-back of a slot that is not valid";
  wdata.full := true;
  wdata.quad := beats_sent;
  wdata.last := beats_sent = QUADS - 1;
  wdata.value := effective(victim, beats_sent);
  beats_sent := beats_sent + 1;
end;

function can_finish_evict(): boolean;
begin
  return !core_reset & evicting() & wreq_sent & beats_sent = QUADS & !wdata.full
       & (WRITE_DONE_ON_LAST_BEAT | !wreq.full);
end;

procedure finish_evict();
begin
  if mode = MISS_EVICT then
    start_fill();
  else
    line[victim].dirty := false;
    end_transfer();
  end;
end;

function can_send_rreq(): boolean;
begin
  return !core_reset & mode = MISS_FILL & !rreq_sent & !rreq.full;
end;

procedure send_rreq();
begin
  assert !test_running "L2 request during a test";
  rreq.full := true;
  rreq.tile := fill_tile;
  rreq_sent := true;
end;

function can_take_read_beat(): boolean;
begin
  return !core_reset & rdata.full;
end;

procedure take_read_beat();
var q: Quad;
begin
  if !(mode = MISS_FILL & rreq_sent & !rreq.full & rdata.quad = beats_taken) then
    error "read beat that the slice does not expect";
  end;
  q := rdata.quad;
  assert rdata.value = newest[fill_tile][q] "fill returns data older than the last write";
  line[victim].data[q] := rdata.value;
  beats_taken := beats_taken + 1;
  if rdata.last then
    line[victim].valid := true;
    line[victim].tile := fill_tile;
    line[victim].dirty := false;
    for p: Quad do line[victim].flag[p] := false; end;
    touch(victim);
    end_transfer();
  end;
  undefine rdata;
  rdata.full := false;
end;

function can_take_broadcast(): boolean;
begin
  return broadcast_port.full;
end;

-- The core ignores a broadcast while it is in reset.
procedure take_broadcast();
begin
  if !core_reset then
    switch broadcast_port.operation
    case OP_FLUSH:
      cover "flush during a write-back" !SECOND_BROADCASTS | !WRITEBACKS | writeback_mode;
      flush_pending := true;
      flush_owed := true;
    case OP_CLEAR: clear_pending := true;
    case OP_DISCARD:
      cover "second discard merged" !SECOND_BROADCASTS | discard_pending;
      discard_pending := true;
    case OP_WRITEBACK:
      cover "second write-back merged" !SECOND_BROADCASTS | writeback_pending;
      cover "write-back during a write-back" !SECOND_BROADCASTS | writeback_mode;
      cover "write-back during a miss write-back" !OFFER_QUADS | SLOTS >= TILES | mode = MISS_EVICT;
      cover "write-back during a fill" !OFFER_QUADS | mode = MISS_FILL;
      writeback_pending := true;
      writeback_owed := true;
    end;
  elsif broadcast_port.operation = OP_DISCARD then
    quad_ahead_of_discard := false;
  end;
  undefine broadcast_port;
  broadcast_port.full := false;
end;

function dirty_slot_exists(): boolean;
begin
  return exists s: Slot do line[s].valid & line[s].dirty end;
end;

function can_flush(): boolean;
begin
  return !core_reset & drained() & flush_pending & !writeback_mode & broadcast_may_act();
end;

procedure flush_step();
begin
  if dirty_slot_exists() then
    for s: Slot do
      if isundefined(victim) & line[s].valid & line[s].dirty then victim := s; end;
    end;
    start_evict(FLUSH_EVICT);
  else
    for t: Tile do
      assert surface_clear_open | memory[t] = newest[t] "flush leaves old data in L2";
    end;
    assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
    for s: Slot do invalidate(s); end;
    flush_pending := false;
    flush_owed := false;
    broadcast_done := true;
  end;
end;

function can_clear(): boolean;
begin
  return !core_reset & drained() & clear_pending & !flush_pending & !writeback_mode & broadcast_may_act();
end;

procedure clear_step();
begin
  assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
  fast_clear := active_clear;
  for s: Slot do
    if line[s].valid then
      -- data under a flag is never read, so it is left undefined
      for q: Quad do
        line[s].flag[q] := true;
        undefine line[s].data[q];
      end;
      line[s].dirty := true;
    end;
  end;
  for t: Tile do
    for q: Quad do newest[t][q] := active_clear; end;
  end;
  surface_clear_open := true;
  clear_pending := false;
  broadcast_done := true;
end;

-- Discard after the drain, after any waiting flush or clear
function can_discard(): boolean;
begin
  return !core_reset & discard_pending & !flush_pending & !clear_pending & !writeback_mode & broadcast_may_act()
       & (drained() | (DISCARD_DURING_MISS & mode = MISS_FILL));
end;

procedure discard_step();
begin
  assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
  assert !held.full "quad accepted before the discard is processed after it";
  assert !wreq.full & !wdata.full & !l2_write_address.full & l2_write_beats = 0
    "write-back crosses the discard";
  cover "discard drops a dirty slot" !OFFER_QUADS | exists s: Slot do line[s].valid & line[s].dirty end;
  cover "discard drops a flagged slot" !OFFER_QUADS | exists s: Slot do line[s].valid & exists q: Quad do line[s].flag[q] end end;
  for s: Slot do
    if line[s].valid then
      newest[line[s].tile] := memory[line[s].tile];
    end;
    if DISCARD_KEEPS_DIRTY then
      line[s].valid := false;
    else
      invalidate(s);
    end;
  end;
  discard_pending := false;
  broadcast_done := true;
end;

-- Write-back: the flush sequence without the invalidate, started after any waiting flush, clear or discard
function can_start_writeback(): boolean;
begin
  return !core_reset & drained() & writeback_pending & !writeback_mode & !flush_pending & broadcast_may_act()
       & (WRITEBACK_START_FLUSH_OR_PENDING | (!clear_pending & !discard_pending));
end;

procedure start_writeback();
begin
  -- the rejected start term lets a waiting clear act at the same edge
  if WRITEBACK_START_FLUSH_OR_PENDING & clear_pending then clear_step(); end;

  assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
  assert !flush_pending & !clear_pending & !discard_pending
    "write-back starts ahead of a waiting flush, clear or discard";
  if !WRITEBACK_PENDING_TO_END then
    writeback_pending := false;
  end;
  writeback_mode := true;
  writeback_owed := false;
  if WRITEBACK_COUNTS_AT_START then
    broadcast_done := true;
  end;
end;

function can_step_writeback(): boolean;
begin
  return !core_reset & drained() & writeback_mode & !(TESTS & test_running);
end;

procedure step_writeback();
begin
  if dirty_slot_exists() then
    for s: Slot do
      if isundefined(victim) & line[s].valid & line[s].dirty then victim := s; end;
    end;
    start_evict(FLUSH_EVICT);
    return;
  end;

  -- end of the sequence
  if WRITEBACK_END_GATED then
    return;
  end;
  assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
  for t: Tile do
    assert !resident(t) | memory[t] = newest[t] "write-back leaves old data in L2";
  end;
  cover "write-back keeps a flagged slot" !OFFER_QUADS | exists s: Slot do line[s].valid & exists q: Quad do line[s].flag[q] end end;
  writeback_mode := false;
  if WRITEBACK_PENDING_TO_END then
    writeback_pending := false;
  end;
  if WRITEBACK_END_CLEARS_FLUSH then
    flush_pending := false;
  end;
  if !WRITEBACK_COUNTS_AT_START then
    broadcast_done := true;
  end;
end;

function can_copy(): boolean;
begin
  return !core_reset & drained() & request_sync & !acknowledge & !writeback_mode & !(TESTS & test_running);
end;

procedure copy();
begin
  if isundefined(commit_value) then error "copy without a commit in progress"; end;
  assert staging_clear = commit_value "staging register changed during the copy";
  active_clear := staging_clear;
  acknowledge := true;
end;

function can_sync_request(): boolean;
begin
  return !core_reset & request_sync != request;
end;

procedure sync_request();
begin
  if request & acknowledge then error "request rises while the acknowledge is high"; end;
  request_sync := request;
end;

function can_drop_acknowledge(): boolean;
begin
  return !core_reset & acknowledge & !request_sync;
end;

procedure drop_acknowledge();
begin
  acknowledge := false;
end;

function can_sync_acknowledge(): boolean;
begin
  return !ring_reset & acknowledge_sync != acknowledge;
end;

procedure sync_acknowledge();
begin
  if acknowledge & !request then error "acknowledge rises without a request"; end;
  acknowledge_sync := acknowledge;
end;

function can_drop_request(): boolean;
begin
  return !ring_reset & request & acknowledge_sync;
end;

procedure drop_request();
begin
  request := false;
  undefine commit_value;
end;

-- Memory test: request, boundary, end and acknowledge in the core
function can_sync_test_request(): boolean;
begin
  return TESTS & !core_reset & test_request_sync != test_request;
end;

procedure sync_test_request();
begin
  if test_request & test_acknowledge then error "test request rises while the acknowledge is high"; end;
  test_request_sync := test_request;
end;

function can_start_test(): boolean;
begin
  return TESTS & !core_reset & drained() & test_waiting() & !commit_waiting()
       & (TEST_AHEAD_OF_BROADCASTS | !broadcast_waiting());
end;

-- Boundary edge B: every slot invalid, the fields cleared, running set, acknowledge raised
procedure start_test();
begin
  assert test_requested "test runs that was not requested";
  assert !((flush_owed | writeback_owed) & exists s: Slot do line[s].valid & line[s].dirty end)
    "test drops a tile that a waiting flush or write-back owes to L2";
  assert !broadcast_waiting() "test starts ahead of a waiting broadcast";
  assert !wreq.full & !wdata.full & !l2_write_address.full & l2_write_beats = 0
    "write-back crosses the test";
  for s: Slot do
    if line[s].valid then
      newest[line[s].tile] := memory[line[s].tile];
    end;
    invalidate(s);
  end;
  test_requested := false;
  test_running := true;
  if test_done & !TEST_START_KEEPS_DONE then
    test_done := false;
    test_done_changed := true;
  end;
  test_fields_final := false;
  test_fields_current := true;
  test_acknowledge := true;
  test_acknowledge_changed := true;
  settle_changed();
end;

-- A test takes 3,077 core cycles, far longer than the handshake of its request and the done synchronizer
-- need, so both have settled when it ends.
function can_end_test(): boolean;
begin
  return TESTS & !core_reset & test_running
       & !test_acknowledge & !test_acknowledge_meta & !test_acknowledge_sync
       & done_meta = test_done & done_sync = test_done;
end;

procedure end_test();
begin
  test_running := false;
  if !test_done then
    test_done := true;
    test_done_changed := true;
  end;
  test_fields_final := true;
  settle_changed();
end;

function can_drop_test_acknowledge(): boolean;
begin
  return TESTS & !core_reset & test_acknowledge & !test_request_sync;
end;

procedure drop_test_acknowledge();
begin
  test_acknowledge := false;
  test_acknowledge_changed := true;
  settle_changed();
end;

-- Memory test: one ring_clk edge of the request, acknowledge and result
function ring_edge_changes(): boolean;
begin
  return done_meta != test_done | done_sync != done_meta | done_last != done_sync
       | test_acknowledge_meta != test_acknowledge | test_acknowledge_sync != test_acknowledge_meta
       | (test_request & test_acknowledge_sync);
end;

procedure ring_edge(hold_done: boolean; hold_acknowledge: boolean);
begin
  -- take the fields once at a new rising edge of synchronized done, unless a request is up
  if done_sync & !done_last & (TEST_COPY_WHILE_REQUEST | !test_request) then
    assert scan_ring_reset_due | test_fields_final "ring takes fields that are not the whole result of a test";
    result_copied := true;
    copy_final := test_fields_final;
    copy_current := test_fields_current;
    result_owed := false;
  end;

  -- drop the request on the synchronized acknowledge
  if test_request & test_acknowledge_sync then
    test_request := false;
    test_request_written := false;
  end;
  if !scan_ring_reset_due & test_acknowledge_meta & !test_acknowledge_sync & !test_request then
    error "test acknowledge rises without a request";
  end;

  -- shift both synchronizers; a first flop whose input just changed may keep its old value
  done_last := done_sync;
  done_sync := done_meta;
  if !hold_done then done_meta := test_done; end;
  test_acknowledge_sync := test_acknowledge_meta;
  if !hold_acknowledge then test_acknowledge_meta := test_acknowledge; end;
  test_done_changed := false;
  test_acknowledge_changed := false;
end;

-- A refused write must leave every register as it was; STATUS bit 2 is not modelled.
procedure refuse_test_write();
var
  request_before: boolean;
  copied_before: boolean;
begin
  request_before := test_request;
  copied_before := result_copied;
  if TEST_REFUSED_WRITE_CLEARS_COPY then result_copied := false; end;
  assert test_request = request_before & result_copied = copied_before "refused write changes a register";
end;

procedure accept_test_write();
begin
  test_request := true;
  test_request_written := true;
  result_copied := false;
  copy_final := false;
  copy_current := false;
  test_requested := true;
  result_owed := true;
end;

function can_l2_accept_rreq(): boolean;
begin
  return rreq.full & !l2_read_busy;
end;

-- L2 orders a read at the cycle it accepts it.
procedure l2_accept_rreq();
begin
  l2_read_busy := true;
  l2_read_tile := rreq.tile;
  l2_read_next := 0;
  l2_read_data := memory[rreq.tile];
  undefine rreq;
  rreq.full := false;
end;

function can_l2_send_read_beat(): boolean;
begin
  return l2_read_busy & !rdata.full;
end;

procedure l2_send_read_beat();
begin
  rdata.full := true;
  rdata.quad := l2_read_next;
  rdata.last := l2_read_next = QUADS - 1;
  rdata.value := l2_read_data[l2_read_next];
  if l2_read_next = QUADS - 1 then
    l2_read_busy := false;
    undefine l2_read_tile;
    undefine l2_read_next;
    undefine l2_read_data;
  else
    l2_read_next := l2_read_next + 1;
  end;
end;

function can_l2_accept_wreq(): boolean;
begin
  return wreq.full;
end;

procedure l2_accept_wreq();
begin
  if l2_write_address.full then error "second write request before the first burst ended"; end;
  l2_write_address := wreq;
  undefine wreq;
  wreq.full := false;
  l2_try_complete();
end;

function can_l2_accept_write_beat(): boolean;
begin
  return wdata.full;
end;

procedure l2_accept_write_beat();
begin
  if l2_write_beats = QUADS | wdata.quad != l2_write_beats then
    error "write beat that L2 does not expect";
  end;
  l2_write_data[wdata.quad] := wdata.value;
  l2_write_beats := l2_write_beats + 1;
  undefine wdata;
  wdata.full := false;
  l2_try_complete();
end;

-- Status bit 0 as the chip reads it, long after the last broadcast
function slice_idle(): boolean;
begin
  return !core_reset & !broadcast_port.full & !flush_pending & !clear_pending & !discard_pending
       & !writeback_pending & !writeback_mode & !(TESTS & (test_waiting() | test_running));
end;

-- After a core reset the count may never advance, so the chip waits for the slice to be out of reset and not busy.
function can_chip_end_wait(): boolean;
begin
  return (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT | chip = CHIP_WRITEBACK_WAIT)
       & ((broadcast_done & (!chip_second_sent | CHIP_ENDS_WAIT_ON_COUNT | slice_idle()))
          | (chip_saw_reset & !CHIP_WAITS_FOR_COUNT_ONLY
             & (CHIP_ENDS_WAIT_ON_RESET | slice_idle())));
end;

-- After a write-back, the last broadcast sent, every cached tile is clean and in L2 with no transfer left.
procedure chip_end_wait();
begin
  if chip_writeback_last & !chip_saw_reset then
    for s: Slot do
      assert !line[s].valid | !line[s].dirty "write-back counted before its tiles are in L2";
    end;
    assert l2_idle() "write-back counted with an L2 transfer in flight";
  end;
  chip := chip = CHIP_CLEAR_WAIT ? CHIP_CLEAR_L2 : CHIP_RUN;
  broadcast_done := false;
  chip_saw_reset := false;
  chip_second_sent := false;
  undefine chip_writeback_last;
end;

function can_chip_clear_l2(): boolean;
begin
  return chip = CHIP_CLEAR_L2 & !core_reset & drained()
       & !flush_pending & !clear_pending & !discard_pending & !writeback_pending & !writeback_mode & l2_idle();
end;

procedure chip_clear_l2();
begin
  for t: Tile do
    if !resident(t) then
      for q: Quad do
        memory[t][q] := chip_clear_value;
        newest[t][q] := chip_clear_value;
      end;
    end;
  end;
  surface_clear_open := false;
  undefine chip_clear_value;
  chip := CHIP_RUN;
end;

-- Ring reset is long enough for the core to see the request low and drop its acknowledge.
function can_release_ring_reset(): boolean;
begin
  return ring_reset & !request_sync & !acknowledge & !(TESTS & (test_request_sync | test_acknowledge));
end;

procedure release_ring_reset();
begin
  ring_reset := false;
  undefine commit_value;
  test_requested := false;
end;

-- Core reset is long enough for the ring to see the acknowledge low.
-- After scan the core is released no earlier than the ring.
function can_release_core_reset(): boolean;
begin
  return core_reset
       & (SHORT_CORE_RESET | (!acknowledge_sync & !(TESTS & (test_acknowledge_meta | test_acknowledge_sync))))
       & (!SCAN_START | !after_scan | TEST_SCAN_CORE_RELEASED_FIRST | (!ring_reset & !scan_ring_reset_due));
end;

procedure release_core_reset();
begin
  core_reset := false;
  after_scan := false;
end;

procedure scan_ring_reset();
begin
  scan_ring_reset_due := false;
  ring_reset := true;
  request := false;
  acknowledge_sync := false;
  reset_ring_test();
end;

-- Internal action rules
rule "slice accepts quad" can_accept_quad() ==> accept_quad(); end;
rule "slice looks up quad" can_look_up() ==> look_up(); end;
rule "slice sends write request" can_send_wreq() ==> send_wreq(); end;
rule "slice sends write beat" can_send_write_beat() ==> send_write_beat(); end;
rule "slice finishes evict" can_finish_evict() ==> finish_evict(); end;
rule "slice sends read request" can_send_rreq() ==> send_rreq(); end;
rule "slice takes read beat" can_take_read_beat() ==> take_read_beat(); end;
rule "slice takes broadcast" can_take_broadcast() ==> take_broadcast(); end;
rule "slice flushes" can_flush() ==> flush_step(); end;
rule "slice clears" can_clear() ==> clear_step(); end;
rule "slice discards" can_discard() ==> discard_step(); end;
rule "slice starts write-back" can_start_writeback() ==> start_writeback(); end;
rule "slice steps write-back" can_step_writeback() ==> step_writeback(); end;
rule "core copies staging registers" can_copy() ==> copy(); end;
rule "core synchronizer samples request" can_sync_request() ==> sync_request(); end;
rule "core drops acknowledge" can_drop_acknowledge() ==> drop_acknowledge(); end;
rule "ring synchronizer samples acknowledge" can_sync_acknowledge() ==> sync_acknowledge(); end;
rule "ring drops request" can_drop_request() ==> drop_request(); end;
rule "L2 accepts read request" can_l2_accept_rreq() ==> l2_accept_rreq(); end;
rule "L2 sends read beat" can_l2_send_read_beat() ==> l2_send_read_beat(); end;
rule "L2 accepts write request" can_l2_accept_wreq() ==> l2_accept_wreq(); end;
rule "L2 accepts write beat" can_l2_accept_write_beat() ==> l2_accept_write_beat(); end;
rule "chip sees broadcast done" can_chip_end_wait() ==> chip_end_wait(); end;
rule "chip clears tiles in L2" can_chip_clear_l2() ==> chip_clear_l2(); end;
rule "ring reset ends" can_release_ring_reset() ==> release_ring_reset(); end;
rule "core reset ends" can_release_core_reset() ==> release_core_reset(); end;
rule "core synchronizer samples test request" can_sync_test_request() ==> sync_test_request(); end;
rule "core starts test" can_start_test() ==> start_test(); end;
rule "core ends test" can_end_test() ==> end_test(); end;
rule "core drops test acknowledge" can_drop_test_acknowledge() ==> drop_test_acknowledge(); end;
rule "ring reset after scan takes effect" SCAN_START & scan_ring_reset_due ==> scan_ring_reset(); end;

ruleset hold_done: boolean; hold_acknowledge: boolean do
  rule "ring edge of the test crossing"
    TESTS & !ring_reset & (!hold_done | test_done_changed) & (!hold_acknowledge | test_acknowledge_changed)
  ==>
    ring_edge(hold_done, hold_acknowledge);
  end;
end;

-- Stimulus
ruleset t: Tile; q: Quad; w: boolean do
  rule "upstream offers quad"
    OFFER_QUADS & !quad_port.full & chip = CHIP_RUN & (w | TEST_ONLY_QUADS) & !after_scan
  ==>
  begin
    quad_port.full := true;
    quad_port.tile := t;
    quad_port.quad := q;
    quad_port.writes := w;
  end;
end;

rule "chip sends flush"
  chip = CHIP_RUN & !broadcast_port.full & !after_scan
==>
begin
  broadcast_port.full := true;
  broadcast_port.operation := OP_FLUSH;
  broadcast_done := false;
  chip_saw_reset := core_reset;
  chip_writeback_last := false;
  chip := CHIP_FLUSH_WAIT;
end;

-- The crossbar stops before the clear, so no quad is left on the port.
rule "chip sends clear"
  chip = CHIP_RUN & !broadcast_port.full & (CLEAR_WITH_QUAD_PENDING | !quad_port.full) & !after_scan
==>
begin
  broadcast_port.full := true;
  broadcast_port.operation := OP_CLEAR;
  broadcast_done := false;
  chip_saw_reset := core_reset;
  chip_clear_value := active_clear;
  chip_writeback_last := false;
  chip := CHIP_CLEAR_WAIT;
end;

-- The crossbar stops before the discard too, so the last quads of the pass are not accepted after it.
rule "chip sends discard"
  DISCARDS & chip = CHIP_RUN & !broadcast_port.full & (DISCARD_WITH_QUAD_PENDING | !quad_port.full) & !after_scan
==>
begin
  broadcast_port.full := true;
  broadcast_port.operation := OP_DISCARD;
  broadcast_done := false;
  chip_saw_reset := core_reset;
  quad_ahead_of_discard := quad_port.full;
  chip_writeback_last := false;
  chip := CHIP_DISCARD_WAIT;
end;

-- The crossbar stops before a write-back, so that L2 gets the tiles as the quads before it left them.
rule "chip sends write-back"
  WRITEBACKS & chip = CHIP_RUN & !broadcast_port.full & (WRITEBACK_WITH_QUAD_PENDING | !quad_port.full)
  & !after_scan
==>
begin
  broadcast_port.full := true;
  broadcast_port.operation := OP_WRITEBACK;
  broadcast_done := false;
  chip_saw_reset := core_reset;
  chip_writeback_last := true;
  chip := CHIP_WRITEBACK_WAIT;
end;

-- A second broadcast while the chip waits, before the count has moved on
ruleset o: Operation do
  rule "chip sends second broadcast"
    SECOND_BROADCASTS & (o != OP_DISCARD | DISCARDS) & (o != OP_WRITEBACK | WRITEBACKS)
    & !chip_second_sent & !broadcast_port.full
    & (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT | chip = CHIP_WRITEBACK_WAIT)
    & (o = OP_FLUSH | !quad_port.full)
  ==>
  begin
    broadcast_port.full := true;
    broadcast_port.operation := o;
    chip_second_sent := true;
    chip_writeback_last := o = OP_WRITEBACK;
    if core_reset then chip_saw_reset := true; end;
    if o = OP_CLEAR & chip != CHIP_CLEAR_WAIT then
      chip_clear_value := active_clear;
      chip := CHIP_CLEAR_WAIT;
    end;
  end;
end;

-- Writes to the staging registers and COMMIT while a test is pending are refused and change nothing.
ruleset v: Value do
  rule "software writes clear value"
    COMMITS & !ring_reset & !after_scan & !pending() & !test_pending() & staging_clear != v
  ==>
    staging_clear := v;
  end;
end;

rule "software writes commit"
  COMMITS & !ring_reset & !after_scan & !pending() & !test_pending()
==>
begin
  request := true;
  commit_value := staging_clear;
end;

rule "software writes BIST_CTRL"
  TESTS & !ring_reset & !after_scan
==>
begin
  if test_pending() | pending() then
    refuse_test_write();
  else
    accept_test_write();
  end;
end;

rule "core reset starts"
  !core_reset
==>
begin
  cover "core reset during a test" !TESTS | test_running;
  core_reset := true;
  reset_core();
  reset_l2_port();
  for t: Tile do newest[t] := memory[t]; end;
  if chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT | chip = CHIP_WRITEBACK_WAIT then
    chip_saw_reset := true;
  end;
end;

rule "ring reset starts"
  (COMMITS | TESTS) & !ring_reset & !scan_ring_reset_due
==>
begin
  ring_reset := true;
  request := false;
  acknowledge_sync := false;
  reset_ring_test();
end;

-- Quiet: every transfer, broadcast and commit finished
function quiet(): boolean;
begin
  return !core_reset & !ring_reset & drained() & !quad_port.full & !broadcast_port.full
       & !flush_pending & !clear_pending & !discard_pending & !writeback_pending & !writeback_mode
       & chip = CHIP_RUN & l2_idle()
       & !request & !request_sync & !acknowledge & !acknowledge_sync
       & (!TESTS | (!test_request & !test_request_sync & !test_acknowledge & !test_acknowledge_meta
                    & !test_acknowledge_sync & !test_running & done_meta = test_done & done_sync = test_done
                    & done_last = test_done & (!test_done | result_copied) & !scan_ring_reset_due));
end;

-- Drain without new stimulus or resets
rule "drain"
  !quiet()
==>
var steps: 0..DRAIN_STEPS;
begin
  steps := 0;
  while !quiet() & steps < DRAIN_STEPS do
    if can_release_core_reset() then release_core_reset();
    elsif can_release_ring_reset() then release_ring_reset();
    elsif SCAN_START & scan_ring_reset_due then scan_ring_reset();
    elsif TESTS & !ring_reset & ring_edge_changes() then ring_edge(false, false);
    elsif can_sync_test_request() then sync_test_request();
    elsif can_drop_test_acknowledge() then drop_test_acknowledge();
    elsif can_end_test() then end_test();
    elsif can_sync_request() then sync_request();
    elsif can_drop_acknowledge() then drop_acknowledge();
    elsif can_sync_acknowledge() then sync_acknowledge();
    elsif can_drop_request() then drop_request();
    elsif can_l2_accept_wreq() then l2_accept_wreq();
    elsif can_l2_accept_write_beat() then l2_accept_write_beat();
    elsif can_l2_accept_rreq() then l2_accept_rreq();
    elsif can_l2_send_read_beat() then l2_send_read_beat();
    elsif can_take_read_beat() then take_read_beat();
    elsif can_send_wreq() then send_wreq();
    elsif can_send_write_beat() then send_write_beat();
    elsif can_finish_evict() then finish_evict();
    elsif can_send_rreq() then send_rreq();
    elsif can_take_broadcast() then take_broadcast();
    elsif can_look_up() then look_up();
    elsif can_copy() then copy();
    elsif can_flush() then flush_step();
    elsif can_clear() then clear_step();
    elsif can_discard() then discard_step();
    elsif can_start_writeback() then start_writeback();
    elsif can_step_writeback() then step_writeback();
    elsif can_start_test() then start_test();
    elsif can_accept_quad() then accept_quad();
    elsif can_chip_end_wait() then chip_end_wait();
    elsif can_chip_clear_l2() then chip_clear_l2();
    else
      error "no action can run: deadlock";
    end;
    steps := steps + 1;
  end;
  assert quiet() "slice does not return to quiet";
end;

-- Scan shift leaves any value in the test's ring registers and in the core's fields. Without SCAN_START
-- every choice gives the same state after both resets.
ruleset scan_request: boolean; scan_commit: boolean; scan_acknowledge_meta: boolean;
        scan_acknowledge_sync: boolean; scan_done_meta: boolean; scan_done_sync: boolean;
        scan_done_last: boolean; scan_copied: boolean; scan_fields: boolean do
startstate "after both resets, or after scan"
begin
  undefine quad_port;
  quad_port.full := false;
  undefine broadcast_port;
  broadcast_port.full := false;
  chip := CHIP_RUN;
  undefine chip_clear_value;
  chip_saw_reset := false;
  chip_second_sent := false;
  undefine chip_writeback_last;
  quad_ahead_of_discard := false;

  -- test registers left by scan
  reset_ring_test();
  test_request := SCAN_START & scan_request;
  test_acknowledge_meta := SCAN_START & scan_acknowledge_meta;
  test_acknowledge_sync := SCAN_START & scan_acknowledge_sync;
  done_meta := SCAN_START & scan_done_meta;
  done_sync := SCAN_START & scan_done_sync;
  done_last := SCAN_START & scan_done_last;
  result_copied := SCAN_START & scan_copied;
  copy_final := result_copied;
  test_fields_final := SCAN_START & scan_fields;
  test_fields_current := false;
  test_request_sync := false;
  test_acknowledge := false;
  test_running := false;
  test_done := false;
  test_done_changed := false;
  test_acknowledge_changed := false;
  test_requested := false;
  after_scan := SCAN_START;
  scan_ring_reset_due := SCAN_START & !TEST_SCAN_CORE_RESET_ONLY;

  core_reset := SCAN_START;
  reset_core();
  broadcast_done := false;
  ring_reset := false;
  staging_clear := 0;
  request := SCAN_START & COMMITS & scan_commit;
  acknowledge_sync := false;
  undefine commit_value;
  reset_l2_port();
  for t: Tile do
    for q: Quad do memory[t][q] := 0; end;
  end;
  newest := memory;
  surface_clear_open := false;
end;
end;

-- Ownership and data
invariant "one cached copy per tile"
  forall a: Slot do forall b: Slot do
    (a != b & line[a].valid & line[b].valid) -> line[a].tile != line[b].tile
  end end;

invariant "cached copy holds the newest data"
  forall s: Slot do line[s].valid ->
    forall q: Quad do effective(s, q) = newest[line[s].tile][q] end
  end;

invariant "clean cached copy matches L2"
  forall s: Slot do (line[s].valid & !line[s].dirty) ->
    forall q: Quad do memory[line[s].tile][q] = newest[line[s].tile][q] end
  end;

invariant "uncached tile holds the newest data in L2"
  forall t: Tile do (!resident(t) & !write_in_flight(t) & !surface_clear_open) ->
    forall q: Quad do memory[t][q] = newest[t][q] end
  end;

-- Every broadcast taken is carried out before the slice is quiet
invariant "slice quiet with a broadcast owed"
  quiet() -> (!flush_owed & !writeback_owed);

-- Memory test
-- A copy taken before the last core reset may still read as done while the core's done bit, cleared by
-- that reset, passes the synchronizer. Scan leaves no such copy, so none may read as done before the core
-- leaves its first reset.
invariant "result read as done is the whole result of one test since the core reset"
  (TESTS & result_readable() & result_read_done())
  -> (copy_final & (copy_current | (!test_done & !after_scan)));

invariant "result read as done after a new request"
  (TESTS & result_readable() & result_read_done()) -> !result_owed;

invariant "slot valid during a test"
  (TESTS & test_running) -> forall s: Slot do !line[s].valid end;

cover "test waits for a miss" !TESTS | !OFFER_QUADS | (test_waiting() & mode != RUN);
cover "test waits for a broadcast" !TESTS | (test_waiting() & broadcast_waiting());
cover "broadcast waits for a test" !TESTS | (test_running & broadcast_waiting());
cover "commit waits for a test" !TESTS | !COMMITS | (test_running & commit_waiting());
cover "second test requested during a test" !TESTS | (test_running & test_request & !test_acknowledge);
cover "ring reset during a test" !TESTS | (ring_reset & test_running);
cover "result read as done" !TESTS | (result_readable() & result_read_done());
cover "earlier result read as done after a core reset" !TESTS | (result_readable() & result_read_done() & !copy_current);
