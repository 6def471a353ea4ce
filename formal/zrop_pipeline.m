-- Quilt-ZROP pipeline forwarding model

const
  -- sizes
  ROWS: 2;
  BANKS: 2;
  LEVELS: 2;
  CLEAR_LEVEL: 0;
  QUEUE_DEPTH: 2;
  OUT_DEPTH: 3;
  MAX_ID: 15;
  DRAIN_EDGES: 14;
  CHECK_DRAIN: true;
  DISCARDS: false;
  FLUSHES: true;
  WRITEBACKS: true;
  TESTS: false;
  STALE_VALUES: false;

  -- rejected designs, each must fail
  R1_LOAD_DURING_STALL: false;
  R3_CLEAR_AFTER_MERGE: false;
  DISCARD_WITH_READY_HIGH: false;
  DISCARD_BEFORE_WRITES: false;
  FILL_KEEPS_FLAGS: false;
  SKIP_ON_LAST_WRITTEN: false;
  EVICT_READS_BEAT_BANKS: false;
  TAKE_NEWEST_SOURCE: false;
  HELD_ONLY_WHEN_READ: false;
  WRITEBACK_CLEARS_FLAGS: false;
  TEST_WITH_READY_HIGH: false;
  TEST_BEFORE_WRITES: false;
  TEST_KEEPS_VALID: false;
  TEST_KEEPS_FLAGS: false;
  CAPTURE_KEEPS_COVER: false;

type
  Row: scalarset(ROWS);
  Bank: scalarset(BANKS);
  Level: 0..LEVELS-1;
  Id: 0..MAX_ID;
  Mask: array [Bank] of boolean;
  Data: array [Bank] of Level;
  Event: enum { NO_EVENT, DISCARD_EVENT, TEST_EVENT };

  Quad: record
    row: Row;
    mask: Mask;
  end;

  ReadStage: record
    valid: boolean;
    row: Row;
    mask: Mask;
    id: Id;
    flag: boolean;
    held: Mask;
    match1: boolean;
    take2: Mask;
    take3: Mask;
    take4: Mask;
  end;

  TestStage: record
    valid: boolean;
    row: Row;
    mask: Mask;
    id: Id;
    flag: boolean;
    held: Mask;
    take1: Mask;
  end;

  WriteStage: record
    valid: boolean;
    row: Row;
    mask: Mask;
    id: Id;
    held: Mask;
    data: Data;
  end;

  Written: record
    valid: boolean;
    row: Row;
    held: Mask;
    data: Data;
  end;

var
  queue_count: 0..QUEUE_DEPTH;
  s2: ReadStage;
  bank_out: Data;
  read_pending: boolean;
  s3: TestStage;
  s3_data: Data;
  s4: WriteStage;
  last_written: Written;
  out_id: array [0..OUT_DEPTH-1] of Id;
  out_count: 0..OUT_DEPTH;
  sram: array [Row] of Data;
  flag: array [Row] of boolean;
  reference: array [Row] of Data;
  l2: array [Row] of Data;
  in_flight: Id;
  tile_valid: boolean;
  tile_dirty: boolean;
  pending: Event;
  ready_closed: boolean;
  test_running: boolean;
  mask_loaded: boolean;
  last_cover: Mask;

-- Sample values
function clear_row(): Data;
var d: Data;
begin
  for b: Bank do d[b] := CLEAR_LEVEL; end;
  return d;
end;

function update(old: Data; mask: Mask): Data;
var d: Data;
begin
  d := old;
  for b: Bank do
    if mask[b] then d[b] := (old[b] + 1) % LEVELS; end;
  end;
  return d;
end;

-- S2 row: clear substitution into bank data, then the two-ahead and three-ahead sources
function s2_row(): Data;
var d: Data;
begin
  d := bank_out;
  if s2.flag & !R3_CLEAR_AFTER_MERGE then d := clear_row(); end;
  for b: Bank do
    if !STALE_VALUES & !s2.held[b] then undefine d[b]; end;
    if s2.take2[b] then
      assert s4.valid & s4.row = s2.row "two-ahead source is not in the S4 register";
      d[b] := s4.data[b];
    elsif s2.take3[b] then
      assert last_written.valid & last_written.row = s2.row "three-ahead source is not in the last-written register";
      d[b] := last_written.data[b];
    elsif s2.take4[b] then
      d[b] := last_written.data[b];
    end;
  end;
  return d;
end;

-- S3 row: take from the S4 register
function s3_row(): Data;
var d: Data;
begin
  d := s3_data;
  for b: Bank do
    if s3.take1[b] then
      assert s4.valid & s4.row = s3.row "one-ahead source is not in the S4 register";
      d[b] := s4.data[b];
    end;
  end;
  if s3.flag & R3_CLEAR_AFTER_MERGE then d := clear_row(); end;
  return d;
end;

-- Drop the tile on a discard or a memory test
-- L2 is not kept while the tile is dirty, so a dropped tile takes the old data of the start from L2. The SRAM
-- and the flags of an invalid tile are never read before the fill writes them.
procedure drop_tile();
begin
  tile_valid := false;
  tile_dirty := false;
  for r: Row do
    for b: Bank do l2[r][b] := (CLEAR_LEVEL + 1) % LEVELS; end;
    reference[r] := l2[r];
    if !STALE_VALUES then
      undefine sram[r];
      undefine flag[r];
    end;
  end;
end;

function event_allowed(event: Event): boolean;
begin
  switch event
  case DISCARD_EVENT: return DISCARDS & pending = NO_EVENT;
  case TEST_EVENT: return TESTS & pending = NO_EVENT;
  else return true;
  end;
end;

-- Write-back: evict every row of a dirty tile through the bank outputs and keep the tile with its flags
procedure write_back();
var sent: Data;
begin
  if tile_valid & tile_dirty then
    for r: Row do
      for b: Bank do
        if !flag[r] then bank_out[b] := sram[r][b]; end;
      end;
      if flag[r] then sent := clear_row(); else sent := bank_out; end;
      for b: Bank do
        assert sent[b] = reference[r][b] "evicted beat differs from the newest write";
      end;
      l2[r] := sent;
    end;
    if !STALE_VALUES then undefine bank_out; end;
    tile_dirty := false;
  end;
  if WRITEBACK_CLEARS_FLAGS then
    for r: Row do flag[r] := false; end;
  end;
end;

-- An evict-path read of the memory test loads S3 with no covered sample
procedure capture();
begin
  if !s3.valid then
    if !STALE_VALUES then undefine s3; end;
    s3.valid := false;
    for b: Bank do
      if CAPTURE_KEEPS_COVER then s3.mask[b] := last_cover[b]; else s3.mask[b] := false; end;
    end;
  end;
end;

-- Boundary edge of the memory test: every tile dropped, flags and dirty bit cleared, the banks overwritten
-- The test's last background is taken as the clear level, which differs from the old data of a dropped tile.
procedure boundary();
var kept: array [Row] of boolean;
begin
  kept := flag;
  drop_tile();
  if TEST_KEEPS_VALID then tile_valid := true; end;
  for r: Row do
    if TEST_KEEPS_FLAGS then flag[r] := kept[r]; else flag[r] := false; end;
    if STALE_VALUES then sram[r] := clear_row(); end;
  end;
  if STALE_VALUES then bank_out := clear_row(); else undefine bank_out; end;
  capture();
  test_running := true;
  mask_loaded := false;
end;

-- One edge of a running memory test, after the pipeline's own edge
-- At the mask clear S4 takes the lanes of the last capture with its row address forced, and the mask element
-- then writes every bank with the OR of that row's flag and the S4 mask. The test ends at the step after.
procedure test_progress(step: boolean; row: Row);
begin
  capture();
  if step & !mask_loaded then
    if !STALE_VALUES then undefine s4; end;
    s4.valid := false;
    s4.mask := s3.mask;
    s4.row := row;
    for b: Bank do
      assert !flag[s4.row] & !s4.mask[b] "mask element writes a bank bit";
    end;
    mask_loaded := true;
  elsif step then
    test_running := false;
    mask_loaded := false;
    if !STALE_VALUES then
      undefine s3;
      s3.valid := false;
      undefine s4;
      s4.valid := false;
    end;
    ready_closed := pending != NO_EVENT;
  end;
end;

-- Front enable: a quad in Q, a valid tile and room in the output buffer
function looks_up(): boolean;
begin
  return queue_count > 0 & tile_valid
         & (R1_LOAD_DURING_STALL ? out_count < OUT_DEPTH | !s2.valid
                                 : out_count + (s4.valid & out_count < OUT_DEPTH ? 1 : 0) < OUT_DEPTH);
end;

-- One core_clk edge
-- The quad's position and coverage are chosen when it is looked up in S1,
-- because nothing ahead of S1 reads them, so the skid buffer only counts quads.
procedure clock(offer: boolean; head: Quad; ready: boolean; event: Event);
var
  fill: boolean;
  act: boolean;
  ready_ignored: boolean;
  before_writes: boolean;
  back: boolean;
  front: boolean;
  push: boolean;
  pop: boolean;
  accept: boolean;
  head_flag: boolean;
  match1: boolean;
  match2: boolean;
  match3: boolean;
  match4: boolean;
  supplied: boolean;
  read: Mask;
  next_s2: ReadStage;
  next_out: Data;
  next_s3: TestStage;
  next_s3_data: Data;
  next_s4: WriteStage;
  expected: Data;
begin
  -- stage enables from registered state only
  back := out_count < OUT_DEPTH;
  push := back & s4.valid;
  pop := out_count > 0 & ready;
  accept := offer & queue_count < QUEUE_DEPTH & !ready_closed;
  if !R1_LOAD_DURING_STALL then
    assert read_pending -> back "S2 stalls with read data in flight";
  end;

  -- hold Q and S1 on a miss until S2 to S4 are empty, then fill and clear the forwarding sources
  front := looks_up();
  fill := queue_count > 0 & !tile_valid & !s2.valid & !s3.valid & !s4.valid & !read_pending;

  -- discard, write-back or memory test on a drained pipeline once quad_ready is low
  ready_ignored := (pending = DISCARD_EVENT & DISCARD_WITH_READY_HIGH) | (pending = TEST_EVENT & TEST_WITH_READY_HIGH);
  before_writes := (pending = DISCARD_EVENT & DISCARD_BEFORE_WRITES) | (pending = TEST_EVENT & TEST_BEFORE_WRITES);
  act := pending != NO_EVENT & (ready_closed | ready_ignored) & queue_count = 0
       & (before_writes | (!s2.valid & !s3.valid & !s4.valid));
  cover "quad accepted while a memory test is pending" !TESTS | accept & pending = TEST_EVENT;
  cover "memory test starts with results waiting" !TESTS | act & pending = TEST_EVENT & out_count > 0;
  cover "result delivered during a memory test" !TESTS | pop & test_running;
  if act & accept then
    if pending = DISCARD_EVENT then
      error "quad accepted before the discard is processed after it";
    else
      error "quad accepted before the memory test is processed after it";
    end;
  end;

  -- S1 to S2: match the quads ahead, choose per bank the newest source that holds it
  next_s2 := s2;
  if back then
    undefine next_s2;
    next_s2.valid := false;
  end;
  next_out := bank_out;
  for b: Bank do read[b] := false; end;
  if front then
    head_flag := flag[head.row];
    match1 := s2.valid & s2.row = head.row;
    match2 := s3.valid & s3.row = head.row;
    match3 := s4.valid & s4.row = head.row;
    match4 := SKIP_ON_LAST_WRITTEN & last_written.valid & last_written.row = head.row;
    next_s2.valid := true;
    next_s2.row := head.row;
    next_s2.mask := head.mask;
    next_s2.id := in_flight - queue_count;
    next_s2.flag := head_flag;
    next_s2.match1 := match1;
    if STALE_VALUES then last_cover := head.mask; end;
    cover "flagged row of a clean tile looked up" head_flag & !tile_dirty | !WRITEBACKS;
    for b: Bank do
      if TAKE_NEWEST_SOURCE then
        next_s2.take2[b] := !match1 & match2;
        next_s2.take3[b] := !match1 & !match2 & match3;
      else
        next_s2.take2[b] := !(match1 & s2.held[b]) & match2 & s3.held[b];
        next_s2.take3[b] := !(match1 & s2.held[b]) & !(match2 & s3.held[b]) & match3 & s4.held[b];
      end;
      next_s2.take4[b] := !(match1 & s2.held[b]) & !(match2 & s3.held[b]) & !(match3 & s4.held[b])
                          & match4 & last_written.held[b];
      supplied := (match1 & s2.held[b]) | (match2 & s3.held[b]) | (match3 & s4.held[b])
                  | (match4 & last_written.held[b]);

      -- read a covered bank of a quad whose flag is clear and that no source supplies
      read[b] := head.mask[b] & !head_flag & !supplied;
      if HELD_ONLY_WHEN_READ then
        next_s2.held[b] := read[b] | head_flag;
      else
        next_s2.held[b] := read[b] | head_flag | supplied;
      end;

      -- show each source supplying a covered bank, and the case of the rejected fourth source
      cover "covered bank taken from the one-ahead quad" head.mask[b] & match1 & s2.held[b];
      cover "covered bank taken from the two-ahead quad" head.mask[b] & next_s2.take2[b];
      cover "covered bank taken from the three-ahead quad" head.mask[b] & next_s2.take3[b];
      cover "uncovered bank taken from a quad ahead" !head.mask[b] & supplied;
      cover "covered bank read while the last-written register holds it" read[b]
        & last_written.valid & last_written.row = head.row & last_written.held[b];
    end;
  end;

  -- bank output registers change only on a read of their bank, with old data on a same-row write
  for b: Bank do
    if read[b] then
      next_out[b] := sram[head.row][b];
    elsif !STALE_VALUES then
      undefine next_out[b];
    end;
  end;

  -- S2 to S3, with the one-ahead selects registered from the held bits in S3
  next_s3 := s3;
  next_s3_data := s3_data;
  if back then
    undefine next_s3;
    next_s3.valid := false;
    if s2.valid then
      next_s3.valid := true;
      next_s3.row := s2.row;
      next_s3.mask := s2.mask;
      next_s3.id := s2.id;
      next_s3.held := s2.held;
      assert s2.match1 -> s3.valid & s3.row = s2.row "one-ahead source is not in the S3 register";
      for b: Bank do
        if TAKE_NEWEST_SOURCE then
          next_s3.take1[b] := s2.match1;
        else
          next_s3.take1[b] := s2.match1 & s3.held[b];
        end;
      end;
      if R3_CLEAR_AFTER_MERGE then next_s3.flag := s2.flag; else next_s3.flag := false; end;
    end;
  end;
  if R1_LOAD_DURING_STALL then
    if read_pending then next_s3_data := s2_row(); end;
    if back & !s2.valid then undefine next_s3_data; end;
  elsif back then
    if s2.valid then next_s3_data := s2_row(); else undefine next_s3_data; end;
  end;

  -- S3 to S4, covered and held banks checked against the sequential result
  next_s4 := s4;
  if back then
    undefine next_s4;
    next_s4.valid := false;
    if s3.valid then
      expected := update(reference[s3.row], s3.mask);
      next_s4.valid := true;
      next_s4.row := s3.row;
      next_s4.mask := s3.mask;
      next_s4.id := s3.id;
      next_s4.held := s3.held;
      next_s4.data := update(s3_row(), s3.mask);
      for b: Bank do
        assert s3.mask[b] -> next_s4.data[b] = expected[b] "covered sample does not see the newest write";
        assert s3.held[b] -> next_s4.data[b] = expected[b] "held bank differs from the newest write";
      end;
      reference[s3.row] := expected;
    end;
  end;

  -- S4 write: masked banks, or the whole row while the flag is set
  if push then
    cover "whole-row write of a flagged quad" flag[s4.row];
    for b: Bank do
      if flag[s4.row] | s4.mask[b] then
        sram[s4.row][b] := s4.data[b];
      end;
    end;
    flag[s4.row] := false;
    if exists b: Bank do s4.mask[b] end then
      tile_dirty := true;
      if tile_valid then undefine l2; end;
    end;
    last_written.valid := true;
    last_written.row := s4.row;
    last_written.held := s4.held;
    last_written.data := s4.data;
  end;

  -- keep the last-written register only for the quad read at this edge, its one user
  if !STALE_VALUES & !(front & push) then
    undefine last_written;
    last_written.valid := false;
  end;

  -- output buffer, delivered in order exactly once
  if pop then
    assert out_id[0] = 0 "result delivered out of order or twice";
    for i: 0..OUT_DEPTH-2 do
      if i + 1 < out_count then out_id[i] := out_id[i+1]; else undefine out_id[i]; end;
    end;
    undefine out_id[OUT_DEPTH-1];
    out_count := out_count - 1;
  end;
  if push then
    out_id[out_count] := s4.id;
    out_count := out_count + 1;
  end;

  -- input skid buffer
  if front then queue_count := queue_count - 1; end;
  if accept then
    queue_count := queue_count + 1;
    in_flight := in_flight + 1;
  end;

  -- fill from L2, every bank of every row
  if fill then
    for r: Row do
      sram[r] := l2[r];
      if !FILL_KEEPS_FLAGS then flag[r] := false; end;
    end;
    undefine last_written;
    last_written.valid := false;
    tile_valid := true;
    tile_dirty := false;
  end;

  -- quad_ready is registered, so it falls one edge after the discard, write-back or test is pending
  ready_closed := pending != NO_EVENT | test_running;

  -- registers
  s2 := next_s2;
  bank_out := next_out;
  read_pending := front;
  s3 := next_s3;
  s3_data := next_s3_data;
  s4 := next_s4;

  -- invalidate the tile on a discard, keeping the flags, or start the memory test
  if act then
    if pending = DISCARD_EVENT then drop_tile(); else boundary(); end;
    pending := NO_EVENT;
  elsif event != NO_EVENT then
    pending := event;
  end;

  -- renumber so the next result to deliver is id 0
  if pop then
    in_flight := in_flight - 1;
    if s2.valid then s2.id := s2.id - 1; end;
    if s3.valid then s3.id := s3.id - 1; end;
    if s4.valid then s4.id := s4.id - 1; end;
    for i: 0..OUT_DEPTH-1 do
      if i < out_count then out_id[i] := out_id[i] - 1; end;
    end;
  end;
end;

function memory_matches(): boolean;
begin
  for r: Row do
    for b: Bank do
      if tile_valid & (flag[r] ? CLEAR_LEVEL : sram[r][b]) != reference[r][b] then return false; end;
      if !tile_valid & l2[r][b] != reference[r][b] then return false; end;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  return queue_count = 0 & !s2.valid & !s3.valid & !s4.valid;
end;

-- Stimulus
ruleset offer: boolean; ready: boolean; event: Event do
  rule "edge without lookup"
    !test_running & !looks_up() & !(offer & event != NO_EVENT) & event_allowed(event)
  ==>
  var head: Quad;
  begin
    undefine head;
    clock(offer, head, ready, event);
  end;
end;

ruleset offer: boolean; ready: boolean; event: Event; row: Row do
  rule "edge looking up a quad covering nothing"
    !test_running & looks_up() & !(offer & event != NO_EVENT) & event_allowed(event)
  ==>
  var head: Quad;
  begin
    head.row := row;
    for b: Bank do head.mask[b] := false; end;
    clock(offer, head, ready, event);
  end;

  rule "edge looking up a quad covering every bank"
    !test_running & looks_up() & !(offer & event != NO_EVENT) & event_allowed(event)
  ==>
  var head: Quad;
  begin
    head.row := row;
    for b: Bank do head.mask[b] := true; end;
    clock(offer, head, ready, event);
  end;
end;

ruleset offer: boolean; ready: boolean; event: Event; row: Row; bank: Bank do
  rule "edge looking up a quad covering one bank"
    !test_running & looks_up() & !(offer & event != NO_EVENT) & event_allowed(event)
  ==>
  var head: Quad;
  begin
    head.row := row;
    for b: Bank do head.mask[b] := b = bank; end;
    clock(offer, head, ready, event);
  end;
end;

-- A memory test holds quad_ready low, so nothing is looked up and no quad is offered while it runs.
ruleset ready: boolean do
  rule "edge of a memory test"
    test_running
  ==>
  var
    head: Quad;
    row: Row;
  begin
    undefine head;
    undefine row;
    clock(false, head, ready, NO_EVENT);
    test_progress(false, row);
  end;
end;

ruleset ready: boolean; row: Row do
  rule "edge of a memory test that reaches its next step"
    test_running
  ==>
  var head: Quad;
  begin
    undefine head;
    clock(false, head, ready, NO_EVENT);
    test_progress(true, row);
  end;
end;

function quiet(): boolean;
begin
  return drained() & out_count = 0 & pending = NO_EVENT & !test_running;
end;

-- Drain with res_ready high and no quads
-- Quads still in Q are looked up as covering nothing on one row. The state is
-- put back afterwards, so the rule only checks and adds no states.
rule "drain"
  CHECK_DRAIN & !quiet()
==>
var
  head: Quad;
  row: Row;
  saved_queue_count: 0..QUEUE_DEPTH;
  saved_s2: ReadStage;
  saved_bank_out: Data;
  saved_read_pending: boolean;
  saved_s3: TestStage;
  saved_s3_data: Data;
  saved_s4: WriteStage;
  saved_last_written: Written;
  saved_out_id: array [0..OUT_DEPTH-1] of Id;
  saved_out_count: 0..OUT_DEPTH;
  saved_sram: array [Row] of Data;
  saved_flag: array [Row] of boolean;
  saved_reference: array [Row] of Data;
  saved_l2: array [Row] of Data;
  saved_in_flight: Id;
  saved_tile_valid: boolean;
  saved_tile_dirty: boolean;
  saved_pending: Event;
  saved_ready_closed: boolean;
  saved_test_running: boolean;
  saved_mask_loaded: boolean;
  saved_last_cover: Mask;
begin
  saved_queue_count := queue_count;
  saved_s2 := s2;
  saved_bank_out := bank_out;
  saved_read_pending := read_pending;
  saved_s3 := s3;
  saved_s3_data := s3_data;
  saved_s4 := s4;
  saved_last_written := last_written;
  saved_out_id := out_id;
  saved_out_count := out_count;
  saved_sram := sram;
  saved_flag := flag;
  saved_reference := reference;
  saved_l2 := l2;
  saved_in_flight := in_flight;
  saved_tile_valid := tile_valid;
  saved_tile_dirty := tile_dirty;
  saved_pending := pending;
  saved_ready_closed := ready_closed;
  saved_test_running := test_running;
  saved_mask_loaded := mask_loaded;
  saved_last_cover := last_cover;

  -- step with fixed stimulus
  for r: Row do
    head.row := r;
    row := r;
  end;
  for b: Bank do head.mask[b] := false; end;
  for i: 1..DRAIN_EDGES do
    if test_running then
      clock(false, head, true, NO_EVENT);
      test_progress(true, row);
    elsif !quiet() then
      clock(false, head, true, NO_EVENT);
    end;
  end;
  assert quiet() "pipeline does not drain with res_ready high";

  -- restore the state
  queue_count := saved_queue_count;
  s2 := saved_s2;
  bank_out := saved_bank_out;
  read_pending := saved_read_pending;
  s3 := saved_s3;
  s3_data := saved_s3_data;
  s4 := saved_s4;
  last_written := saved_last_written;
  out_id := saved_out_id;
  out_count := saved_out_count;
  sram := saved_sram;
  flag := saved_flag;
  reference := saved_reference;
  l2 := saved_l2;
  in_flight := saved_in_flight;
  tile_valid := saved_tile_valid;
  tile_dirty := saved_tile_dirty;
  pending := saved_pending;
  ready_closed := saved_ready_closed;
  test_running := saved_test_running;
  mask_loaded := saved_mask_loaded;
  last_cover := saved_last_cover;
end;

-- Clear broadcast acts on a drained pipeline
rule "clear"
  drained() & tile_valid
==>
begin
  for r: Row do
    flag[r] := true;
    reference[r] := clear_row();
  end;
  tile_dirty := true;
  undefine l2;
end;

-- Write-back broadcast on a drained pipeline
rule "write-back"
  WRITEBACKS & drained() & tile_valid & tile_dirty
==>
begin
  cover "write-back of a tile with a flagged row" exists r: Row do flag[r] end;
  cover "write-back of a tile with a row whose flag is clear" exists r: Row do !flag[r] end;
  cover "write-back with results waiting" out_count > 0;
  write_back();
end;

-- Flush broadcast on a drained pipeline: evict every row, then invalidate the tile
-- The rows go out in either order, and the beat of each row that is sent first is
-- either bank, so that the order adds no asymmetry.
ruleset first: Row; beat: Bank do
  rule "flush"
    FLUSHES & drained() & tile_valid
  ==>
  var
    row: Row;
    sent: Data;
  begin
    -- a clean tile is dropped without a write-back
    for pass: 0..1 do
      for r: Row do
        if tile_dirty & (pass = 0) = (r = first) then
          row := r;
          cover "evict of a flagged row" flag[row];
          cover "evict of a row whose flag is clear" !flag[row];

          -- read every bank of a row whose flag is clear, and none of a flagged row
          for b: Bank do
            if !flag[row] & (!EVICT_READS_BEAT_BANKS | b = beat) then bank_out[b] := sram[row][b]; end;
          end;
          if flag[row] then sent := clear_row(); else sent := bank_out; end;
          for b: Bank do
            assert sent[b] = reference[row][b] "evicted beat differs from the newest write";
          end;
          l2[row] := sent;
        end;
      end;
    end;
    cover "flush of a clean tile" !tile_dirty | !WRITEBACKS;
    if !STALE_VALUES then undefine bank_out; end;
    tile_valid := false;
    tile_dirty := false;
  end;
end;

-- Start just after a clear, with old data in the SRAM, its outputs and L2
startstate "cleared with old data"
begin
  queue_count := 0;
  undefine s2;
  s2.valid := false;
  read_pending := false;
  undefine s3;
  s3.valid := false;
  undefine s3_data;
  undefine s4;
  s4.valid := false;
  undefine last_written;
  last_written.valid := false;
  undefine out_id;
  out_count := 0;
  in_flight := 0;
  tile_valid := true;
  tile_dirty := true;
  pending := NO_EVENT;
  ready_closed := false;
  test_running := false;
  mask_loaded := false;
  for b: Bank do last_cover[b] := false; end;
  if !STALE_VALUES then undefine last_cover; end;
  for b: Bank do bank_out[b] := (CLEAR_LEVEL + 1) % LEVELS; end;
  if !STALE_VALUES then undefine bank_out; end;
  for r: Row do
    for b: Bank do
      sram[r][b] := (CLEAR_LEVEL + 1) % LEVELS;
      l2[r][b] := (CLEAR_LEVEL + 1) % LEVELS;
    end;
    flag[r] := true;
    reference[r] := clear_row();
  end;
  undefine l2;
end;

invariant "SRAM and flags hold the sequential result when drained, L2 when not cached"
  drained() -> memory_matches();

invariant "clean tile matches L2 when drained"
  drained() & tile_valid & !tile_dirty -> forall r: Row do forall b: Bank do l2[r][b] = reference[r][b] end end;

invariant "ids match the count in flight"
  in_flight = queue_count + (s2.valid ? 1 : 0) + (s3.valid ? 1 : 0) + (s4.valid ? 1 : 0) + out_count;
