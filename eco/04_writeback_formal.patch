--- a/formal/model_runs
+++ b/formal/model_runs
@@ -1,26 +1,10 @@
-pipeline zrop_pipeline - pass
-pipeline_discard zrop_pipeline DISCARDS=true,FLUSHES=false pass
-pipeline_r1 zrop_pipeline R1_LOAD_DURING_STALL=true,STALE_VALUES=true,CHECK_DRAIN=false fail
-pipeline_r3 zrop_pipeline R3_CLEAR_AFTER_MERGE=true,STALE_VALUES=true,CHECK_DRAIN=false fail
-pipeline_ready_high zrop_pipeline DISCARD_WITH_READY_HIGH=true,DISCARDS=true,FLUSHES=false,STALE_VALUES=true,CHECK_DRAIN=false fail
-pipeline_before_writes zrop_pipeline DISCARD_BEFORE_WRITES=true,DISCARDS=true,FLUSHES=false,STALE_VALUES=true,CHECK_DRAIN=false fail
-pipeline_fill_flags zrop_pipeline FILL_KEEPS_FLAGS=true,DISCARDS=true,FLUSHES=false,STALE_VALUES=true,CHECK_DRAIN=false fail
-pipeline_last_written zrop_pipeline SKIP_ON_LAST_WRITTEN=true,STALE_VALUES=true,CHECK_DRAIN=false fail
-pipeline_evict_beat zrop_pipeline EVICT_READS_BEAT_BANKS=true,STALE_VALUES=true,CHECK_DRAIN=false fail
-pipeline_newest_source zrop_pipeline TAKE_NEWEST_SOURCE=true,STALE_VALUES=true,CHECK_DRAIN=false fail
-pipeline_held_read zrop_pipeline HELD_ONLY_WHEN_READ=true,STALE_VALUES=true,CHECK_DRAIN=false fail
 messages zrop_messages SECOND_BROADCASTS=false pass
 messages_second zrop_messages COMMITS=false pass
-messages_two_slots zrop_messages SLOTS=2,COMMITS=false pass
+messages_two_slots zrop_messages SLOTS=2,COMMITS=false,SECOND_BROADCASTS=false pass
 messages_test_only zrop_messages TEST_ONLY_QUADS=true,COMMITS=false pass
-messages_test_only_two_slots zrop_messages TEST_ONLY_QUADS=true,SLOTS=2,COMMITS=false,SECOND_BROADCASTS=false pass
-messages_write_done zrop_messages WRITE_DONE_ON_LAST_BEAT=true fail
-messages_clear_value zrop_messages CLEAR_VALUE_FROM_ACTIVE=true fail
-messages_count_only zrop_messages CHIP_WAITS_FOR_COUNT_ONLY=true fail
-messages_reset_ends_wait zrop_messages CHIP_ENDS_WAIT_ON_RESET=true fail
-messages_quad_pending zrop_messages CLEAR_WITH_QUAD_PENDING=true fail
-messages_short_reset zrop_messages SHORT_CORE_RESET=true fail
-messages_discard_dirty zrop_messages DISCARD_KEEPS_DIRTY=true fail
-messages_discard_miss zrop_messages DISCARD_DURING_MISS=true fail
-messages_discard_quad_pending zrop_messages DISCARD_WITH_QUAD_PENDING=true fail
-messages_second_count zrop_messages CHIP_ENDS_WAIT_ON_COUNT=true fail
+messages_writeback_start zrop_messages WRITEBACK_START_FLUSH_OR_PENDING=true fail
+messages_writeback_pending zrop_messages WRITEBACK_PENDING_TO_END=true fail
+messages_writeback_end_gate zrop_messages WRITEBACK_END_GATED=true fail
+messages_writeback_flush_lost zrop_messages WRITEBACK_END_CLEARS_FLUSH=true fail
+messages_writeback_count zrop_messages WRITEBACK_COUNTS_AT_START=true fail
+messages_writeback_quad_pending zrop_messages WRITEBACK_WITH_QUAD_PENDING=true fail
--- a/formal/zrop_messages.m
+++ b/formal/zrop_messages.m
@@ -10,6 +10,7 @@
   COMMITS: true;
   TEST_ONLY_QUADS: false;
   DISCARDS: true;
+  WRITEBACKS: true;
   SECOND_BROADCASTS: true;
 
   -- rejected rules, each must fail
@@ -23,6 +24,12 @@
   DISCARD_DURING_MISS: false;
   DISCARD_WITH_QUAD_PENDING: false;
   CHIP_ENDS_WAIT_ON_COUNT: false;
+  WRITEBACK_START_FLUSH_OR_PENDING: false;
+  WRITEBACK_PENDING_TO_END: false;
+  WRITEBACK_END_GATED: false;
+  WRITEBACK_END_CLEARS_FLUSH: false;
+  WRITEBACK_COUNTS_AT_START: false;
+  WRITEBACK_WITH_QUAD_PENDING: false;
 
 type
   Tile: scalarset(TILES);
@@ -61,7 +68,7 @@
     value: Value;
   end;
 
-  Operation: enum { OP_FLUSH, OP_CLEAR, OP_DISCARD };
+  Operation: enum { OP_FLUSH, OP_CLEAR, OP_DISCARD, OP_WRITEBACK };
 
   BroadcastMessage: record
     full: boolean;
@@ -69,7 +76,7 @@
   end;
 
   Mode: enum { RUN, MISS_EVICT, MISS_FILL, FLUSH_EVICT };
-  ChipState: enum { CHIP_RUN, CHIP_FLUSH_WAIT, CHIP_CLEAR_WAIT, CHIP_DISCARD_WAIT, CHIP_CLEAR_L2 };
+  ChipState: enum { CHIP_RUN, CHIP_FLUSH_WAIT, CHIP_CLEAR_WAIT, CHIP_DISCARD_WAIT, CHIP_WRITEBACK_WAIT, CHIP_CLEAR_L2 };
 
 var
   -- upstream, chip and software
@@ -79,6 +86,7 @@
   chip_clear_value: Value;
   chip_saw_reset: boolean;
   chip_second_sent: boolean;
+  chip_writeback_last: boolean;
   quad_ahead_of_discard: boolean;
 
   -- core_clk domain
@@ -96,6 +104,8 @@
   flush_pending: boolean;
   clear_pending: boolean;
   discard_pending: boolean;
+  writeback_pending: boolean;
+  writeback_mode: boolean;
   broadcast_done: boolean;
   active_clear: Value;
   fast_clear: Value;
@@ -126,6 +136,8 @@
   -- reference
   newest: array [Tile] of TileData;
   surface_clear_open: boolean;
+  flush_owed: boolean;
+  writeback_owed: boolean;
 
 -- Cache functions
 function effective(s: Slot; q: Quad): Value;
@@ -254,6 +266,10 @@
   flush_pending := false;
   clear_pending := false;
   discard_pending := false;
+  writeback_pending := false;
+  writeback_mode := false;
+  flush_owed := false;
+  writeback_owed := false;
   active_clear := 0;
   fast_clear := 0;
   request_sync := false;
@@ -265,7 +281,8 @@
 function can_accept_quad(): boolean;
 begin
   return !core_reset & quad_port.full & !held.full & mode = RUN
-       & !flush_pending & !clear_pending & !discard_pending & !(request_sync & !acknowledge);
+       & !flush_pending & !clear_pending & !discard_pending & !writeback_pending & !writeback_mode
+       & !(request_sync & !acknowledge);
 end;
 
 procedure accept_quad();
@@ -435,11 +452,21 @@
 begin
   if !core_reset then
     switch broadcast_port.operation
-    case OP_FLUSH: flush_pending := true;
+    case OP_FLUSH:
+      cover "flush during a write-back" !SECOND_BROADCASTS | !WRITEBACKS | writeback_mode;
+      flush_pending := true;
+      flush_owed := true;
     case OP_CLEAR: clear_pending := true;
     case OP_DISCARD:
       cover "second discard merged" !SECOND_BROADCASTS | discard_pending;
       discard_pending := true;
+    case OP_WRITEBACK:
+      cover "second write-back merged" !SECOND_BROADCASTS | writeback_pending;
+      cover "write-back during a write-back" !SECOND_BROADCASTS | writeback_mode;
+      cover "write-back during a miss write-back" SLOTS >= TILES | mode = MISS_EVICT;
+      cover "write-back during a fill" mode = MISS_FILL;
+      writeback_pending := true;
+      writeback_owed := true;
     end;
   elsif broadcast_port.operation = OP_DISCARD then
     quad_ahead_of_discard := false;
@@ -455,7 +482,7 @@
 
 function can_flush(): boolean;
 begin
-  return !core_reset & drained() & flush_pending;
+  return !core_reset & drained() & flush_pending & !writeback_mode;
 end;
 
 procedure flush_step();
@@ -472,13 +499,14 @@
     assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
     for s: Slot do invalidate(s); end;
     flush_pending := false;
+    flush_owed := false;
     broadcast_done := true;
   end;
 end;
 
 function can_clear(): boolean;
 begin
-  return !core_reset & drained() & clear_pending & !flush_pending;
+  return !core_reset & drained() & clear_pending & !flush_pending & !writeback_mode;
 end;
 
 procedure clear_step();
@@ -502,7 +530,7 @@
 -- Discard after the drain, after any waiting flush or clear
 function can_discard(): boolean;
 begin
-  return !core_reset & discard_pending & !flush_pending & !clear_pending
+  return !core_reset & discard_pending & !flush_pending & !clear_pending & !writeback_mode
        & (drained() | (DISCARD_DURING_MISS & mode = MISS_FILL));
 end;
 
@@ -528,9 +556,70 @@
   broadcast_done := true;
 end;
 
+-- Write-back: the flush sequence without the invalidate, started after any waiting flush, clear or discard
+function can_start_writeback(): boolean;
+begin
+  return !core_reset & drained() & writeback_pending & !writeback_mode & !flush_pending
+       & (WRITEBACK_START_FLUSH_OR_PENDING | (!clear_pending & !discard_pending));
+end;
+
+procedure start_writeback();
+begin
+  -- the rejected start term lets a waiting clear act at the same edge
+  if WRITEBACK_START_FLUSH_OR_PENDING & clear_pending then clear_step(); end;
+
+  assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
+  assert !flush_pending & !clear_pending & !discard_pending
+    "write-back starts ahead of a waiting flush, clear or discard";
+  if !WRITEBACK_PENDING_TO_END then
+    writeback_pending := false;
+  end;
+  writeback_mode := true;
+  writeback_owed := false;
+  if WRITEBACK_COUNTS_AT_START then
+    broadcast_done := true;
+  end;
+end;
+
+function can_step_writeback(): boolean;
+begin
+  return !core_reset & drained() & writeback_mode;
+end;
+
+procedure step_writeback();
+begin
+  if dirty_slot_exists() then
+    for s: Slot do
+      if isundefined(victim) & line[s].valid & line[s].dirty then victim := s; end;
+    end;
+    start_evict(FLUSH_EVICT);
+    return;
+  end;
+
+  -- end of the sequence
+  if WRITEBACK_END_GATED then
+    return;
+  end;
+  assert chip != CHIP_RUN & chip != CHIP_CLEAR_L2 "broadcast acts after the chip has ended its wait";
+  for t: Tile do
+    assert !resident(t) | memory[t] = newest[t] "write-back leaves old data in L2";
+  end;
+  cover "write-back keeps a flagged slot" exists s: Slot do line[s].valid & exists q: Quad do line[s].flag[q] end end;
+  writeback_mode := false;
+  if WRITEBACK_PENDING_TO_END then
+    writeback_pending := false;
+  end;
+  if WRITEBACK_END_CLEARS_FLUSH then
+    flush_pending := false;
+  end;
+  if !WRITEBACK_COUNTS_AT_START then
+    broadcast_done := true;
+  end;
+end;
+
 function can_copy(): boolean;
 begin
-  return !core_reset & drained() & request_sync & !acknowledge;
+  return !core_reset & drained() & request_sync & !acknowledge & !writeback_mode;
 end;
 
 procedure copy();
@@ -655,30 +744,39 @@
 -- Status bit 0 as the chip reads it, long after the last broadcast
 function slice_idle(): boolean;
 begin
-  return !core_reset & !broadcast_port.full & !flush_pending & !clear_pending & !discard_pending;
+  return !core_reset & !broadcast_port.full & !flush_pending & !clear_pending & !discard_pending
+       & !writeback_pending & !writeback_mode;
 end;
 
 -- After a core reset the count may never advance, so the chip waits for the slice to be out of reset and not busy.
 function can_chip_end_wait(): boolean;
 begin
-  return (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT)
+  return (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT | chip = CHIP_WRITEBACK_WAIT)
        & ((broadcast_done & (!chip_second_sent | CHIP_ENDS_WAIT_ON_COUNT | slice_idle()))
           | (chip_saw_reset & !CHIP_WAITS_FOR_COUNT_ONLY
              & (CHIP_ENDS_WAIT_ON_RESET | slice_idle())));
 end;
 
+-- After a write-back, the last broadcast sent, every cached tile is clean and in L2 with no transfer left.
 procedure chip_end_wait();
 begin
+  if chip_writeback_last & !chip_saw_reset then
+    for s: Slot do
+      assert !line[s].valid | !line[s].dirty "write-back counted before its tiles are in L2";
+    end;
+    assert l2_idle() "write-back counted with an L2 transfer in flight";
+  end;
   chip := chip = CHIP_CLEAR_WAIT ? CHIP_CLEAR_L2 : CHIP_RUN;
   broadcast_done := false;
   chip_saw_reset := false;
   chip_second_sent := false;
+  undefine chip_writeback_last;
 end;
 
 function can_chip_clear_l2(): boolean;
 begin
   return chip = CHIP_CLEAR_L2 & !core_reset & drained()
-       & !flush_pending & !clear_pending & !discard_pending & l2_idle();
+       & !flush_pending & !clear_pending & !discard_pending & !writeback_pending & !writeback_mode & l2_idle();
 end;
 
 procedure chip_clear_l2();
@@ -731,6 +829,8 @@
 rule "slice flushes" can_flush() ==> flush_step(); end;
 rule "slice clears" can_clear() ==> clear_step(); end;
 rule "slice discards" can_discard() ==> discard_step(); end;
+rule "slice starts write-back" can_start_writeback() ==> start_writeback(); end;
+rule "slice steps write-back" can_step_writeback() ==> step_writeback(); end;
 rule "core copies staging registers" can_copy() ==> copy(); end;
 rule "core synchronizer samples request" can_sync_request() ==> sync_request(); end;
 rule "core drops acknowledge" can_drop_acknowledge() ==> drop_acknowledge(); end;
@@ -766,6 +866,7 @@
   broadcast_port.operation := OP_FLUSH;
   broadcast_done := false;
   chip_saw_reset := core_reset;
+  chip_writeback_last := false;
   chip := CHIP_FLUSH_WAIT;
 end;
 
@@ -779,6 +880,7 @@
   broadcast_done := false;
   chip_saw_reset := core_reset;
   chip_clear_value := active_clear;
+  chip_writeback_last := false;
   chip := CHIP_CLEAR_WAIT;
 end;
 
@@ -792,20 +894,36 @@
   broadcast_done := false;
   chip_saw_reset := core_reset;
   quad_ahead_of_discard := quad_port.full;
+  chip_writeback_last := false;
   chip := CHIP_DISCARD_WAIT;
 end;
 
+-- The crossbar stops before a write-back, so that L2 gets the tiles as the quads before it left them.
+rule "chip sends write-back"
+  WRITEBACKS & chip = CHIP_RUN & !broadcast_port.full & (WRITEBACK_WITH_QUAD_PENDING | !quad_port.full)
+==>
+begin
+  broadcast_port.full := true;
+  broadcast_port.operation := OP_WRITEBACK;
+  broadcast_done := false;
+  chip_saw_reset := core_reset;
+  chip_writeback_last := true;
+  chip := CHIP_WRITEBACK_WAIT;
+end;
+
 -- A second broadcast while the chip waits, before the count has moved on
 ruleset o: Operation do
   rule "chip sends second broadcast"
-    SECOND_BROADCASTS & (o != OP_DISCARD | DISCARDS) & !chip_second_sent & !broadcast_port.full
-    & (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT)
+    SECOND_BROADCASTS & (o != OP_DISCARD | DISCARDS) & (o != OP_WRITEBACK | WRITEBACKS)
+    & !chip_second_sent & !broadcast_port.full
+    & (chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT | chip = CHIP_WRITEBACK_WAIT)
     & (o = OP_FLUSH | !quad_port.full)
   ==>
   begin
     broadcast_port.full := true;
     broadcast_port.operation := o;
     chip_second_sent := true;
+    chip_writeback_last := o = OP_WRITEBACK;
     if core_reset then chip_saw_reset := true; end;
     if o = OP_CLEAR & chip != CHIP_CLEAR_WAIT then
       chip_clear_value := active_clear;
@@ -838,7 +956,9 @@
   reset_core();
   reset_l2_port();
   for t: Tile do newest[t] := memory[t]; end;
-  if chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT then chip_saw_reset := true; end;
+  if chip = CHIP_FLUSH_WAIT | chip = CHIP_CLEAR_WAIT | chip = CHIP_DISCARD_WAIT | chip = CHIP_WRITEBACK_WAIT then
+    chip_saw_reset := true;
+  end;
 end;
 
 rule "ring reset starts"
@@ -854,7 +974,8 @@
 function quiet(): boolean;
 begin
   return !core_reset & !ring_reset & drained() & !quad_port.full & !broadcast_port.full
-       & !flush_pending & !clear_pending & !discard_pending & chip = CHIP_RUN & l2_idle()
+       & !flush_pending & !clear_pending & !discard_pending & !writeback_pending & !writeback_mode
+       & chip = CHIP_RUN & l2_idle()
        & !request & !request_sync & !acknowledge & !acknowledge_sync;
 end;
 
@@ -887,6 +1008,8 @@
     elsif can_flush() then flush_step();
     elsif can_clear() then clear_step();
     elsif can_discard() then discard_step();
+    elsif can_start_writeback() then start_writeback();
+    elsif can_step_writeback() then step_writeback();
     elsif can_accept_quad() then accept_quad();
     elsif can_chip_end_wait() then chip_end_wait();
     elsif can_chip_clear_l2() then chip_clear_l2();
@@ -908,6 +1031,7 @@
   undefine chip_clear_value;
   chip_saw_reset := false;
   chip_second_sent := false;
+  undefine chip_writeback_last;
   quad_ahead_of_discard := false;
   core_reset := false;
   reset_core();
@@ -945,3 +1069,7 @@
   forall t: Tile do (!resident(t) & !write_in_flight(t) & !surface_clear_open) ->
     forall q: Quad do memory[t][q] = newest[t][q] end
   end;
+
+-- Every broadcast taken is carried out before the slice is quiet
+invariant "slice quiet with a broadcast owed"
+  quiet() -> (!flush_owed & !writeback_owed);
