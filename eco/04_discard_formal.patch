diff --git a/formal/model_runs b/formal/model_runs
new file mode 100644
index 0000000..349df8a
--- /dev/null
+++ b/formal/model_runs
@@ -0,0 +1,21 @@
+pipeline zrop_pipeline - pass
+pipeline_r1 zrop_pipeline R1_LOAD_DURING_STALL=true fail
+pipeline_r3 zrop_pipeline R3_CLEAR_AFTER_MERGE=true fail
+pipeline_ready_high zrop_pipeline DISCARD_WITH_READY_HIGH=true fail
+pipeline_before_writes zrop_pipeline DISCARD_BEFORE_WRITES=true fail
+pipeline_fill_flags zrop_pipeline FILL_KEEPS_FLAGS=true fail
+messages zrop_messages SECOND_BROADCASTS=false pass
+messages_second zrop_messages COMMITS=false pass
+messages_two_slots zrop_messages SLOTS=2,COMMITS=false pass
+messages_test_only zrop_messages TEST_ONLY_QUADS=true,COMMITS=false pass
+messages_test_only_two_slots zrop_messages TEST_ONLY_QUADS=true,SLOTS=2,COMMITS=false,SECOND_BROADCASTS=false pass
+messages_write_done zrop_messages WRITE_DONE_ON_LAST_BEAT=true fail
+messages_clear_value zrop_messages CLEAR_VALUE_FROM_ACTIVE=true fail
+messages_count_only zrop_messages CHIP_WAITS_FOR_COUNT_ONLY=true fail
+messages_reset_ends_wait zrop_messages CHIP_ENDS_WAIT_ON_RESET=true fail
+messages_quad_pending zrop_messages CLEAR_WITH_QUAD_PENDING=true fail
+messages_short_reset zrop_messages SHORT_CORE_RESET=true fail
+messages_discard_dirty zrop_messages DISCARD_KEEPS_DIRTY=true fail
+messages_discard_miss zrop_messages DISCARD_DURING_MISS=true fail
+messages_discard_quad_pending zrop_messages DISCARD_WITH_QUAD_PENDING=true fail
+messages_second_count zrop_messages CHIP_ENDS_WAIT_ON_COUNT=true fail
diff --git a/formal/zrop_messages.m b/formal/zrop_messages.m
index 61fa660..24ea11d 100644
--- a/formal/zrop_messages.m
+++ b/formal/zrop_messages.m
@@ -9,6 +9,8 @@ const
   DRAIN_STEPS: 64;
   COMMITS: true;
   TEST_ONLY_QUADS: false;
+  DISCARDS: true;
+  SECOND_BROADCASTS: true;
 
   -- rejected rules, each must fail
   WRITE_DONE_ON_LAST_BEAT: false;
@@ -17,6 +19,10 @@ const
   CHIP_ENDS_WAIT_ON_RESET: false;
   CLEAR_WITH_QUAD_PENDING: false;
   SHORT_CORE_RESET: false;
+  DISCARD_KEEPS_DIRTY: false;
+  DISCARD_DURING_MISS: false;
+  DISCARD_WITH_QUAD_PENDING: false;
+  CHIP_ENDS_WAIT_ON_COUNT: false;
 
 type
   Tile: scalarset(TILES);
@@ -55,7 +61,7 @@ type
     value: Value;
   end;
 
-  Operation: enum { OP_FLUSH, OP_CLEAR };
+  Operation: enum { OP_FLUSH, OP_CLEAR, OP_DISCARD };
 
   BroadcastMessage: record
     full: boolean;
@@ -63,7 +69,7 @@ type
   end;
 
   Mode: enum { RUN, MISS_EVICT, MISS_FILL, FLUSH_EVICT };
-  ChipState: enum { CHIP_RUN, CHIP_FLUSH_WAIT, CHIP_CLEAR_WAIT, CHIP_CLEAR_L2 };
+  ChipState: enum { CHIP_RUN, CHIP_FLUSH_WAIT, CHIP_CLEAR_WAIT, CHIP_DISCARD_WAIT, CHIP_CLEAR_L2 };
 
 var
   -- upstream, chip and software
@@ -72,6 +78,8 @@ var
   chip: ChipState;
   chip_clear_value: Value;
   chip_saw_reset: boolean;
+  chip_second_sent: boolean;
+  quad_ahead_of_discard: boolean;
 
   -- core_clk domain
   core_reset: boolean;
@@ -87,6 +95,7 @@ var
   beats_taken: Beats;
   flush_pending: boolean;
   clear_pending: boolean;
+  discard_pending: boolean;
   broadcast_done: boolean;
   active_clear: Value;
   fast_clear: Value;
@@ -244,6 +253,7 @@ begin
   end;
   flush_pending := false;
   clear_pending := false;
+  discard_pending := false;
   active_clear := 0;
   fast_clear := 0;
   request_sync := false;
@@ -255,11 +265,15 @@ end;
 function can_accept_quad(): boolean;
 begin
   return !core_reset & quad_port.full & !held.full & mode = RUN
-       & !flush_pending & !clear_pending & !(request_sync & !acknowledge);
+       & !flush_pending & !clear_pending & !discard_pending & !(request_sync & !acknowledge);
 end;
 
 procedure accept_quad();
 begin
+  if quad_ahead_of_discard & !(broadcast_port.full & broadcast_port.operation = OP_DISCARD) then
+    error "quad offered before the discard is accepted after it";
+  end;
+  quad_ahead_of_discard := false;
   held := quad_port;
   held.state := active_clear;
   undefine quad_port;
@@ -321,7 +335,7 @@ begin
   end;
   victim := s;
   fill_tile := held.tile;
-  if line[s].valid & line[s].dirty then
+  if (line[s].valid | (DISCARD_KEEPS_DIRTY & !isundefined(line[s].dirty))) & line[s].dirty then
     start_evict(MISS_EVICT);
   else
     start_fill();
@@ -335,6 +349,7 @@ end;
 
 procedure send_wreq();
 begin
+  assert line[victim].valid "write-back of a slot that is not valid";
   wreq.full := true;
   wreq.tile := line[victim].tile;
   wreq_sent := true;
@@ -347,6 +362,7 @@ end;
 
 procedure send_write_beat();
 begin
+  assert line[victim].valid "write-back of a slot that is not valid";
   wdata.full := true;
   wdata.quad := beats_sent;
   wdata.last := beats_sent = QUADS - 1;
@@ -421,7 +437,12 @@ begin
     switch broadcast_port.operation
     case OP_FLUSH: flush_pending := true;
     case OP_CLEAR: clear_pending := true;
+    case OP_DISCARD:
+      cover "second discard merged" !SECOND_BROADCASTS | discard_pending;
+      discard_pending := true;
     end;
+  elsif broadcast_port.operation = OP_DISCARD then
+    quad_ahead_of_discard := false;
   end;
   undefine broadcast_port;
   broadcast_port.full := false;
@@ -448,6 +469,7 @@ begin
     for t: Tile do
       assert surface_clear_open | memory[t] = newest[t] "flush leaves old data in L2";
     end;
+    assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
     for s: Slot do invalidate(s); end;
     flush_pending := false;
     broadcast_done := true;
@@ -461,6 +483,7 @@ end;
 
 procedure clear_step();
 begin
+  assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
   fast_clear := active_clear;
   for s: Slot do
     if line[s].valid then
@@ -476,6 +499,35 @@ begin
   broadcast_done := true;
 end;
 
+-- Discard after the drain, after any waiting flush or clear
+function can_discard(): boolean;
+begin
+  return !core_reset & discard_pending & !flush_pending & !clear_pending
+       & (drained() | (DISCARD_DURING_MISS & mode = MISS_FILL));
+end;
+
+procedure discard_step();
+begin
+  assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
+  assert !held.full "quad accepted before the discard is processed after it";
+  assert !wreq.full & !wdata.full & !l2_write_address.full & l2_write_beats = 0
+    "write-back crosses the discard";
+  cover "discard drops a dirty slot" exists s: Slot do line[s].valid & line[s].dirty end;
+  cover "discard drops a flagged slot" exists s: Slot do line[s].valid & exists q: Quad do line[s].flag[q] end end;
+  for s: Slot do
+    if line[s].valid then
+      newest[line[s].tile] := memory[line[s].tile];
+    end;
+    if DISCARD_KEEPS_DIRTY then
+      line[s].valid := false;
+    else
+      invalidate(s);
+    end;
+  end;
+  discard_pending := false;
+  broadcast_done := true;
+end;
+
 function can_copy(): boolean;
 begin
   return !core_reset & drained() & request_sync & !acknowledge;
@@ -600,27 +652,33 @@ begin
   l2_try_complete();
 end;
 
+-- Status bit 0 as the chip reads it, long after the last broadcast
+function slice_idle(): boolean;
+begin
+  return !core_reset & !broadcast_port.full & !flush_pending & !clear_pending & !discard_pending;
+end;
+
 -- After a core reset the count may never advance, so the chip waits for the slice to be out of reset and not busy.
 function can_chip_end_wait(): boolean;
 begin
-  return (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT)
-       & (broadcast_done
+  return (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT)
+       & ((broadcast_done & (!chip_second_sent | CHIP_ENDS_WAIT_ON_COUNT | slice_idle()))
           | (chip_saw_reset & !CHIP_WAITS_FOR_COUNT_ONLY
-             & (CHIP_ENDS_WAIT_ON_RESET
-                | (!core_reset & !broadcast_port.full & !flush_pending & !clear_pending))));
+             & (CHIP_ENDS_WAIT_ON_RESET | slice_idle())));
 end;
 
 procedure chip_end_wait();
 begin
-  chip := chip = CHIP_FLUSH_WAIT ? CHIP_RUN : CHIP_CLEAR_L2;
+  chip := chip = CHIP_CLEAR_WAIT ? CHIP_CLEAR_L2 : CHIP_RUN;
   broadcast_done := false;
   chip_saw_reset := false;
+  chip_second_sent := false;
 end;
 
 function can_chip_clear_l2(): boolean;
 begin
   return chip = CHIP_CLEAR_L2 & !core_reset & drained()
-       & !flush_pending & !clear_pending & l2_idle();
+       & !flush_pending & !clear_pending & !discard_pending & l2_idle();
 end;
 
 procedure chip_clear_l2();
@@ -672,6 +730,7 @@ rule "slice takes read beat" can_take_read_beat() ==> take_read_beat(); end;
 rule "slice takes broadcast" can_take_broadcast() ==> take_broadcast(); end;
 rule "slice flushes" can_flush() ==> flush_step(); end;
 rule "slice clears" can_clear() ==> clear_step(); end;
+rule "slice discards" can_discard() ==> discard_step(); end;
 rule "core copies staging registers" can_copy() ==> copy(); end;
 rule "core synchronizer samples request" can_sync_request() ==> sync_request(); end;
 rule "core drops acknowledge" can_drop_acknowledge() ==> drop_acknowledge(); end;
@@ -723,6 +782,38 @@ begin
   chip := CHIP_CLEAR_WAIT;
 end;
 
+-- The crossbar stops before the discard too, so the last quads of the pass are not accepted after it.
+rule "chip sends discard"
+  DISCARDS & chip = CHIP_RUN & !broadcast_port.full & (DISCARD_WITH_QUAD_PENDING | !quad_port.full)
+==>
+begin
+  broadcast_port.full := true;
+  broadcast_port.operation := OP_DISCARD;
+  broadcast_done := false;
+  chip_saw_reset := core_reset;
+  quad_ahead_of_discard := quad_port.full;
+  chip := CHIP_DISCARD_WAIT;
+end;
+
+-- A second broadcast while the chip waits, before the count has moved on
+ruleset o: Operation do
+  rule "chip sends second broadcast"
+    SECOND_BROADCASTS & (o != OP_DISCARD | DISCARDS) & !chip_second_sent & !broadcast_port.full
+    & (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT)
+    & (o = OP_FLUSH | !quad_port.full)
+  ==>
+  begin
+    broadcast_port.full := true;
+    broadcast_port.operation := o;
+    chip_second_sent := true;
+    if core_reset then chip_saw_reset := true; end;
+    if o = OP_CLEAR & chip != CHIP_CLEAR_WAIT then
+      chip_clear_value := active_clear;
+      chip := CHIP_CLEAR_WAIT;
+    end;
+  end;
+end;
+
 ruleset v: Value do
   rule "software writes clear value"
     COMMITS & !ring_reset & !pending() & staging_clear != v
@@ -747,7 +838,7 @@ begin
   reset_core();
   reset_l2_port();
   for t: Tile do newest[t] := memory[t]; end;
-  if chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT then chip_saw_reset := true; end;
+  if chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT then chip_saw_reset := true; end;
 end;
 
 rule "ring reset starts"
@@ -763,7 +854,7 @@ end;
 function quiet(): boolean;
 begin
   return !core_reset & !ring_reset & drained() & !quad_port.full & !broadcast_port.full
-       & !flush_pending & !clear_pending & chip = CHIP_RUN & l2_idle()
+       & !flush_pending & !clear_pending & !discard_pending & chip = CHIP_RUN & l2_idle()
        & !request & !request_sync & !acknowledge & !acknowledge_sync;
 end;
 
@@ -795,6 +886,7 @@ begin
     elsif can_copy() then copy();
     elsif can_flush() then flush_step();
     elsif can_clear() then clear_step();
+    elsif can_discard() then discard_step();
     elsif can_accept_quad() then accept_quad();
     elsif can_chip_end_wait() then chip_end_wait();
     elsif can_chip_clear_l2() then chip_clear_l2();
@@ -815,6 +907,8 @@ begin
   chip := CHIP_RUN;
   undefine chip_clear_value;
   chip_saw_reset := false;
+  chip_second_sent := false;
+  quad_ahead_of_discard := false;
   core_reset := false;
   reset_core();
   broadcast_done := false;
diff --git a/formal/zrop_pipeline.m b/formal/zrop_pipeline.m
index 5ced055..0ea2384 100644
--- a/formal/zrop_pipeline.m
+++ b/formal/zrop_pipeline.m
@@ -9,12 +9,16 @@ const
   QUEUE_DEPTH: 2;
   OUT_DEPTH: 3;
   MAX_ID: 15;
-  DRAIN_EDGES: 9;
+  DRAIN_EDGES: 14;
   CHECK_DRAIN: true;
+  DISCARDS: true;
 
   -- rejected designs, each must fail
   R1_LOAD_DURING_STALL: false;
   R3_CLEAR_AFTER_MERGE: false;
+  DISCARD_WITH_READY_HIGH: false;
+  DISCARD_BEFORE_WRITES: false;
+  FILL_KEEPS_FLAGS: false;
 
 type
   Row: scalarset(ROWS);
@@ -80,6 +84,9 @@ var
   flag: array [Row] of boolean;
   reference: array [Row] of Data;
   in_flight: Id;
+  tile_valid: boolean;
+  discard_pending: boolean;
+  ready_closed: boolean;
 
 -- Sample values
 function clear_row(): Data;
@@ -99,6 +106,14 @@ begin
   return d;
 end;
 
+-- L2 keeps the tile as it was before the clear
+function l2_row(): Data;
+var d: Data;
+begin
+  for f: Field do d[f] := (CLEAR_LEVEL + 1) % LEVELS; end;
+  return d;
+end;
+
 -- S2 row: clear substitution, then forwarding
 function s2_row(): Data;
 var d: Data;
@@ -129,8 +144,11 @@ begin
 end;
 
 -- One core_clk edge
-procedure clock(offer: boolean; quad: Entry; ready: boolean);
+procedure clock(offer: boolean; quad: Entry; ready: boolean; discard: boolean);
 var
+  lookup: boolean;
+  fill: boolean;
+  act: boolean;
   back: boolean;
   front: boolean;
   push: boolean;
@@ -148,14 +166,27 @@ begin
   back := out_count < OUT_DEPTH;
   push := back & s4.valid;
   pop := out_count > 0 & ready;
-  accept := offer & queue_count < QUEUE_DEPTH;
+  accept := offer & queue_count < QUEUE_DEPTH & !ready_closed;
   if R1_LOAD_DURING_STALL then
-    front := queue_count > 0 & (back | !s2.valid);
+    lookup := queue_count > 0 & (back | !s2.valid);
   else
-    front := queue_count > 0 & out_count + (push ? 1 : 0) < OUT_DEPTH;
+    lookup := queue_count > 0 & out_count + (push ? 1 : 0) < OUT_DEPTH;
     assert read_pending -> back "S2 stalls with read data in flight";
   end;
 
+  -- hold Q and S1 on a miss until S2 to S4 are empty, then fill and clear the forwarding sources
+  front := lookup & tile_valid;
+  fill := queue_count > 0 & !tile_valid & !s2.valid & !s3.valid & !s4.valid & !read_pending;
+
+  -- discard on a drained pipeline once quad_ready is low
+  if DISCARD_BEFORE_WRITES then
+    act := discard_pending & ready_closed & queue_count = 0;
+  else
+    act := discard_pending & (ready_closed | DISCARD_WITH_READY_HIGH)
+         & queue_count = 0 & !s2.valid & !s3.valid & !s4.valid;
+  end;
+  if act & accept then error "quad accepted before the discard is processed after it"; end;
+
   -- S1 to S2, SRAM read with old data on a same-row write
   next_s2 := s2;
   if back then
@@ -260,6 +291,29 @@ begin
     in_flight := in_flight + 1;
   end;
 
+  -- fill from L2
+  if fill then
+    for r: Row do
+      sram[r] := l2_row();
+      if !FILL_KEEPS_FLAGS then flag[r] := false; end;
+    end;
+    undefine last_written;
+    last_written.valid := false;
+    tile_valid := true;
+  end;
+
+  -- quad_ready is registered, so it falls one edge after the discard is pending
+  ready_closed := discard_pending;
+
+  -- invalidate the tile on a discard, keeping the flags
+  if act then
+    tile_valid := false;
+    for r: Row do reference[r] := l2_row(); end;
+    discard_pending := false;
+  elsif discard then
+    discard_pending := true;
+  end;
+
   -- registers
   s2 := next_s2;
   read_data := next_read;
@@ -287,7 +341,7 @@ function memory_matches(): boolean;
 begin
   for r: Row do
     for f: Field do
-      if (flag[r] ? CLEAR_LEVEL : sram[r][f]) != reference[r][f] then return false; end;
+      if tile_valid & (flag[r] ? CLEAR_LEVEL : sram[r][f]) != reference[r][f] then return false; end;
     end;
   end;
   return true;
@@ -299,13 +353,13 @@ begin
 end;
 
 -- Stimulus
-ruleset ready: boolean do
-  rule "edge without quad" true
+ruleset ready: boolean; discard: boolean do
+  rule "edge without quad" DISCARDS | !discard
   ==>
   var quad: Entry;
   begin
     undefine quad;
-    clock(false, quad, ready);
+    clock(false, quad, ready, discard);
   end;
 end;
 
@@ -316,7 +370,7 @@ ruleset row: Row; ready: boolean do
   begin
     quad.row := row;
     for f: Field do quad.mask[f] := false; end;
-    clock(true, quad, ready);
+    clock(true, quad, ready, false);
   end;
 
   rule "edge with quad covering everything" true
@@ -325,7 +379,7 @@ ruleset row: Row; ready: boolean do
   begin
     quad.row := row;
     for f: Field do quad.mask[f] := true; end;
-    clock(true, quad, ready);
+    clock(true, quad, ready, false);
   end;
 end;
 
@@ -336,26 +390,26 @@ ruleset row: Row; field: Field; ready: boolean do
   begin
     quad.row := row;
     for f: Field do quad.mask[f] := f = field; end;
-    clock(true, quad, ready);
+    clock(true, quad, ready, false);
   end;
 end;
 
 -- Drain with res_ready high and no quads
 rule "drain"
-  CHECK_DRAIN & !(drained() & out_count = 0)
+  CHECK_DRAIN & !(drained() & out_count = 0 & !discard_pending)
 ==>
 var quad: Entry;
 begin
   undefine quad;
   for i: 1..DRAIN_EDGES do
-    if !(drained() & out_count = 0) then clock(false, quad, true); end;
+    if !(drained() & out_count = 0 & !discard_pending) then clock(false, quad, true, false); end;
   end;
-  assert drained() & out_count = 0 "pipeline does not drain with res_ready high";
+  assert drained() & out_count = 0 & !discard_pending "pipeline does not drain with res_ready high";
 end;
 
 -- Clear broadcast acts on a drained pipeline
 rule "clear"
-  drained()
+  drained() & tile_valid
 ==>
 begin
   for r: Row do
@@ -383,6 +437,9 @@ begin
   undefine out_id;
   out_count := 0;
   in_flight := 0;
+  tile_valid := true;
+  discard_pending := false;
+  ready_closed := false;
   for r: Row do
     for f: Field do sram[r][f] := (CLEAR_LEVEL + 1) % LEVELS; end;
     flag[r] := true;
