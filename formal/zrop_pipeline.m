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

type
  Row: scalarset(ROWS);
  Bank: scalarset(BANKS);
  Level: 0..LEVELS-1;
  Id: 0..MAX_ID;
  Mask: array [Bank] of boolean;
  Data: array [Bank] of Level;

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
  discard_pending: boolean;
  ready_closed: boolean;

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
procedure clock(offer: boolean; head: Quad; ready: boolean; discard: boolean);
var
  fill: boolean;
  act: boolean;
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

  -- discard on a drained pipeline once quad_ready is low
  if DISCARD_BEFORE_WRITES then
    act := discard_pending & ready_closed & queue_count = 0;
  else
    act := discard_pending & (ready_closed | DISCARD_WITH_READY_HIGH)
         & queue_count = 0 & !s2.valid & !s3.valid & !s4.valid;
  end;
  if act & accept then error "quad accepted before the discard is processed after it"; end;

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

    -- forget the L2 copy where only a flush can drop the tile, because the flush rewrites it
    if !DISCARDS then undefine l2; end;
  end;

  -- quad_ready is registered, so it falls one edge after the discard is pending
  ready_closed := discard_pending;

  -- invalidate the tile on a discard, keeping the flags
  if act then
    tile_valid := false;
    for r: Row do reference[r] := l2[r]; end;
    discard_pending := false;
  elsif discard then
    discard_pending := true;
  end;

  -- registers
  s2 := next_s2;
  bank_out := next_out;
  read_pending := front;
  s3 := next_s3;
  s3_data := next_s3_data;
  s4 := next_s4;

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
ruleset offer: boolean; ready: boolean; discard: boolean do
  rule "edge without lookup"
    !looks_up() & !(offer & discard) & (DISCARDS | !discard)
  ==>
  var head: Quad;
  begin
    undefine head;
    clock(offer, head, ready, discard);
  end;
end;

ruleset offer: boolean; ready: boolean; discard: boolean; row: Row do
  rule "edge looking up a quad covering nothing"
    looks_up() & !(offer & discard) & (DISCARDS | !discard)
  ==>
  var head: Quad;
  begin
    head.row := row;
    for b: Bank do head.mask[b] := false; end;
    clock(offer, head, ready, discard);
  end;

  rule "edge looking up a quad covering every bank"
    looks_up() & !(offer & discard) & (DISCARDS | !discard)
  ==>
  var head: Quad;
  begin
    head.row := row;
    for b: Bank do head.mask[b] := true; end;
    clock(offer, head, ready, discard);
  end;
end;

ruleset offer: boolean; ready: boolean; discard: boolean; row: Row; bank: Bank do
  rule "edge looking up a quad covering one bank"
    looks_up() & !(offer & discard) & (DISCARDS | !discard)
  ==>
  var head: Quad;
  begin
    head.row := row;
    for b: Bank do head.mask[b] := b = bank; end;
    clock(offer, head, ready, discard);
  end;
end;

-- Drain with res_ready high and no quads
-- Quads still in Q are looked up as covering nothing on one row. The state is
-- put back afterwards, so the rule only checks and adds no states.
rule "drain"
  CHECK_DRAIN & !(drained() & out_count = 0 & !discard_pending)
==>
var
  head: Quad;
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
  saved_discard_pending: boolean;
  saved_ready_closed: boolean;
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
  saved_discard_pending := discard_pending;
  saved_ready_closed := ready_closed;

  -- step with fixed stimulus
  for r: Row do head.row := r; end;
  for b: Bank do head.mask[b] := false; end;
  for i: 1..DRAIN_EDGES do
    if !(drained() & out_count = 0 & !discard_pending) then clock(false, head, true, false); end;
  end;
  assert drained() & out_count = 0 & !discard_pending "pipeline does not drain with res_ready high";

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
  discard_pending := saved_discard_pending;
  ready_closed := saved_ready_closed;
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
    for pass: 0..1 do
      for r: Row do
        if (pass = 0) = (r = first) then
          row := r;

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
    if !STALE_VALUES then undefine bank_out; end;
    tile_valid := false;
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
  discard_pending := false;
  ready_closed := false;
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
  if !DISCARDS then undefine l2; end;
end;

invariant "SRAM and flags hold the sequential result when drained, L2 when not cached"
  drained() -> memory_matches();

-- A flush keeps the flags until the fill, so with flushes alone these show what was evicted.
cover "evict of a flagged row" !FLUSHES | !tile_valid & exists r: Row do flag[r] end;
cover "evict of a row whose flag is clear" !FLUSHES | !tile_valid & exists r: Row do !flag[r] end;

invariant "ids match the count in flight"
  in_flight = queue_count + (s2.valid ? 1 : 0) + (s3.valid ? 1 : 0) + (s4.valid ? 1 : 0) + out_count;
