Quilt-ZROP model checking
=========================

The tile cache protocol and the forwarding in the pipeline are checked with
two Murphi models in ``formal/``. The message model (``zrop_messages.m``)
covers the quad stream, tile misses, broadcasts, the commit handshake between
``ring_clk`` and ``core_clk``, the four L2 channels and the resets of each
domain. The pipeline model (``zrop_pipeline.m``) follows one quad per
``core_clk`` edge through Q, S1 to S4, the last-written register, the output
buffer and the fast-clear flags. Both were written from the Quilt-ZROP design
plan before the hazard unit and the cache control, and the rules they
confirmed or changed are listed below under Findings.

Running the models
------------------

You run every model with ``make model``, which is not part of CI. It reads
the list of runs in ``formal/model_runs`` (name, model, constants, expected
result) and needs ``rumur`` (Debian package ``rumur``) and ``gcc``. Each run
is translated by rumur with ``--threads 4 --deadlock-detection stuck`` and
compiled with ``-std=c11 -O2 -mcx16``, four runs at a time, and the checkers
then run one after the other, each with 4 threads and stopped after 300 s. The
log and any counterexample trace are written to ``build/murphi/NAME.log``.

A run marked *pass* must end with no error. A run marked *fail* sets one of
the model's constants to a rejected rule, and it passes only when the checker
stops on one of the model's own checks. An undefined read, a range error, a
time-out or a crash fails the target in both cases.

.. list-table:: Runs of release 1.0 (4 threads)
   :header-rows: 1

   * - run
     - model and constants
     - expected
     - states
     - time
   * - pipeline
     - pipeline model as committed
     - pass
     - 1,422,357
     - 43 s
   * - pipeline_r1
     - ``R1_LOAD_DURING_STALL``
     - fail
     - first error
     - under 5 s
   * - pipeline_r3
     - ``R3_CLEAR_AFTER_MERGE``
     - fail
     - first error
     - under 5 s
   * - messages
     - message model as committed, one slot, every quad writes
     - pass
     - 9,172,824
     - 90 s
   * - messages_two_slots
     - ``SLOTS=2``, ``COMMITS=false``
     - pass
     - 1,225,582
     - 10 s
   * - messages_test_only
     - ``TEST_ONLY_QUADS``, ``COMMITS=false``
     - pass
     - 250,446
     - 2 s
   * - messages_test_only_two_slots
     - ``TEST_ONLY_QUADS``, ``SLOTS=2``, ``COMMITS=false``
     - pass
     - 3,113,458
     - 26 s
   * - messages_write_done
     - ``WRITE_DONE_ON_LAST_BEAT``
     - fail
     - first error
     - under 5 s
   * - messages_clear_value
     - ``CLEAR_VALUE_FROM_ACTIVE``
     - fail
     - first error
     - under 5 s
   * - messages_count_only
     - ``CHIP_WAITS_FOR_COUNT_ONLY``
     - fail
     - first error
     - under 5 s
   * - messages_reset_ends_wait
     - ``CHIP_ENDS_WAIT_ON_RESET``
     - fail
     - first error
     - under 5 s
   * - messages_quad_pending
     - ``CLEAR_WITH_QUAD_PENDING``
     - fail
     - first error
     - under 5 s
   * - messages_short_reset
     - ``SHORT_CORE_RESET``
     - fail
     - first error
     - under 5 s

Quads that only test, and so leave their slot clean, run with commits left
out, because with both the one-slot model ran past five minutes. The whole
target takes about 4 minutes, most of it in compiling the checkers
and in the passing runs. A failing run stops at its first counterexample,
and the number of states it explores first varies between runs because the
checker is multithreaded. The figures are from the last run of the release
1.0 models. This table and the one of release 1.1 are kept as the record of
those releases. The runs of the current models, with their figures, are in
the table of release 2.0.

Message model
-------------

Every agent is a set of guarded rules, and every channel holds at most one
message, which stands for a valid/ready register pair. A message that the
receiving state does not expect stops the checker with an error. The model
contains the following agents.

.. list-table::
   :header-rows: 1

   * - agent
     - messages and state
   * - upstream
     - offers a quad (tile, quad in tile) on the quad port while the chip
       lets the crossbar run
   * - slice, ``core_clk``
     - one accepted quad, tags, valid, dirty, per-quad flags, LRU ranks,
       miss, evict and fill engine, pending flush and clear, active clear
       value, fast-clear value register, synchronized request, acknowledge
   * - ring, ``ring_clk``
     - staging clear value, commit request, synchronized acknowledge,
       refusal of writes while a commit is pending
   * - L2
     - read request, read beats, write request, write beats, memory
   * - chip
     - flush and clear broadcasts, the wait for their completion, the L2
       clear of non-resident tiles after a clear, both resets

The passing run uses 2 tiles, 1 cache slot, 2 quads per tile and 1-bit data.
Each quad is one L2 beat, so a burst has a first and a last beat. With one
slot every miss to the other tile evicts, so evictions, fills, flushes and
clears collide on the same slot. The second passing run uses 2 slots to cover
the victim choice and the flush of several slots, and leaves out the commit
and the ring reset, because with both the state space does not finish within
the limit.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - property
     - check
   * - ownership
     - at most one valid slot holds a tile, a valid slot holds the newest data
       of its tile, a clean slot matches L2, and a tile that is not cached
       has its newest data in L2
   * - data
     - every quad reads the value of the last write to that quad, including
       a fast-cleared value, and a commit never changes the value of a tile
       that is already fast-cleared
   * - order
     - every fill beat carries the newest data, a flush leaves L2 up to
       date, and a quad sees the active registers that were in force when it
       was accepted
   * - protocol
     - unexpected read or write beats, a second write request, a copy
       without a commit, a request that rises while the acknowledge is
       high, and an acknowledge that rises without a request are errors
   * - deadlock
     - from every reachable state, the slice, L2, chip and handshake return
       to quiet without new stimulus or resets

The reference is a shadow copy of every quad's newest value. It is updated at
every quad write and at the clear, and it is set to the L2 contents at a core
reset, because a core reset loses dirty data by design.

The model leaves out several things. It has one slice, so the column, the
broadcast pass-through flops and the ring transport are not modelled. The
register ring carries only the clear value and the commit. Render state,
the refusal status bit and the read path are left out. The model has 2 quads
per tile instead of 16 and 2 beats per burst instead of 32. A quad is one
atomic read-modify-write of the cache, because the pipeline model covers the
forwarding. The chip never sends a second broadcast before the first ends,
so the merging of equal broadcasts and the order flush before clear are not
reached. Synchronizers are copies with any delay, and reset lengths are
conditions on the release of a reset. The deadlock check stops new stimulus,
so a commit that waits behind an endless quad stream is not found by it.

Pipeline model
--------------

One rule is one ``core_clk`` edge with a nondeterministic quad (or none) and
a nondeterministic ``res_ready``. The model contains the two-entry input skid
buffer, the S2, S3 and S4 registers with their match bits, the SRAM output
that is valid only in the cycle after a read, the last-written register, the
three-entry output buffer, the SRAM with the old data returned on a read of a
row written at the same edge, and one fast-clear flag per row. A clear sets
every flag when Q and S2 to S4 are empty. The model starts just after a
clear, with SRAM contents that differ from the clear value.

The stage enables follow the design plan (section Stalls) and nothing else. The
back (S2 to S4) advances when the registered buffer count is below 3. The front
(Q to S2 and the SRAM read) advances when the count plus a pending push from S4
is below 3, so a read is issued only when S2 advances at the next edge.

The data are abstracted to 2 rows, 2 sample fields per row and 1 bit per
field. A quad covers none, one or both fields, and adds 1 to every field it
covers. The bit mask of the write is the coverage, except that a row whose
flag is still set at the write edge is written whole.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - property
     - check
   * - data
     - every quad's new row, registered at the end of S3, equals the
       sequential read-modify-write of the rows in quad order, and the SRAM
       with its flags equals that reference whenever Q to S4 are empty
   * - forwarding
     - the one-ahead and two-ahead sources are in the S4 register and the
       three-ahead source is in the last-written register when they are used
   * - stalls
     - read data is never left in S2 at a stalled edge
   * - delivery
     - results leave the output buffer in acceptance order, each exactly once
   * - deadlock
     - from every reachable state, with ``res_ready`` high and no new quads,
       the pipeline and the buffer are empty within 9 edges

The pipeline model leaves out tile misses and fills, commits, resets, the
interpolators and the test lanes. A miss drains S2 to S4 before the fill, so
every match bit of the retried quad is 0, and the message model covers the
fill. The 8-lane mode with a two-cycle S3 is not modelled. A quad offered
while ``quad_ready`` is low is dropped by the model's upstream instead of
being held, which does not change what the slice sees, because acceptance
depends only on the registered ready. The full rate at ``res_ready`` high is
not checked here. It follows from the enables (the buffer count stays at 1)
and is measured by the ``workload`` bench run.

Findings
--------

Both rejected plans of the Quilt-ZROP design review fail as expected. R1 fails
because a read is issued while the back is stalled and the two-ahead source is
still in S3. R3 fails because a quad that takes the row of the quad just ahead
gets clear values in its place. The plan's rules for the forwarding, the flags
and the stalls pass.

The message model found four faults in the cache and commit rules of the
plan. Each is given below as the rule that the Quilt-ZROP interface and the
Quilt-ZROP integration notes now state.

#. An L2 write is complete only when L2 has accepted both the write request
   and the last write beat. L2 may accept the beats before the request. If
   the slice ends an evict on the last beat alone, a flush reports done and
   marks the slot clean while L2 still lacks the data, and a later read
   request can overtake the write.
#. The minimum length of ``core_rst_n`` must cover the ring side of the
   commit handshake. If the core leaves reset while the ring still holds the
   request of a commit that it has already seen acknowledged, the core copies
   the staging registers a second time, after the ring has ended the commit
   and software may be writing them. The reset must outlast the ring's
   acknowledge synchronizer and its request drop (3 ``ring_clk`` periods)
   plus the core's request synchronizer (2 ``core_clk`` periods). That is
   about 34 ``core_clk`` cycles, so 16 is too short.
#. After a broadcast the chip cannot wait for the completion count alone,
   because a core reset clears a pending broadcast and the count then never
   advances. It also cannot end the wait as soon as it reads "core in
   reset", because a broadcast that reaches the core after the reset ends is
   still carried out. The chip ends its wait when the count has advanced, or,
   after it has read "core in reset", when a later status read shows the core
   out of reset and not busy.
#. Before a clear the chip must wait until the last quad on the port has been
   accepted (``quad_valid`` low). A quad that is already valid when the clear
   arrives is accepted after the clear, misses, and fills the tile from L2
   before the chip has cleared that tile there.

Decisions
---------

The following choices were made while writing the models and belong to the
specification.

* L2 accepts its four channels in any order and orders a read at the cycle
  in which it accepts the request.
* Every flagged quad is read and evicted with the fast-clear value register.
  A commit only changes the active clear value, which is copied into that
  register by the next clear.
* A commit and a broadcast that wait for the same drain may be taken in either
  order. Both orders are checked.
* The model keeps the completion count through a core reset, while the design
  clears it to 0. The chip's rule below does not depend on the difference,
  because a chip that has seen the reset never ends its wait on the count
  alone.
* The broadcast pulse reaches the core within a few cycles, long before any
  status read that the chip starts after sending it.
* The minimum length of ``ring_rst_n`` (8 ``ring_clk`` cycles) is long enough
  for the core to see the request low and drop its acknowledge, so the ring
  never sees a stale acknowledge after its reset.
* The chip clears the non-resident tiles with the clear value that it
  committed before the clear.
* Each quad either writes its row or only tests it, chosen freely, and only a
  writing quad marks its slot dirty. Clean victims are therefore dropped
  without a write-back, and the invariant that a clean cached copy equals L2
  checks that no written tile is ever dropped.
* The write stage reads the flag at its own edge. A flag that an earlier
  quad has cleared gives a masked write, which is correct because that quad
  wrote the whole row.
* In the pipeline model results are numbered from the next one to deliver,
  so the numbering adds no states. Deadlock freedom is checked by a rule
  that drains the model from every state with a fixed order of actions,
  because the checker's own liveness search did not finish within the limit.

Counterexamples as tests
------------------------

Each failing run gives a short trace, and each trace is a directed test of
the testbench.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - expected result
   * - pipeline_r1
     - ``res_ready`` low from cycle 0. Quads on one resident tile at cycles
       0, 1, 2, 4 and 6, on quad positions P, P, Q, Q and Q, so that the
       output buffer fills while the last quad is behind a same-row quad.
     - no SRAM read while the buffer is full, and correct results once
       ``res_ready`` rises
   * - pipeline_r3
     - fast-clear a resident tile whose SRAM holds other values. Quad A at
       position P with full coverage and a passing depth write at cycle 0,
       quad B at P with no coverage at cycle 1. Repeat with B at distance 2
       and 3.
     - B sees A's values, and the row holds A's values
   * - messages_write_done
     - one dirty resident tile, then a flush. L2 holds ``l2_wreq_ready`` low
       and accepts all 32 write beats.
     - no broadcast completion, no read request and no further L2 traffic
       until the write request is accepted
   * - messages_clear_value
     - commit clear value A, clear, commit clear value B, then read and evict
       a flagged quad
     - the quad reads A, and the eviction writes A
   * - messages_count_only
     - clear broadcast, then ``core_rst_n`` low before the slice acts on it
     - the count does not advance, the status shows the reset, and the slice
       is idle with no flag set after release
   * - messages_reset_ends_wait
     - clear broadcast in the first cycle after ``core_rst_n`` is released
     - the slice acts on it and the count advances
   * - messages_quad_pending
     - commit a new clear value, hold a quad to a non-resident tile valid on
       the port, then send a clear
     - the quad is accepted after the clear and counts as a quad after the
       boundary
   * - messages_short_reset
     - commit, with ``core_rst_n`` low for the minimum length starting in
       each cycle from the acknowledge rising to the request falling
     - exactly one copy per commit, and a staging write after the pending
       bit falls does not reach the active registers

Release 1.1: discard
--------------------

Release 1.1 adds broadcast op 2, discard, which drops every cached tile
without a write-back once the quads ahead of it are written. It was first
added to copies of the release 1.0 models by a patch, which is now part of the
models in ``formal/``. Every check of release 1.0 is kept, so the release 1.1
models also repeat the runs of the table above.

.. list-table:: Runs of ``make model`` for release 1.1 (4 threads)
   :header-rows: 1

   * - run
     - model and constants
     - expected
     - states
     - time
   * - pipeline
     - pipeline model as patched
     - pass
     - 2,195,271
     - 65 s
   * - pipeline_r1, pipeline_r3
     - ``R1_LOAD_DURING_STALL``, ``R3_CLEAR_AFTER_MERGE``
     - fail
     - first error
     - under 5 s
   * - pipeline_ready_high
     - ``DISCARD_WITH_READY_HIGH``
     - fail
     - first error
     - under 5 s
   * - pipeline_before_writes
     - ``DISCARD_BEFORE_WRITES``
     - fail
     - first error
     - under 5 s
   * - pipeline_fill_flags
     - ``FILL_KEEPS_FLAGS``
     - fail
     - first error
     - under 5 s
   * - messages
     - one slot, commits, ``SECOND_BROADCASTS=false``
     - pass
     - 10,120,872
     - 90 s
   * - messages_second
     - one slot, second broadcasts, ``COMMITS=false``
     - pass
     - 222,036
     - 2 s
   * - messages_two_slots
     - ``SLOTS=2``, ``COMMITS=false``
     - pass
     - 4,022,128
     - 35 s
   * - messages_test_only
     - ``TEST_ONLY_QUADS``, ``COMMITS=false``
     - pass
     - 580,860
     - 4 s
   * - messages_test_only_two_slots
     - ``TEST_ONLY_QUADS``, ``SLOTS=2``, ``COMMITS=false``,
       ``SECOND_BROADCASTS=false``
     - pass
     - 3,250,260
     - 28 s
   * - messages_write_done to messages_short_reset
     - the six rejected rules of release 1.0
     - fail
     - first error
     - under 5 s
   * - messages_discard_dirty
     - ``DISCARD_KEEPS_DIRTY``
     - fail
     - first error
     - under 5 s
   * - messages_discard_miss
     - ``DISCARD_DURING_MISS``
     - fail
     - first error
     - under 5 s
   * - messages_discard_quad_pending
     - ``DISCARD_WITH_QUAD_PENDING``
     - fail
     - first error
     - under 5 s
   * - messages_second_count
     - ``CHIP_ENDS_WAIT_ON_COUNT``
     - fail
     - first error
     - under 5 s

The whole target took 4 minutes 10 s, including the patched copy, the
translation and the compilation of 21 checkers. The times are the wall
time of each checker in that run.
The one-slot message model with commits and second broadcasts together
explored 25,852,056 states in 234 s without an error, so it is split into the
``messages`` and ``messages_second`` runs to keep the target within five
minutes. For the same reason the two-slot run with quads that only test
leaves out second broadcasts.

Message model changes
~~~~~~~~~~~~~~~~~~~~~

The slice keeps a pending discard beside the pending flush and clear. A
discard that arrives while one is pending sets the same bit, so it is merged.
It acts when the slice is drained (no quad held and no miss, eviction or fill
in progress) and no flush or clear is pending, so a waiting flush and clear go
first and a broadcast in progress finishes first. It may act before or after
a waiting commit. It invalidates every slot, resets the reference of every
tile that was resident to the L2 contents, and counts as a completed
broadcast. A core reset drops a pending discard.

The chip sends a discard as it sends a clear, with the crossbar stopped and no
quad left on the port. While it waits for any broadcast it may send one
second broadcast of any op (``SECOND_BROADCASTS``), which reaches a repeat of
the same op while it is pending, a repeat after it has acted, and every pair
of waiting ops. After a second broadcast the chip ends its wait when the count
has moved on and the slice then reads idle. The chip's L2 clear after a clear
also waits until no discard is pending.

.. list-table:: Checks added to the message model
   :header-rows: 1

   * - property
     - check
   * - ownership
     - an eviction or flush never writes back a slot that is not valid
   * - data
     - after a discard every quad and every fill beat of a dropped tile
       return what L2 held at the discard, through the reference checks of
       release 1.0
   * - order
     - no write-back is in flight when a discard acts, no quad accepted
       before a discard is processed after it, no quad that was on the port
       when the chip sent the discard is accepted after it, and no
       broadcast acts after the chip has ended its wait
   * - merging and count
     - cover points show a second discard merged into a pending one, and a
       discard that drops a dirty slot and a flagged slot, in every passing
       run (a cover point that is never reached fails the run)
   * - deadlock
     - the drain rule also ends every pending discard

The count is kept as the single bit "moved on" of release 1.0, so the model
checks when the count moves on, not by how much. That a merged discard counts
once, and that op 3 is passed on and ignored, are left to the testbench.

Pipeline model changes
~~~~~~~~~~~~~~~~~~~~~~

The pipeline model gets the valid bit of its one tile, the lookup in S1, the
miss path and the discard. A quad whose tile is not valid holds Q and S1 until
S2 to S4 are empty. The fill then writes the L2 copy of every row in one edge,
clears the flags and the last-written register, and the quad looks up again.
The L2 copy is the SRAM contents at the start, which the clear hides, and
differs from the clear value. A discard arrives at an edge without a quad and is pending from that
edge. ``quad_ready`` is registered, so it falls one edge later, and a quad can
still be accepted at that edge. The discard acts when ``quad_ready`` is low,
Q is empty and S2 to S4 are empty, with results possibly left in the output
buffer. It clears the valid bit, keeps the flags and sets the reference to the
L2 copy.

.. list-table:: Checks added to the pipeline model
   :header-rows: 1

   * - property
     - check
   * - data
     - every quad before a discard sees the cached rows, every quad after it
       sees the L2 copy, and the SRAM matches the reference when drained and
       valid
   * - order
     - no quad accepted before the discard acts is processed after it
   * - deadlock
     - from every state a pending discard acts and the pipeline drains
       within 14 edges with ``res_ready`` high

The pipeline model leaves out the write-back of a dirty victim, because a
discard leaves nothing to write back and release 1.0's message model covers
evictions. It has one tile, so a miss happens only after a discard, and the
fill takes one edge instead of 32 beats. A discard is not offered in the same
edge as a quad, which halves the rules and keeps the run near one minute. A
quad accepted at the edge after the discard arrives covers the case of a quad
accepted before ``quad_ready`` falls.

Findings of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The discard of the Quilt-ZROP interface passed every check in every passing
run. Each rejected variant fails as follows.

.. list-table::
   :header-rows: 1

   * - run
     - rejected rule
     - first failing check
   * - pipeline_ready_high
     - act as soon as the discard is pending, with ``quad_ready`` still high
     - quad accepted before the discard is processed after it
   * - pipeline_before_writes
     - act once Q is empty, before the quads in S2 to S4 are written
     - result differs from sequential read-modify-write
   * - pipeline_fill_flags
     - a fill after a discard leaves the fast-clear flags set
     - result differs from sequential read-modify-write
   * - messages_discard_dirty
     - the discard clears only the valid bits, and the victim's dirty bit
       is not qualified by its valid bit
     - write-back of a slot that is not valid
   * - messages_discard_miss
     - act while a fill is in progress
     - quad accepted before the discard is processed after it
   * - messages_discard_quad_pending
     - send the discard with a quad still valid on the port
     - quad offered before the discard is accepted after it
   * - messages_second_count
     - after a second broadcast, end the wait when the count has moved on
     - broadcast acts after the chip has ended its wait

``messages_reset_ends_wait`` of release 1.0 now stops at the new check that no
broadcast acts after the chip has ended its wait, one step before the stale
fill that it reached in release 1.0.

Two of these rules concern the chip, and the Quilt-ZROP integration notes do
not yet state them for a discard.

#. Before a discard the chip must stop the crossbar and wait until
   ``quad_valid`` is 0, as before a clear. A quad that is still valid when the
   discard arrives is accepted after it, misses, and is tested against the
   tile as L2 last held it, not as the render pass left it.
#. A second broadcast sent before the count of the first has moved on may be
   merged or not, and waiting ops do not act in the order they arrived. The
   count alone then does not show that both are done. The integration notes
   already require the next broadcast to wait for the count. A chip that
   breaks this rule must also wait until STATUS bit 0 reads 0 after the count
   has moved on.

A discard needs no wait for L2 transfers (step 6 of a clear), because the
model found no write-back or fill in flight at any discard.

Counterexamples of release 1.1 as tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - expected result
   * - pipeline_ready_high
     - discard on ``bcast_in`` with the pipeline empty, then a quad in each
       cycle while ``quad_ready`` is 1
     - every quad accepted is tested against the cached tile and written
       before the tile is invalidated
   * - pipeline_before_writes
     - fast-clear a resident tile, send a discard, and offer a quad on it in
       the cycle after the discard arrives, while ``quad_ready`` is still 1,
       then quads on the same row after the discard
     - the first quad reads the clear value, and the later quads miss and
       read the L2 contents
   * - pipeline_fill_flags
     - fast-clear a resident tile, discard it, then quads to each quad
       position of that tile
     - every quad reads the L2 contents, not the clear value
   * - messages_discard_dirty
     - write one quad of a tile, discard, then a quad to the same tile
     - the quad misses, no write request or write beat appears on L2, and
       the quad reads the tile as L2 held it
   * - messages_discard_miss
     - a quad that misses, then a discard while its fill is in progress
     - the fill and the quad complete first, and the filled tile is then
       dropped
   * - messages_discard_quad_pending
     - a quad held valid on the port while ``quad_ready`` is 0, then a
       discard
     - the quad is accepted after the discard and reads the tile from L2
   * - messages_second_count
     - a discard, then a flush sent after the discard has acted and before
       the count is read
     - the count moves on twice, and STATUS bit 0 reads 1 until the flush is
       complete

Release 2.0: bank read skip and held bits
-----------------------------------------

Release 2.0 gates the read and write clocks of every bank. The pipeline model
checks the read skip and the held bits of the Quilt-ZROP design plan (section
Release 2.0: bank clock gating for power) before the RTL. The model's two
banks stand for the eight of the design. Bank b holds coverage bits 2b and
2b+1, and both samples of a bank are read, held and forwarded together, so
one field per bank carries every case of the plan. Each bank has an output
register that changes only at an edge where that bank is read. A read of a
row written at the same edge returns the old data, as before.

Reads and held bits
~~~~~~~~~~~~~~~~~~~

At the edge that ends S1, the quad compares its row with the quads in S2, S3
and S4. For each bank it takes the newest of those that matches and holds the
bank, and it reads the bank only if S1 advances, the bank is covered, the
flag is clear and no source supplies it. Its held bit for the bank is set
when it reads the bank, when its flag is set (clear values in every bank) or
when a source supplies the bank. The selects of the two-ahead and three-ahead
sources are registered at that edge and used in the S2 merge from the S4 and
last-written registers. The select of the one-ahead source is registered at
the end of S2 from the held bits of the row then in S3, and used in S3. The
last-written register is not a source, because it is overwritten at the read
edge.

A write of a bank at S4 happens when any bit of the bank's mask is set, or in
every bank when the row's flag is still set. A fill writes every bank of every
row. A flush evicts the tile on a drained pipeline. It reads every bank of a
row whose flag is clear and none of a flagged row, sends the row's beats from
that one read, with clear values for a flagged row, and then invalidates the
tile. A later quad misses and fills the tile from L2, so the evicted data come
back through the fill. The rows are evicted in either order and either bank
can be the first beat, so the model stays symmetric.

.. list-table:: Checks added to the pipeline model
   :header-rows: 1

   * - property
     - check
   * - data
     - every covered sample and every held bank of a quad equals the
       sequential result when the quad leaves S3, every evicted beat equals
       the newest data of its row, and L2 holds the newest data while the
       tile is not cached
   * - unused values
     - a bank output that was not read at the last edge, a bank that a row
       does not hold and the last-written register outside the cycle after
       its write are undefined, so any use of one stops the checker
   * - cover points
     - a covered bank taken from each of the three sources, an uncovered
       bank taken from a source, a covered bank read while the
       last-written register holds the row, a whole-row write of a flagged
       quad, and evicts of flagged rows and of rows whose flag is clear

Running the release 2.0 models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The passing runs set ``STALE_VALUES`` to false, which gives the undefined
values above. Every rejected rule uses stale values by design, so its run
sets ``STALE_VALUES`` to true and keeps the old contents of the bank outputs
and rows, as the SRAM and the registers do. The rejected rules also run
without the drain rule (``CHECK_DRAIN=false``), so that every trace shows
each edge.

.. list-table:: Runs of ``make model`` (4 threads)
   :header-rows: 1

   * - run
     - model and constants
     - expected
     - states
     - time
   * - pipeline
     - pipeline model as committed, with flushes and no discards
     - pass
     - 469,668
     - 19 s
   * - pipeline_discard
     - ``DISCARDS=true``, ``FLUSHES=false``
     - pass
     - 843,902
     - 35 s
   * - pipeline_r1, pipeline_r3, pipeline_ready_high,
       pipeline_before_writes, pipeline_fill_flags
     - the five rejected rules of releases 1.0 and 1.1
     - fail
     - first error
     - 2 s or less
   * - pipeline_last_written
     - ``SKIP_ON_LAST_WRITTEN``
     - fail
     - first error
     - 1 s
   * - pipeline_evict_beat
     - ``EVICT_READS_BEAT_BANKS``
     - fail
     - first error
     - under 1 s
   * - pipeline_newest_source
     - ``TAKE_NEWEST_SOURCE``
     - fail
     - first error
     - 1 s
   * - pipeline_held_read
     - ``HELD_ONLY_WHEN_READ``
     - fail
     - first error
     - under 1 s
   * - messages
     - one slot, commits, ``SECOND_BROADCASTS=false``
     - pass
     - 10,120,872
     - 99 s
   * - messages_second
     - one slot, second broadcasts, ``COMMITS=false``
     - pass
     - 222,036
     - 2 s
   * - messages_two_slots
     - ``SLOTS=2``, ``COMMITS=false``
     - pass
     - 4,022,128
     - 38 s
   * - messages_test_only
     - ``TEST_ONLY_QUADS``, ``COMMITS=false``
     - pass
     - 580,860
     - 5 s
   * - messages_test_only_two_slots
     - ``TEST_ONLY_QUADS``, ``SLOTS=2``, ``COMMITS=false``,
       ``SECOND_BROADCASTS=false``
     - pass
     - 3,250,260
     - 29 s
   * - messages_write_done to messages_second_count
     - the ten rejected rules of releases 1.0 and 1.1
     - fail
     - first error
     - 2 s or less

The whole target took 4 minutes 30 s for 26 runs, about 40 s of it in
translating and compiling, on a machine that other jobs were also loading.
The message model is unchanged from release 1.1, and its runs are as
before.

The first version of the release 2.0 pipeline model kept the old values of
the bank outputs and of the rows in every run and stored the contents of the
two quads in Q. It had explored 24.9 million states after 600 s without an
error and without finishing. Three changes brought it within the limit, and
none of them removes a behaviour of the design.

* A quad's position and coverage are chosen when it is looked up in S1,
  because nothing ahead of S1 reads them. The skid buffer then only counts
  its quads, and the upstream can still send any sequence.
* Values that the design must not use are undefined in the passing runs,
  as listed above. A use of one stops the checker with an undefined read,
  which fails a passing run, so this check is stronger than a comparison
  with a stale value.
* The drain rule puts the state back after its check, so it adds no states.
  Quads that it looks up cover nothing.

Flushes and discards run separately. Together they make L2 a free variable
of the state, because a discard after a flush and a fill must remember what
the flush wrote, and the run did not finish within 250 s. In the flush run
the L2 copy is undefined while the tile is cached, because only a flush can
drop the tile there, and it rewrites L2.

The passing model with the old values kept (``STALE_VALUES=true``) was also
run once outside ``make model``. It explored 2,988,782 states in 118 s
without an error, so the undefined values hide no case where the design
reads a stale value and happens to get the right one.

What the release 2.0 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides what the pipeline model of release 1.1 leaves out, the release 2.0
model has two banks of one field each, so the split of a bank's mask between
its two samples is not modelled. The mask of a quad is the coverage of each
bank, and a write to one sample of a bank is the same case as a write to both
for the read and held rules. The model has one tile, so an evict happens only
at a flush and never after a miss with a dirty victim. The victim's rows go
through the same read path. A flush is one atomic step on a drained pipeline
and evicts the tile whether it is dirty or not. Its ordering against quads,
clears and L2 is the message model's job. Flushes and discards are never in
one run. The model does not count read and write pulses, which the pulse count
script does on the ``workload`` run, and it does not model the clock gates'
timing or the 8-lane mode. Of the two forms of the rejected evict rule of the
design review (R23), only the read of the first beat's banks is modelled. A
flagged row whose banks are read and used in place of clear values is the
rejected rule R3 at the evict, and the message model covers the evict's clear
values.

Findings of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The plan's rules for the read skip, the held bits, the selects, the writes
and the evict passed every check in both passing runs. No counterexample was
found on the plan's rules or on a first version of the model. The following
rules were not stated by the plan and were needed to write the model. They
belong to the specification.

#. A quad's held bits are fixed at the edge that ends its S1 and do not
   change while it moves through S2, S3, S4 and the last-written register.
   The one-ahead select registered at the end of S2 from the held bits of
   the row in S3 therefore equals the one formed at S1 from the row in S2.
#. A flagged quad reads no bank and holds every bank. A source that holds a
   bank still replaces the clear value of that bank, in the S2 merge or in
   S3, because clear values go only into bank data.
#. A quad takes every bank that a matching source holds, whether it covers
   the bank or not. For an uncovered bank this only saves reads of later
   quads: a model in which a quad holds only the covered banks it takes also
   passed with stale values kept (4,674,956 states, 182 s, run once by hand),
   and the quad never writes such a bank. The pulse count script must count
   reads with the plan's rule, under which the uncovered bank is held.
#. Data in a bank that a row does not hold is never tested, written,
   forwarded or evicted. The bank's write enable is its mask or the flag,
   and a covered bank of a quad whose flag is clear is always read or
   supplied, so no write depends on a held bit.
#. The last-written register is read only in the cycle after its write, by
   the quad that was read at that edge, and only for banks that the quad
   then in S4 held.
#. An evict captures all banks of a row from one read, at the edge after it,
   and sends both beats from that capture. A flagged row is evicted with
   clear values in every bank and no bank is read.

Each rejected rule fails as follows.

.. list-table::
   :header-rows: 1

   * - run
     - rejected rule
     - first failing check
   * - pipeline_last_written
     - the skip and the selects also count the last-written register (R24)
     - held bank differs from the newest write
   * - pipeline_evict_beat
     - an evict reads only the banks of the first beat of the row (R23)
     - evicted beat differs from the newest write
   * - pipeline_newest_source
     - the selects take the newest matching source whether or not it holds
       the bank
     - covered sample does not see the newest write
   * - pipeline_held_read
     - a bank is held only when the quad read it or its flag was set, not
       when it was taken from a source
     - covered sample does not see the newest write

With stale values kept, the rejected rules of releases 1.0 and 1.1 still fail
on the model's own checks. ``pipeline_r1`` stops at the two-ahead source, as
in release 1.0, and ``pipeline_r3``, ``pipeline_before_writes`` and
``pipeline_fill_flags`` now stop at the held bank check, one step before the
old result check, because a flagged quad holds every bank.

Counterexamples of release 2.0 as tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each case a resident tile is fast-cleared while its SRAM holds values
other than the clear value, quads arrive on that tile in the cycles given,
and positions P and Q are two quads of the tile. Bank 0 stands for any bank
except in the evict case, where the model's two banks are the two beats.
``res_ready`` stays low in every trace without changing the outcome. The
bench run ``gating_model`` sends each case with ``res_ready`` high, low
through the case and stalled for three cycles, and with the marked spacing
also one cycle shorter and longer (Quilt-ZROP bank clock gating tests,
section Counterexamples of the pipeline model). ``make gating-faults`` runs
it on a copy of the RTL that follows each rejected rule, and every copy
fails.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - expected result
     - bench run
   * - pipeline_last_written
     - quad A at P covering one sample of bank 0 at cycle 0, quad B at Q
       with no coverage at cycle 1, no quad at cycles 2 and 3, quad C at P
       covering the same sample at cycle 4. At C's S1 the last-written
       register holds A and S4 holds B. In the trace C covers nothing and
       the fault shows in its held bank; with the sample covered it shows
       in C's result.
     - C reads bank 0 and sees A's value, and every other bank of C sees
       the clear value
     - ``gating_model``, section last written register
   * - pipeline_evict_beat
     - quad A at P covering one sample of bank 0 at cycle 0, then a flush.
       A is flagged and reads nothing, so banks 4 to 7 were last read
       before the clear. Repeat with A covering a sample of bank 4.
     - the two beats of P carry A's value and clear values, and no beat
       carries a bank output of an earlier read
     - ``gating_model``, section evict after a flagged write
   * - pipeline_newest_source
     - quad A at P covering one sample of bank 0 at cycle 0, quad B at P
       with no coverage at cycle 4, quad C at P with full coverage at
       cycle 5. B holds no bank, so C reads every bank and must not take
       B's row.
     - C sees A's value in bank 0 and the clear value elsewhere
     - ``gating_model``, section newest source holds no bank
   * - pipeline_held_read
     - quad A at P covering one sample of bank 0 at cycle 0, quad B at Q
       with no coverage at cycle 2, quad C at P with no coverage at cycle 3,
       quads D and E at P with full coverage and passing depth writes at
       cycles 4 and 5. C is flagged and holds every bank, D takes its row
       from C, and E must take D's row.
     - E sees D's values in every bank
     - ``gating_model``, section held bank taken, not read

Release 3.2: write-back
-----------------------

Release 3.2 makes broadcast op 3 a write-back, which writes every valid dirty
slot back to L2 through the flush sequence and keeps every slot valid. The
message model gets it by a patch in ``eco/``, which ``make writeback-tree``
applies to the copy of the sources in ``build/writeback/tree``. You run the
copy's models with ``make model-writeback``, which reads the copy's
``formal/model_runs`` in the same way as ``make model``. The models in
``formal/`` stay those of release 3.1, and ``make model`` still runs them.
 That was so at the commits of releases 3.2 and 3.2.1. Release 4.0 took the
patch into ``formal/``, and ``make model`` runs the write-back with the rest.

The pipeline model is not changed. A write-back starts only on a drained
pipeline and reads its rows through the evict path of the flush, which the
release 2.0 pipeline model already checks, so its runs are left to ``make
model`` and are not repeated in the release 3.2 target.

Message model changes
~~~~~~~~~~~~~~~~~~~~~

The slice keeps a write-back pending bit and a mode bit beside the pending
flush, clear and discard. A write-back that arrives while one is pending sets
the same bit, so it is merged. The sequence starts when the slice is drained
and no flush, clear or discard is pending. The start clears the pending bit
and sets the mode bit, so a write-back taken after the start is a new one.
While the mode bit is set, the slice evicts the valid dirty slots one at a
time and marks each clean, as a flush does, and takes no quad. A flush, clear,
discard or commit copy that arrives meanwhile waits for the end, because in
the cache controller the sequence keeps the state machine out of its run
state. When no valid dirty slot is left, the sequence ends. Every slot stays
valid with its tile and flags, the mode bit falls, a pending flush stays
pending, and the write-back counts as a completed broadcast. A core reset
clears both bits.

The chip sends a write-back as it sends a clear or discard, with the crossbar
stopped and no quad on the port. While it waits for any broadcast it may send
one second broadcast of any op, op 3 included. STATUS bit 0, as the chip
reads it, counts a pending or running write-back as busy.

.. list-table:: Checks added to the message model
   :header-rows: 1

   * - property
     - check
   * - data
     - at the end of a write-back every resident tile has its newest data in
       L2, and when the chip ends its wait after a write-back that was the
       last broadcast it sent, no cached tile is dirty and no L2 transfer is
       left
   * - order
     - a write-back starts only with no flush, clear or discard waiting, and
       neither its start nor its end comes after the chip has ended its wait
   * - merging and count
     - a reference bit is set when the slice takes a write-back and cleared
       by the next sequence that starts after it, and another for a flush is
       cleared at the end of a flush. The slice must never be quiet while
       either is set. Cover points show a second write-back merged, a
       write-back and a flush taken while a write-back runs, a write-back
       taken during a miss write-back and during a fill, and a write-back
       that keeps a flagged slot.
   * - deadlock
     - the drain rule also starts and ends every write-back

Decisions of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~

These choices were made to write the model. The first three belong to the
specification.

#. The start of a write-back and the taking of a broadcast are separate
   steps, so a write-back that reaches the slice at the edge of the start is
   checked both merged and as a new one, and both pass. The RTL merges it
   when its pending bit would be set at the start edge, that is when it was
   sampled at ``bcast_in`` one edge before the start. One sampled at the
   start edge is a new write-back (Quilt-ZROP interface, section Where
   requests meet).
#. Before a write-back the chip stops the crossbar and waits until
   ``quad_valid`` is 0, as before a clear or discard. The run
   ``messages_writeback_quad_pending`` shows why.
#. A flush that arrives during a write-back is kept pending by the mode bit
   and runs in full after it. It finds every slot clean, so it writes nothing
   and only invalidates.
#. The count stays the single bit "moved on" of release 1.0. The reference
   bits check that no write-back is lost and none is served by a sequence
   that started before it arrived. How far the count moves is left to the
   testbench.
#. In the rejected start term of R36 a waiting clear acts at the same edge as
   the start, as the controller would act with that term, so the model does
   the clear first and then starts the write-back.

Running the release 3.2 model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Runs of ``make model-writeback`` (4 threads)
   :header-rows: 1

   * - run
     - model and constants
     - expected
     - states
     - time
   * - messages
     - one slot, commits, ``SECOND_BROADCASTS=false``
     - pass
     - 11,568,132
     - 157 s
   * - messages_second
     - one slot, second broadcasts, ``COMMITS=false``
     - pass
     - 323,034
     - 4 s
   * - messages_two_slots
     - ``SLOTS=2``, ``COMMITS=false``, ``SECOND_BROADCASTS=false``
     - pass
     - 1,699,316
     - 20 s
   * - messages_test_only
     - ``TEST_ONLY_QUADS``, ``COMMITS=false``
     - pass
     - 749,922
     - 9 s
   * - messages_writeback_start
     - ``WRITEBACK_START_FLUSH_OR_PENDING``
     - fail
     - first error
     - under 1 s
   * - messages_writeback_pending
     - ``WRITEBACK_PENDING_TO_END``
     - fail
     - first error
     - under 1 s
   * - messages_writeback_end_gate
     - ``WRITEBACK_END_GATED``
     - fail
     - first error
     - under 1 s
   * - messages_writeback_flush_lost
     - ``WRITEBACK_END_CLEARS_FLUSH``
     - fail
     - first error
     - under 1 s
   * - messages_writeback_count
     - ``WRITEBACK_COUNTS_AT_START``
     - fail
     - first error
     - under 1 s
   * - messages_writeback_quad_pending
     - ``WRITEBACK_WITH_QUAD_PENDING``
     - fail
     - first error
     - under 1 s

The whole target took 3 minutes 48 s for 10 runs, about 38 s of it in
translating and compiling. The release 3.1 runs of ``make model`` took 6
minutes 32 s on the same machine, so the release 3.2 list keeps only the
message runs. Its first version ran the two-slot model with second broadcasts
(6,966,126 states, 93 s) and took 5 minutes 8 s, so that run now leaves out
second broadcasts. The same first version also stopped on a cover point that
two slots cannot reach (a write-back during a miss write-back, which needs
more tiles than slots), and that cover point now counts as reached when the
slots hold every tile.

The following were run once by hand on the final model, outside the target.
The two-slot run with second broadcasts found no error (6,966,126 states,
98 s). The ten rejected rules of releases 1.0 and 1.1 each still stop on one
of the model's own checks within 3 s. Two checks that no rejected rule
reaches were each seen to fail on a fault made in a copy of the model: a
write-back that marks its slots clean without evicting them stops on
"write-back leaves old data in L2", and a write-back eviction that ends on its
last beat before L2 has accepted the request, with the two checks that catch
it first turned off, stops on "write-back counted with an L2 transfer in
flight".

Findings of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~

The write-back rules that the RTL patch implements (the start term, the
pending bit cleared at the start, the mode bit held to the end, the invalidate
suppressed and the pending flush kept at the end) passed every check in every
passing run, and every cover point was reached. No counterexample was found on the design's own rules. Each rejected
variant fails as follows.

.. list-table::
   :header-rows: 1

   * - run
     - rejected rule
     - first failing check
   * - messages_writeback_start
     - the start term is the flush or the write-back pending bit, with no
       term for a waiting clear or discard (R36)
     - write-back starts ahead of a waiting flush, clear or discard
   * - messages_writeback_pending
     - the pending bit is cleared at the end of the sequence, not at its
       start (R37)
     - slice quiet with a broadcast owed
   * - messages_writeback_end_gate
     - one gate on the end term of the sequence, which stops the count, the
       clearing of the mode and the end together (R38)
     - slice does not return to quiet
   * - messages_writeback_flush_lost
     - the end of a write-back clears the pending flush bit
     - slice quiet with a broadcast owed
   * - messages_writeback_count
     - the count moves on when the sequence starts
     - broadcast acts after the chip has ended its wait
   * - messages_writeback_quad_pending
     - the chip sends the write-back with a quad still valid on the port
     - write-back counted before its tiles are in L2

Counterexamples of release 3.2 as tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trace below is the shortest one, from a run of the checker with one
thread, and gives a directed case for the patched bench. Tile A is resident
in slot 0 and dirty unless the case says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - expected result
   * - messages_writeback_start
     - a quad that misses on a dirty victim, and a clear, a discard and op 3
       sampled in three cycles while its fill is in progress (R36). The
       trace is a discard and then op 3 while the discard is pending, but
       in the controller the discard and a write-back start fall on the same
       edge, so only the form with the clear shows the fault.
     - the victim's eviction is the only write to L2. The clear acts, then
       the discard, and the write-back sends no write request. The count
       moves on by three.
   * - messages_writeback_pending
     - op 3, then op 3 again after its first write request. Repeat with a
       clear between the two (R37).
     - the second op 3 is a new write-back and the count moves on by two. In
       the R37 form the clear acts after the first write-back, the second
       writes tile A again as the fast-clear value, and the count moves on
       by three.
   * - messages_writeback_end_gate
     - tile A in slot 2, every other slot clean or invalid, then op 3, then a
       quad to tile A
     - one write request and 32 beats for tile A, the count moves on by one,
       STATUS bit 0 returns to 0, ``quad_ready`` returns to 1, and the quad
       hits with no read request
   * - messages_writeback_flush_lost
     - op 3, then a flush after the first write request, then a quad to
       tile A
     - tile A is written once, the flush then invalidates every slot with no
       second write, the count moves on by two, and the quad misses and reads
       tile A as the write-back left it
   * - messages_writeback_count
     - op 3 with ``l2_wreq_ready`` held low until L2 has accepted all 32
       write beats
     - the count does not move until L2 has accepted the write request, and
       moves on by one after it
   * - messages_writeback_quad_pending
     - a writing quad to tile A held valid on the port while ``quad_ready``
       is 0 (during a commit, for example), and op 3 sent then
     - the quad is accepted after the write-back, its update is not in L2
       when the count moves on, and tile A is dirty afterwards

What the release 3.2 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides what the message model of release 1.1 leaves out, the release 3.2
model has no cycles, so the edges of the interface are left to the testbench:
the start three edges after the write-back is sampled, the merge of a
write-back sampled one edge before the start, and a flush, clear or discard
sampled one edge before the start, which waits for the sequence. The result
port is not modelled, so a write-back that starts with results in the output
buffer and ``res_ready`` at 0 is also left to the testbench. The chip sends
at most two broadcasts before it ends a wait, so the R37 case of the design
review (a write-back, a clear and a second write-back) is not reached. The
same fault shows with two write-backs, because the second is lost either way.
Commits and second broadcasts are in no run together, and the two-slot run of
the target has no second broadcasts, so a flush or second write-back arriving
between the write-backs of two slots was checked only in the run by hand. The
two-slot run with quads that only test (``messages_test_only_two_slots`` of
release 1.1) is not in the target.

Release 4.0: memory test
------------------------

Release 4.0 adds the memory test of the tile cache banks (Quilt-ZROP
interface, section Memory test). Its request, its boundary in the core and
the crossing of its result are added to the message model beside the commit
and the broadcasts, with the constant ``TESTS``. The runs of earlier releases
set no new constant, so they check the same states as before (the four
passing runs give the state counts of release 3.2). The test's operations,
its cycle count and its result for each SRAM fault are given by the
reference model, not by the message model (see Reference model and fault
list below).

Message model changes
~~~~~~~~~~~~~~~~~~~~~

A write to BIST_CTRL is accepted when neither a test nor a commit is
pending, and it then raises the ring side's request and makes BIST_RESULT
read done = 0. Otherwise it is refused and must change no register. Writes
to COMMIT and to the staging registers are refused while a test is pending.
The core samples the request through a synchronizer, as for the commit, and
takes the test when it is drained, no commit waits and no broadcast is
pending or running. At the boundary B it invalidates every slot (the
reference of every dropped tile returns to the L2 contents, as after a
discard), clears its done bit and the fields, sets running and raises its
acknowledge. While the test runs, no quad is accepted, no L2 request is made,
broadcasts are taken and held, and a commit waits. Of everything waiting at
the end, the core takes the commit first, then flush, clear, discard,
write-back and the next test. A core reset clears the request's
synchronizer, the acknowledge, running and done, and leaves the fields.

The ring side has a two-flop synchronizer for the acknowledge and one for
done, and a register of the last synchronized done level. At each ring edge
it takes the fields when the synchronized done is 1 and was 0 at the edge
before, unless its request is 1, drops the request when the synchronized
acknowledge is 1, and shifts both synchronizers. A first flop whose input
changed since the last ring edge may keep its old value, which stands for a
flop that resolves late. BIST_RESULT reads done while the ring side holds a
copy taken since its last request and the synchronized done is 1.

The fields are two reference bits: whether they are the whole result of the
last test started (set when it ends), and whether that test started since the
last core reset. The copy keeps both bits as they were when it was taken.

The model makes these timing assumptions, each from a length that the
specification gives.

* A test ends only after its own request handshake has completed on both
  sides and the done synchronizer has settled, because 3,077 core cycles are
  more than 250 ring cycles. Without this rule the model let a test end
  before the ring side had dropped its request, so that the ring side never
  took the result.
* A core reset ends only after the ring side's acknowledge synchronizer has
  seen the acknowledge at 0, as for the commit (40 core cycles).
* A ring reset ends only after the core has seen the request at 0 and has
  dropped its acknowledge (8 ring cycles).
* With ``SCAN_START`` the run starts from every value of the ring side's
  request, acknowledge and done synchronizers, copy and last level, the
  commit request and the fields, as scan shift can leave them. Both resets
  are asserted. The core reset acts at once, the ring reset acts at a later
  step, and the core leaves reset only after the ring has. BIST_RESULT is not
  read and software writes nothing until then.

.. list-table:: Checks added to the message model
   :header-rows: 1

   * - property
     - check
   * - result
     - a BIST_RESULT read with done = 1 returns a copy that is the whole
       result of one test, and that test started since the last core reset
       unless the core's done bit is 0 and has not yet passed the
       synchronizer. The ring side never takes fields that are not the whole
       result of a test. A read after an accepted BIST_CTRL write returns
       done = 0 until the new result has been taken.
   * - requests
     - no test starts without an accepted BIST_CTRL write since the last
       boundary (a request that the ring side still holds after a core reset
       counts again), and none starts from the values that scan leaves, a
       refused write changes no register, and a request never rises while the
       core's acknowledge is high, nor the acknowledge without a request
   * - cache
     - no slot is valid and no L2 request is made during a test, no
       write-back is in flight at B, no broadcast is waiting at B, and a test
       never drops a dirty tile that a waiting flush or write-back owes to
       L2. The checks of earlier releases hold with the test dropping tiles.
   * - served
     - from every state, without new stimulus or resets, every request is
       served, every broadcast held by a test is carried out and counted
       (the owed bits of release 3.2), the commit is copied, and the result
       of the last test that ended is taken by the ring side
   * - cover points
     - a test waiting for a miss and for a broadcast, a broadcast and a
       commit waiting for a test, a second test requested during a test, a
       core reset and a ring reset during a test, a result read as done, and
       a result of a test before the last core reset read as done

Running the release 4.0 models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to commit 2f212db, ``make model`` ran the passing runs of releases 3.2
and 4.0 and the rejected rules of release 4.0, as this section records. The
target on the final release 4.0 sources, with the pipeline model back in it,
is given in section Models on the release 4.0 sources. The rejected rules of releases 1.0, 1.1 and
3.2 run with ``make model-earlier``, which reads
``formal/model_runs_earlier`` and took 42 s, with all 16 stopping on one of
the model's own checks. The figures below are from ``make model`` on commit
2f212db, which took 4 minutes 24 s while other jobs raised the machine's load
from 0.5 to 6.6. An earlier run with the release 3.2 rejected rules still in
the list took 4 minutes 55 s at a load of 7 to 8, and the same list at a load
of 10 to 12 also took 4 minutes 55 s. The ``messages`` run took 143 s before
the test was added and 159 s after, measured one after the other at a load of
about 9, because every state is larger.

.. list-table:: Runs of ``make model`` (4 threads)
   :header-rows: 1

   * - run
     - model and constants
     - expected
     - states
     - time
   * - messages, messages_second, messages_two_slots, messages_test_only
     - the passing runs of release 3.2
     - pass
     - 11,568,132, 323,034, 1,699,316, 749,922
     - 153 s, 4 s, 25 s, 10 s
   * - messages_tests
     - ``TESTS``, ``SCAN_START``, no quads, commits, no second broadcasts
     - pass
     - 207,294
     - 3 s
   * - messages_tests_second
     - ``TESTS``, no quads, no commits, second broadcasts
     - pass
     - 46,188
     - 1 s
   * - messages_tests_quads
     - ``TESTS``, quads with one beat per burst (``QUADS=1``), no commits,
       no second broadcasts
     - pass
     - 445,176
     - 8 s
   * - messages_test_copy_request to messages_test_ahead
     - the nine rejected rules below
     - fail
     - first error
     - under 1 s each

At commit 2f212db the test multiplied the cache states, so no run had the test together with
quads and commits. An earlier version of the model that allowed one test
request per run took 8,148,746 states and 133 s with quads (one beat per
burst) and commits, and with two beats per burst, no commits and repeated
requests it had not finished after 200 s, so such runs are left out of the
target. The no-quad run with both commits and second broadcasts passed by
hand on the final model (1,455,104 states, 25 s).

Findings of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~

The memory test of the specification passed every check in every passing
run, and every cover point was reached. Each rejected rule fails as follows.

.. list-table::
   :header-rows: 1

   * - run
     - rejected rule
     - first failing check
   * - messages_test_copy_request
     - the ring side takes the fields while its request is 1
     - ring takes fields that are not the whole result of a test
   * - messages_test_done_sync
     - BIST_RESULT reads done from the synchronized level alone
     - result read as done is the whole result of one test
   * - messages_test_reset_keeps_done
     - a core reset leaves the done bit
     - result read as done is the whole result of one test since the core
       reset
   * - messages_test_reset_clears_fields
     - a core reset clears the fields too (R42 as first planned)
     - ring takes fields that are not the whole result of a test
   * - messages_test_start_keeps_done
     - B leaves the done bit of the last test at 1
     - no action can run (the second test's result never crosses)
   * - messages_test_refused_write
     - a refused BIST_CTRL write clears the copy
     - refused write changes a register
   * - messages_test_scan_core_only
     - after scan only the core is reset (R41)
     - result read as done is the whole result of one test, in the first
       state
   * - messages_test_scan_core_first
     - after scan the core leaves reset before the ring reset acts
     - test runs that was not requested
   * - messages_test_ahead
     - a test starts with a broadcast waiting
     - test starts ahead of a waiting broadcast

Seven checks that no rejected rule reaches first were each seen to fail on a
fault made in a copy of the final model. A BIST_CTRL write that keeps the copy
stops on "result read as done after a new request". Quads accepted during a
test stop on "L2 request during a test". A boundary that leaves the slots
valid stops on "slot valid during a test". A test ahead of a waiting flush,
with the order check removed, stops on "test drops a tile that a waiting
flush or write-back owes to L2". A boundary taken before the slice is
drained stops on "L2 request during a test", and with that check and the
slot check removed on "write-back crosses the test". A BIST_CTRL write accepted while a test is
pending stops on "test request rises while the acknowledge is high", and a
ring reset that ends with the core's acknowledge still high stops on "test
acknowledge rises without a request".

Three other rules were run by hand on the final model without quads, with
commits and second broadcasts, and passed, so no check of the model needs
them. A COMMIT write accepted while a test is pending passed (3,443,120
states, 61 s), a BIST_CTRL write accepted while a commit is pending passed
(3,428,120 states, 60 s), and a ring side that takes the fields at every edge
at which the synchronized done is 1 and its request is 0 passed (1,455,104
states, 20 s). The specification keeps all three rules.

These points belong to the specification.

#. At B the core must clear its done bit. The section Request and start lists
   what B clears and leaves it out. If done stays 1, a second test gives no
   new rising edge of the synchronized done, its result is never taken, and
   BIST_RESULT reads done = 0 for good. After a ring reset during the second
   test the ring side would take fields that are still changing.
#. The done bit of BIST_RESULT means a test that ran to its end since the
   last core reset only from the third ring edge after that reset. Until
   then a read can return done = 1 with the result of the test before the
   reset, as the case table already allows ("within three ``ring_clk``
   edges").
#. A refused BIST_CTRL write must leave BIST_RESULT as it is. The refused
   write paragraph says that no request is raised, but a design that clears
   its copy on every BIST_CTRL write loses the result of the last test when
   the write meets a pending commit.
#. The qualified crossing relies on a test being far longer than the request
   handshake, so that the ring side has dropped its request when done rises.

Counterexamples of release 4.0 as tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trace below is the shortest one, from a run of the checker with one
thread. Test 1 is one that fails (a stuck bit from the fault list), so that
its fields differ from those of a test that is cleared or has just started.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - expected result
   * - messages_test_copy_request
     - test 1 runs to its end. Write BIST_CTRL again within two ring edges of
       the core's done rising, on an idle slice, so that B of test 2 comes
       while the synchronized done is still rising. Repeat with a ring reset
       of minimum length ending just before the write.
     - BIST_RESULT reads done = 0 from the write until test 2 has ended and
       crossed, then test 2's fields. The ring side's copy must not load
       while its request is 1, which only an assertion on the copy register
       sees, because a wrong copy is taken again before it can be read.
   * - messages_test_done_sync
     - test 1 runs to its end and is read, then BIST_CTRL is written again
     - BIST_RESULT reads done = 0 from the ``ring_clk`` edge of the write
   * - messages_test_reset_keeps_done
     - test 1 runs to its end and is read, then ``core_rst_n`` for its
       minimum length
     - BIST_RESULT reads done = 0 from the third ``ring_clk`` edge after the
       reset acts
   * - messages_test_reset_clears_fields
     - test 1 runs to its end and is read, a ring reset of minimum length,
       and a core reset that acts within two ring edges after the ring reset
       ends
     - every read with done = 1 shows test 1's fail bit, row and bank, and
       done reads 0 from the third ring edge after the core reset
   * - messages_test_start_keeps_done
     - two tests one after the other, the second with BIST_CTRL written after
       the first result has been read
     - BIST_RESULT reads done = 0 during the second test and done = 1 with
       its fields after it
   * - messages_test_refused_write
     - test 1 runs to its end and is read, then COMMIT and, while STATUS bit
       1 reads 1, BIST_CTRL
     - the write is refused (STATUS bit 2), no test runs (no bank pulse), and
       BIST_RESULT still reads done = 1 with test 1's fields
   * - messages_test_scan_core_only, messages_test_scan_core_first
     - a random two-state start of both domains, then both resets at their
       minimum lengths with ``core_rst_n`` released no earlier than
       ``ring_rst_n``
     - BIST_RESULT reads 0 before any request, no bank pulses, and
       ``quad_ready`` rises as after any reset
   * - messages_test_ahead
     - a dirty tile, a flush, and a BIST_CTRL write in the next ring cycle
     - the tile's write request and 32 beats come before B, the count moves
       on by one, and then the test runs

What the release 4.0 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no cycles and no datapath. The test is one step at B and one
at its end, so the 3,072 operations, the 3,077 cycles, the compare delays,
the pulse counts and the fail bits are left to the reference model and the
testbench. The fields are two reference bits, not values, so a field that is
partly written is caught as fields that are not the whole result, not by its
value. The running bit of BIST_RESULT, STATUS bits 0 and 2 and the ring
transport are not modelled (the chip reads busy as the slice's idle state, as
before). The bound of three ring edges after a core reset follows from the
two-flop synchronizer and is left to the testbench. The quads run has one
beat per burst and no commits, and the runs with commits have no quads, so a
commit and a test that both wait for a miss are not in the target. Second
broadcasts are checked with a test but without commits. The one-edge
window in which a BIST_CTRL write and a copy meet is modelled as either
order, so an RTL in which the copy wins over the write at the same edge is
left to the testbench.

Reference model and fault list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/zrop_bist.py`` gives the test's 3,072 operation slots in order, the
result of a test on eight banks for any start contents and any one SRAM fault
of the testbench, and the edge at which each fail bit is set. Its tests
(``make model-tests``) check 3,077 cycles from B to done, 1,408 read and
1,408 write pulses per bank, every fault kind in several banks, rows and bits
against the first failing rows worked out by hand, and each check on a
broken test. ``model/gen_bist_faults.py`` writes ``tests/bist_faults.txt``,
and ``make bist-faults-check`` fails when the committed list differs from
its output.

The result does not depend on the start contents for every fault kind but
``mask_never``. A bit that never writes keeps its start value, so its first
failing row is the first row whose cell in that bit starts at 1, or row 0
(in M2) when none does. The fail bit and bank never depend on it. The fault
list gives row 0 for ``mask_never``, which holds when every cell of the bit
starts at the same value, so the testbench must start the faulty bank's
memory at all 0 or all 1 in those runs. The test of this in
``model/test_zrop_bist.py`` is a strict expected failure.

Models on the release 4.0 sources
---------------------------------

Release 4.0 folded the write-back into the sources and added the memory test,
and the pipeline model is brought up to both here. The message model gets
runs that combine the test with quads, with commits and with second
broadcasts. Both models then had to be cut down to keep ``make model`` within
five minutes, by leaving fields undefined where the design never reads them,
by running the commits with one quad per tile, and by moving the rejected
rules of earlier releases and the largest passing runs to ``make
model-earlier``. No check was removed.

Pipeline model changes
~~~~~~~~~~~~~~~~~~~~~~

The tile has a dirty bit. A quad marks it at its S4 write when its mask sets
any bit, a clear marks it, and a fill, a write-back and a drop clear it. A
flush evicts the tile only when it is dirty and then invalidates it. A clean
tile is dropped without a write-back, and L2 must then already hold its
newest data.

A write-back acts on a drained pipeline with a valid dirty tile, like the
flush. It evicts every row through the bank outputs, reading every bank of a
row whose flag is clear and none of a flagged row, sends clear values for a
flagged row, checks every beat against the newest data, and marks the tile
clean. The tile keeps its valid bit and every flag, so later quads hit and a
flagged row still reads as the clear value.

A memory test is requested at an edge without a quad, is pending from that
edge, and closes ``quad_ready`` one edge later, as a discard does. Its
boundary B comes when ``quad_ready`` is low, Q is empty and S2 to S4 are
empty, with results possibly left in the output buffer. At B the tile is
dropped, every flag and the dirty bit are cleared, and the SRAM and bank
outputs are overwritten. Every edge of the test then reads through the
evict path, which loads S3 with no covered sample. At the mask clear, S4 takes
the lanes of that capture and its row address is forced (to any row in the
model), and the mask element writes every bank with the OR of that row's flag
and the S4 mask. The test ends one step later and ``quad_ready`` reopens at
the next edge. No quad is accepted and no broadcast or second test arrives
while the test runs, and the first quad after it misses and fills the tile.
Results in the output buffer are delivered during the test as the random
``res_ready`` allows.

.. list-table:: Checks added to the pipeline model
   :header-rows: 1

   * - property
     - check
   * - data
     - a clean valid tile matches L2 when drained, every beat of a
       write-back equals the newest data, and every quad after a test sees
       the tile as L2 holds it
   * - order
     - no quad accepted before a test's boundary is processed after it
   * - memory test
     - the mask element's bank mask is 0 in every bank, so it writes no bit
   * - unused values
     - the SRAM, bank outputs, S3 and S4 after B, and the SRAM and flags of
       an invalid tile are undefined in the passing run, so any use of them
       stops the checker
   * - cover points
     - a write-back of a tile with a flagged row, with a row whose flag is
       clear and with results waiting, a flagged row of a clean tile looked
       up, a flush of a clean tile, a quad accepted while a test is pending,
       a test that starts with results waiting and a result delivered during
       a test
   * - deadlock
     - the drain rule also ends every pending and running test

Three cuts keep the model within its share of five minutes, and none of them
removes a behaviour of the design.

* A write-back is one atomic step on a drained pipeline, as the flush and the
  clear are. Its ``quad_ready`` timing is that of the discard and the test,
  which the model checks. A first version that gave the write-back the
  discard's pending and ready timing explored 1,156,104 states in 67 s for
  the same run.
* L2 is not kept while the tile is dirty, because only a discard or a test
  then reads it, through the fill after the drop. A dropped tile takes the
  old data of the start from L2 instead. A version that kept L2 with
  discards and tests had not finished after 300 s (7,650,000 states).
* The SRAM and the flags of an invalid tile are undefined, because the fill
  writes them before any quad reads them.

Discards act as the test's boundary does, without the test's edges, and
their run is no longer in ``make model``. The passing run with discards and
tests together (``pipeline_discard``) is in ``make model-earlier``, with the
rejected rules of releases 1.0 to 2.0.

Message model changes
~~~~~~~~~~~~~~~~~~~~~

The memory test runs with quads and commits in ``messages_tests_quads``, at
one slot, one beat per burst (``QUADS=1``) and no second broadcasts, with
flushes, clears, discards and write-backs. It reaches every cover point of
the test and of the earlier releases and replaces the run of that name
without commits, which it contains. ``messages_tests_quads_second`` runs the
test with quads and second broadcasts at the same size, without commits.

The ``messages`` run, with commits and without the test, now also takes one
quad per tile (192,768 states, 1 s). With two quads per tile it explored
5,285,184 states in 68 s and brought ``make model`` to 5 minutes 1 s at a
machine load of 12, so it runs as ``messages_two_quads`` in ``make
model-earlier``. It is kept in the target for the order of a waiting commit
and broadcast, which is free without the test and fixed with it.

Three kinds of field are now undefined where no rule reads them, which
changes no behaviour of the model.

* The fast-clear value, while no valid slot has a flag set, because it is
  read only through a flag.
* The data of a quad under a flag, from the clear until a quad writes it,
  because a flagged quad reads and is evicted as the fast-clear value.
* The changed bit of a first synchronizer flop that already holds its
  input, because that flop gives the same value whether it resolves late or
  not.

.. list-table:: States before and after, one slot, ``QUADS=1``, tests, commits, no second broadcasts (4 threads)
   :header-rows: 1

   * - model
     - states
     - time
   * - as at commit e18ab6e
     - 10,454,728
     - 165 s
   * - fast-clear value undefined
     - 7,921,672
     - 114 s
   * - and data under a flag undefined
     - 5,644,776
     - 77 s
   * - and settled changed bits dropped (commit 6791936)
     - 4,940,256
     - 73 s

The same run without discards and write-backs explored 3,456,804 states in
53 s, but it leaves the cover points of both unreached, so the full run is
kept. The two-quad commit run fell from 11,568,132 states (149 s) to
5,285,184 (68 s) and ``messages_two_slots`` from 1,699,316 (21 s) to 640,723
(8 s).

Runs of ``make model`` on the release 4.0 sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` on commit af92adf took 3 minutes 54 s for 15 checkers, about
57 s of it in translating and compiling, at a machine load of 10 to 12 from
other jobs. The same list without the pipeline model and with the earlier
runs had taken 4 minutes 14 s on commit e18ab6e.

.. list-table:: Runs of ``make model`` on commit af92adf (4 threads)
   :header-rows: 1

   * - run
     - model and constants
     - expected
     - states
     - time
   * - messages
     - one slot, one quad per tile, commits, no second broadcasts, no test
     - pass
     - 192,768
     - 2 s
   * - messages_second
     - one slot, two quads, second broadcasts, no commits
     - pass
     - 249,450
     - 3 s
   * - messages_two_slots
     - two slots, no commits, no second broadcasts
     - pass
     - 640,723
     - 8 s
   * - messages_test_only
     - quads that only test, no commits
     - pass
     - 578,180
     - 7 s
   * - messages_tests
     - ``TESTS``, ``SCAN_START``, no quads, commits
     - pass
     - 205,238
     - 2 s
   * - messages_tests_second
     - ``TESTS``, no quads, no commits, second broadcasts
     - pass
     - 46,812
     - 1 s
   * - messages_tests_quads
     - ``TESTS``, ``QUADS=1``, commits, no second broadcasts
     - pass
     - 4,940,256
     - 70 s
   * - messages_tests_quads_second
     - ``TESTS``, ``QUADS=1``, second broadcasts, no commits
     - pass
     - 1,369,077
     - 19 s
   * - pipeline
     - ``TESTS``, flushes, clears and write-backs, no discards
     - pass
     - 1,155,907
     - 63 s
   * - pipeline_writeback_flags to pipeline_capture_cover
     - the six rejected rules below, with stale values and without the
       drain rule (``pipeline_test_keeps_flags`` with undefined values)
     - fail
     - first error
     - under 1 s each

``make model-earlier`` reads ``formal/model_runs_earlier``: the passing runs
``messages_two_quads`` and ``pipeline_discard`` (``TESTS`` and
``DISCARDS``), the nine rejected
rules of the pipeline model of releases 1.0 to 2.0, the nine rejected rules
of the release 4.0 message model and the sixteen of releases 1.0 to 3.2.
On commit af92adf it took 4 minutes 49 s, and every one of its 36 runs ended
as expected. ``messages_two_quads`` explored 5,285,184 states in 63 s and
``pipeline_discard`` 1,682,931 states in 94 s, and every rejected rule
stopped on one of the model's own checks within 8 s.

Findings on the release 4.0 sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back and the memory test of the sources passed every check in
both models, and every cover point was reached. No counterexample was found
on the rules of the RTL. Each rejected rule fails as follows.

.. list-table::
   :header-rows: 1

   * - run
     - rejected rule
     - first failing check
   * - pipeline_writeback_flags
     - the end of a write-back clears the flags of the tile it keeps
     - SRAM and flags hold the sequential result when drained
   * - pipeline_test_ready_high
     - B comes while ``quad_ready`` is still high
     - quad accepted before the memory test is processed after it
   * - pipeline_test_before_writes
     - B comes once Q is empty, before S2 to S4 are written
     - held bank differs from the newest write
   * - pipeline_test_keeps_valid
     - B leaves the tile valid
     - SRAM and flags hold the sequential result when drained
   * - pipeline_test_keeps_flags
     - B leaves the flags set
     - mask element writes a bank bit
   * - pipeline_capture_cover
     - an evict-path read loads S3 with the coverage of the last quad
     - mask element writes a bank bit

The rejected rules of releases 1.0 to 2.0 still stop on the same checks as in
release 2.0.

These points were decided to write the model and belong to the
specification.

#. A quad whose flag is set at S4 and whose mask sets no bit writes the whole
   row and clears the flag, but leaves the slot clean. That is correct,
   because a valid slot with a flag set is clean only after a write-back,
   which has put the fast-clear value of that row in L2, and the row then
   holds that value. The interface specification says that a quad marks its
   slot dirty when it writes at least one bit, and this case is the one where
   a whole-row write is not counted as one.
#. B clears every flag, and the mask element's bank mask reads the flag of
   the row in S4. A flag left set there makes the mask element write the
   whole row and fail every bank, and in the RTL it also stops the test's
   reads of a flagged row, which the bench shows.
#. The S4 mask that the mask clear takes comes from lanes that an evict-path
   read loaded with no covered sample, whatever quad was last in S3.
#. A memory test takes quads again at the edge after done, and the first quad
   misses. The model allows the next edge, one before the interface
   specification does, so it checks a superset.

Counterexamples of the release 4.0 sources as tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trace below is the shortest one, from a run of the checker with one
thread. They are sent by the gating run ``gating_test``
(``tests/gen_gating_cases.py``), which passed on the RTL in ``make
gating-runs`` with the pulse count. ``make test-faults`` runs it on a copy of
the RTL that follows each rejected rule (``tests/cases/pipeline_*.patch``).

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - expected result
     - bench section and fault copy
   * - pipeline_writeback_flags
     - a resident tile fast-cleared while its SRAM holds other values, then a
       write-back. In the bench a row written before the write-back, and
       then quads on a row that is still flagged, with ``res_ready`` high,
       low through the case and stalled
     - the flagged row reads the clear value, and the flush writes it to L2
     - flagged rows after a write-back; fails on ``of 'flagged rows after a
       write-back' quad``
   * - pipeline_test_ready_high
     - a test requested on an empty slice at edge 0 and a quad offered at
       edge 1, while ``quad_ready`` is still 1
     - every quad accepted while ``quad_ready`` is 1 is written before B
     - every memory test of the bench; fails on ``quad_ready 1 in the cycle
       before B`` (see below)
   * - pipeline_test_before_writes
     - a test requested at edge 0, a quad accepted at edge 1 while
       ``quad_ready`` is still 1, and ``res_ready`` low, so that the quad is
       still in S3 when Q is empty. In the bench seven quads on two rows of a
       cleared tile fill the pipeline behind ``res_ready`` at 0 before the
       request, which is released 400 cycles later
     - B comes after the last write of the held quads, and no bank operation
       comes before the test's first slot
     - memory test behind a held row; fails on ``bank operation at B + 1,
       before its first slot``
   * - pipeline_test_keeps_valid
     - a test requested on an empty slice that holds a cleared tile, then
       quads to that tile
     - quads after the test miss and read the tile from L2
     - quads after the test; fails on ``of 'quads after the test' quad``
   * - pipeline_test_keeps_flags
     - a test requested on an empty slice that holds a cleared tile, so that
       the row of the mask clear is still flagged at B
     - the test reads every row and the result has no fail bit
     - memory test after a clear (the tile in slot 0, every flag set up to B);
       fails on ``0 writes, 0 reads, expected a read``
   * - pipeline_capture_cover
     - a quad covering every sample at edge 0, then a test requested at edge 3
       on the drained slice
     - the mask element writes no bit and the result has no fail bit
     - memory test behind full coverage, and every test of the run; fails
       on ``mask ffffffffffffffff, expected row``

The copy that starts the test with ``quad_ready`` still high moves B one edge
earlier, to the edge at which ``quad_ready`` falls, and only a quad offered in
exactly the cycle before it is on the wrong side. No run places a quad there,
and the bench's first start check looked at ``quad_ready`` after B and B + 1
only, where it is 0 in both designs, so that copy first passed the bench. The
bench now also checks at every test that ``quad_ready`` was already 0 in the
cycle that ends at B (Quilt-ZROP interface, section Memory test), and the copy
fails every memory test on ``quad_ready 1 in the cycle before B``.
``make test-faults`` passes 6 of 6.

What the models on the release 4.0 sources leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model keeps one tile, so the tags are its valid bit, a miss
happens only after a flush, a discard or a test, and no victim is evicted on
a miss. The write-back is atomic and its own ``quad_ready`` timing is not
stepped. One discard or test is pending at a time, so merged requests,
their order and broadcasts during a test are left to the message model.
The test's 3,077 edges are three steps, and its operations, compares and
the L2 write data head register that the compare reads are left to the
reference model and the bench. The head register is loaded by the test only
after every write-back beat has left, which the message model checks
(write-back crosses the test). L2 is the start's old data after a drop, so
the model does not check that a discard or a test leaves L2 as it was,
which the message model does. Discards are in ``make model-earlier`` only.

Within ``make model`` the message model runs commits only at one beat per
burst, so a commit that waits for a fill with one beat taken, and a commit
beside a tile that is partly flagged, are checked only by
``messages_two_quads`` in ``make model-earlier``. The test runs with quads
and commits with the order of a waiting commit and broadcast fixed as the RTL
has it (commit first), and both orders are checked without the test in
``messages``. The test with quads, commits and second broadcasts in one run,
and the test with two beats per burst and quads, were not run.
