-- Quilt-ZROP pipeline forwarding model

const
  -- sizes
  ROWS: 2;
  FIELDS: 2;
  LEVELS: 2;
  CLEAR_LEVEL: 0;
  QUEUE_DEPTH: 2;
  OUT_DEPTH: 3;
  MAX_ID: 15;
  DRAIN_EDGES: 14;
  CHECK_DRAIN: true;
  DISCARDS: true;

  -- rejected designs, each must fail
  R1_LOAD_DURING_STALL: false;
  R3_CLEAR_AFTER_MERGE: false;
  DISCARD_WITH_READY_HIGH: false;
  DISCARD_BEFORE_WRITES: false;
  FILL_KEEPS_FLAGS: false;

type
  Row: scalarset(ROWS);
  Field: scalarset(FIELDS);
  Level: 0..LEVELS-1;
  Id: 0..MAX_ID;
  Mask: array [Field] of boolean;
  Data: array [Field] of Level;

  Entry: record
    row: Row;
    mask: Mask;
    id: Id;
  end;

  ReadStage: record
    valid: boolean;
    row: Row;
    mask: Mask;
    id: Id;
    flag: boolean;
    match1: boolean;
    match2: boolean;
    match3: boolean;
  end;

  TestStage: record
    valid: boolean;
    row: Row;
    mask: Mask;
    id: Id;
    flag: boolean;
    match1: boolean;
  end;

  WriteStage: record
    valid: boolean;
    row: Row;
    mask: Mask;
    id: Id;
    data: Data;
  end;

  Written: record
    valid: boolean;
    row: Row;
    data: Data;
  end;

var
  queue: array [0..QUEUE_DEPTH-1] of Entry;
  queue_count: 0..QUEUE_DEPTH;
  s2: ReadStage;
  read_data: Data;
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
  in_flight: Id;
  tile_valid: boolean;
  discard_pending: boolean;
  ready_closed: boolean;

-- Sample values
function clear_row(): Data;
var d: Data;
begin
  for f: Field do d[f] := CLEAR_LEVEL; end;
  return d;
end;

function update(old: Data; mask: Mask): Data;
var d: Data;
begin
  d := old;
  for f: Field do
    if mask[f] then d[f] := (old[f] + 1) % LEVELS; end;
  end;
  return d;
end;

-- L2 keeps the tile as it was before the clear
function l2_row(): Data;
var d: Data;
begin
  for f: Field do d[f] := (CLEAR_LEVEL + 1) % LEVELS; end;
  return d;
end;

-- S2 row: clear substitution, then forwarding
function s2_row(): Data;
var d: Data;
begin
  d := read_data;
  if s2.flag & !R3_CLEAR_AFTER_MERGE then d := clear_row(); end;
  if s2.match2 then
    assert s4.valid & s4.row = s2.row "two-ahead source is not in the S4 register";
    d := s4.data;
  elsif s2.match3 then
    assert last_written.valid & last_written.row = s2.row "three-ahead source is not in the last-written register";
    d := last_written.data;
  end;
  return d;
end;

-- S3 row: take from the S4 register
function s3_row(): Data;
var d: Data;
begin
  d := s3_data;
  if s3.match1 then
    assert s4.valid & s4.row = s3.row "one-ahead source is not in the S4 register";
    d := s4.data;
  end;
  if s3.flag & R3_CLEAR_AFTER_MERGE then d := clear_row(); end;
  return d;
end;

-- One core_clk edge
procedure clock(offer: boolean; quad: Entry; ready: boolean; discard: boolean);
var
  lookup: boolean;
  fill: boolean;
  act: boolean;
  back: boolean;
  front: boolean;
  push: boolean;
  pop: boolean;
  accept: boolean;
  head: Entry;
  next_s2: ReadStage;
  next_read: Data;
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
  if R1_LOAD_DURING_STALL then
    lookup := queue_count > 0 & (back | !s2.valid);
  else
    lookup := queue_count > 0 & out_count + (push ? 1 : 0) < OUT_DEPTH;
    assert read_pending -> back "S2 stalls with read data in flight";
  end;

  -- hold Q and S1 on a miss until S2 to S4 are empty, then fill and clear the forwarding sources
  front := lookup & tile_valid;
  fill := queue_count > 0 & !tile_valid & !s2.valid & !s3.valid & !s4.valid & !read_pending;

  -- discard on a drained pipeline once quad_ready is low
  if DISCARD_BEFORE_WRITES then
    act := discard_pending & ready_closed & queue_count = 0;
  else
    act := discard_pending & (ready_closed | DISCARD_WITH_READY_HIGH)
         & queue_count = 0 & !s2.valid & !s3.valid & !s4.valid;
  end;
  if act & accept then error "quad accepted before the discard is processed after it"; end;

  -- S1 to S2, SRAM read with old data on a same-row write
  next_s2 := s2;
  if back then
    undefine next_s2;
    next_s2.valid := false;
  end;
  undefine next_read;
  if front then
    head := queue[0];
    next_s2.valid := true;
    next_s2.row := head.row;
    next_s2.mask := head.mask;
    next_s2.id := head.id;
    next_s2.flag := flag[head.row];
    next_s2.match1 := s2.valid & s2.row = head.row;
    next_s2.match2 := s3.valid & s3.row = head.row;
    next_s2.match3 := s4.valid & s4.row = head.row;
    next_read := sram[head.row];
  end;

  -- S2 to S3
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
      next_s3.match1 := s2.match1;
      if R3_CLEAR_AFTER_MERGE then next_s3.flag := s2.flag; else next_s3.flag := false; end;
    end;
  end;
  if R1_LOAD_DURING_STALL then
    if read_pending then next_s3_data := s2_row(); end;
    if back & !s2.valid then undefine next_s3_data; end;
  elsif back then
    if s2.valid then next_s3_data := s2_row(); else undefine next_s3_data; end;
  end;

  -- S3 to S4, checked against the sequential result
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
      next_s4.data := update(s3_row(), s3.mask);
      assert next_s4.data = expected "result differs from sequential read-modify-write";
      reference[s3.row] := expected;
    end;
  end;

  -- S4 write, whole row while the flag is set
  if push then
    if flag[s4.row] then
      sram[s4.row] := s4.data;
      flag[s4.row] := false;
    else
      for f: Field do
        if s4.mask[f] then sram[s4.row][f] := s4.data[f]; end;
      end;
    end;
    last_written.valid := true;
    last_written.row := s4.row;
    last_written.data := s4.data;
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
  if front then
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; end;
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  end;
  if accept then
    queue[queue_count].row := quad.row;
    queue[queue_count].mask := quad.mask;
    queue[queue_count].id := in_flight;
    queue_count := queue_count + 1;
    in_flight := in_flight + 1;
  end;

  -- fill from L2
  if fill then
    for r: Row do
      sram[r] := l2_row();
      if !FILL_KEEPS_FLAGS then flag[r] := false; end;
    end;
    undefine last_written;
    last_written.valid := false;
    tile_valid := true;
  end;

  -- quad_ready is registered, so it falls one edge after the discard is pending
  ready_closed := discard_pending;

  -- invalidate the tile on a discard, keeping the flags
  if act then
    tile_valid := false;
    for r: Row do reference[r] := l2_row(); end;
    discard_pending := false;
  elsif discard then
    discard_pending := true;
  end;

  -- registers
  s2 := next_s2;
  read_data := next_read;
  read_pending := front;
  s3 := next_s3;
  s3_data := next_s3_data;
  s4 := next_s4;

  -- renumber so the next result to deliver is id 0
  if pop then
    in_flight := in_flight - 1;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count then queue[i].id := queue[i].id - 1; end;
    end;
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
    for f: Field do
      if tile_valid & (flag[r] ? CLEAR_LEVEL : sram[r][f]) != reference[r][f] then return false; end;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  return queue_count = 0 & !s2.valid & !s3.valid & !s4.valid;
end;

-- Stimulus
ruleset ready: boolean; discard: boolean do
  rule "edge without quad" DISCARDS | !discard
  ==>
  var quad: Entry;
  begin
    undefine quad;
    clock(false, quad, ready, discard);
  end;
end;

ruleset row: Row; ready: boolean do
  rule "edge with quad covering nothing" true
  ==>
  var quad: Entry;
  begin
    quad.row := row;
    for f: Field do quad.mask[f] := false; end;
    clock(true, quad, ready, false);
  end;

  rule "edge with quad covering everything" true
  ==>
  var quad: Entry;
  begin
    quad.row := row;
    for f: Field do quad.mask[f] := true; end;
    clock(true, quad, ready, false);
  end;
end;

ruleset row: Row; field: Field; ready: boolean do
  rule "edge with quad covering one field" true
  ==>
  var quad: Entry;
  begin
    quad.row := row;
    for f: Field do quad.mask[f] := f = field; end;
    clock(true, quad, ready, false);
  end;
end;

-- Drain with res_ready high and no quads
rule "drain"
  CHECK_DRAIN & !(drained() & out_count = 0 & !discard_pending)
==>
var quad: Entry;
begin
  undefine quad;
  for i: 1..DRAIN_EDGES do
    if !(drained() & out_count = 0 & !discard_pending) then clock(false, quad, true, false); end;
  end;
  assert drained() & out_count = 0 & !discard_pending "pipeline does not drain with res_ready high";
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

-- Start just after a clear, with old data in the SRAM
startstate "cleared with old data"
begin
  undefine queue;
  queue_count := 0;
  undefine s2;
  s2.valid := false;
  undefine read_data;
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
  for r: Row do
    for f: Field do sram[r][f] := (CLEAR_LEVEL + 1) % LEVELS; end;
    flag[r] := true;
    reference[r] := clear_row();
  end;
end;

invariant "SRAM and flags hold the sequential result when drained"
  drained() -> memory_matches();

invariant "ids match the count in flight"
  in_flight = queue_count + (s2.valid ? 1 : 0) + (s3.valid ? 1 : 0) + (s4.valid ? 1 : 0) + out_count;
