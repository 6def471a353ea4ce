Quilt-ZROP write-back tests
===========================

Release 3.2 makes broadcast op 3 a write-back. The slice stops taking quads,
lets the quads ahead finish, writes back every valid dirty slot in slot order
0 to 7 and marks it clean. Every slot stays resident with its tile, tags, LRU
order and fast-clear flags, so a flagged quad goes to L2 as the fast-clear
value and still reads as that value afterwards. The STATUS count moves at
the second edge after the last tile write-back is complete, or at the edge
after the sequence starts when no slot is dirty. Of waiting broadcasts the order is flush, clear,
discard, write-back (Quilt-ZROP interface, sections Flush and clear and Where
requests meet).

The release 3.1 bench ignores op 3 and stays as it is, because it signs off
release 3.1. Every test of the write-back is a patch in ``eco/`` that ``make
writeback-tree`` applies to the copy in ``build/writeback/tree``, after the RTL
patch:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change to the copy
   * - ``02_writeback_model.patch``
     - The reference model acts on op 3 and orders it last among waiting
       broadcasts. Eleven model tests (15 cases) take the place of the test of
       the reserved op. They cover the slot order, the tiles kept, flagged
       rows, no dirty slot, merging, a write-back sampled while one runs,
       each order with flush, clear and discard, and a core reset (``make
       model-tests-writeback``, 75 cases).
   * - ``03_writeback_bench.patch``
     - The bench runs and their vectors, the gating runs and the fault copies
       below. The vectors of ``clear``, ``discard``, ``reset_core``,
       ``reset_ring``, ``gating_flags`` and ``gating_stall`` are written again
       from the patched model, and the other ten are unchanged.

How a case is checked
---------------------

The copy keeps the twelve runs of design.json, because the sign-off bench
takes no more. The op 3 steps of the ``clear`` and ``discard`` runs become
write-back cases, the reset runs gain write-back cases, and two gating runs
gain a write-back. ``tb/gen_cases.py`` and ``tests/gen_gating_cases.py`` of the
copy write the vectors from the patched model, and ``make cases-writeback``
fails if the copy's vectors differ from what its generator writes.

The bench compares each L2 request with the model in order and each beat of
every write-back with the model's beat (``zrop_tb_l2.sv`` lines 95 and 105),
and each result mask (``zrop_tb.sv`` line 376). After each write-back it reads
STATUS until the count has moved by the number of broadcasts that the model
completed, and fails if it moves by another number or moves with L2 still busy
(lines 797 and 802). A write-back that never ends therefore fails there, or at
the watchdog (line 540). Where the model sends nothing to L2, the bench also
fails on any write request or beat that the slice offers (line 514).

One check is new. The quad port must stay shut until a write-back is
complete, and the pending bit of a write-back clears when its sequence starts.
A script word therefore arms a check that fails on any quad taken from the
first cycle in which ``quad_ready`` is 0 after the next broadcast until the
write-back's beats are in (line 435). The cases offer quads during the
sequence so that an open port would take them.

Three cases need the edge at which something happens in an idle slice. The
specification times them from the edge E at which op 3 is sampled: the
sequence starts at E + 3, a second op 3 sampled at that edge is a new one, and
with no dirty slot the write-back is complete at E + 4 (Quilt-ZROP interface,
section Where requests meet). A script word sends op 3 at an edge that the
bench chooses, and a second op at E + 3 when asked. The count and busy are
seen only in STATUS, so for the other two cases the word queues 16 STATUS
reads, stretches the low phase of one ``ring_clk`` cycle by less than a core
period so that a ring edge R falls in the middle of core cycle E + 2, E + 3 or
E + 4, and checks the reads that show the levels that the synchronizer took at
the ring edges from two before R (R - 2) to three after it (R + 3), at line 949
for busy and line 953 for the count. The first flop of the synchronizer
samples the level that the core holds at R, and the read served two ring edges
after R shows that level. The stretch is needed at the 833 ps grade,
where the ring period is almost exactly twelve core periods and the phase
would hardly drift.

Cases
-----

The line numbers are those of ``tb/zrop_tb.sv`` and ``tb/zrop_tb_l2.sv`` in
the copy. The section is the note that the run prints as it reaches the case.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Case
     - Run and section
     - Checked at
   * - Write-back during traffic on one row at distances 1 to 4, quads before
       and after it on the same row
     - ``discard``, ``write-back, distance 1`` to ``4``
     - the split (1238), masks (376), L2 (95, 105), count (797), port shut
       (435)
   * - Flagged quads written back as the fast-clear value, and read as that
       value afterwards, with and without coverage
     - ``clear``, ``write-back of cleared tiles``, ``flagged rows after a
       write-back``, ``cleared tiles read back from L2``
     - beats (105), masks of depths around the clear depth (376), no write of
       a row that was only tested (95)
   * - No dirty slot, the count moves at once, with every slot invalid and
       with every slot valid and clean
     - ``clear``, ``discard, then write-back of no tile``, ``second
       write-back, then none``
     - count (797) with L2 writes forbidden (514)
   * - A second write-back merged with a pending one
     - ``discard``, ``three write-backs``, ``write-back after a merged one``
     - count (797)
   * - A write-back sampled while one runs is a new one
     - ``discard``, ``write-back during a write-back``
     - count of two (797)
   * - A second op 3 sampled at E + 3 in an idle slice with two dirty
       slots, the start edge of the first one's sequence
     - ``discard``, ``write-back at the start edge``
     - count of two (797), each dirty tile written once and nothing written
       by the second (95, 105)
   * - No dirty slot, the count against the ring edges, with R in cycle
       E + 3 (before the edge E + 4 at which the count must move) and with R
       in cycle E + 4 (just after it)
     - ``discard``, ``count of a write-back of no tile``
     - R in E + 3: old count in the reads of R - 2 to R, new count from
       R + 2. R in E + 4: old count in the reads of R - 2 and R - 1, new
       count from R on (953). L2 writes forbidden (514)
   * - STATUS bit 0 for a write-back that is pending and has not started,
       with nothing else busy, with R in cycle E + 2 and in cycle E + 3
     - ``discard``, ``busy of a pending write-back``
     - busy in the read of R, idle in the reads of R - 2, R - 1, R + 2 and
       R + 3 (949)
   * - Clear, discard and write-back sampled together in three orders of
       arrival, and a discard with a write-back (R36)
     - ``discard``, ``clear, discard, write-back``, ``write-back, discard,
       clear``, ``discard, write-back, clear``, ``write-back, discard``
     - no L2 write (514), count (797), tiles read again from L2 (95)
   * - A clear waiting with a write-back writes the cleared tiles
     - ``discard``, ``write-back, clear``
     - beats (105), count (797)
   * - A write-back sent after a clear while another write-back runs (R37)
     - ``clear``, ``clear, write-back during one``, ``cleared tiles back from
       L2``
     - count of three (797), beats of the cleared tiles (105), masks after
       the tiles are read again (376)
   * - A flush arriving during a write-back, and a flush waiting with one
     - ``discard``, ``flush during a write-back``, ``write-back, flush``
     - count of two (797), the refill of every tile (95, 376)
   * - A discard arriving during a write-back, L2 keeping what the
       write-back wrote
     - ``discard``, ``discard in a running write-back``
     - count of two (797), the refill of every tile (95, 376)
   * - A commit written during a write-back, copied after its sequence
     - ``discard``, ``commit in a running write-back``
     - STATUS bit 1 back to 0 (745), count (797), masks of the quads after
       it under the new state (376)
   * - A write-back during a miss whose victim is written back
     - ``discard``, ``write-back in a miss eviction``
     - L2 order (95), port shut (435), count (797)
   * - The write request held back, so that the write-back cannot end
     - ``discard``, ``write-back, write request held``
     - no count while held (797), STATUS busy (644)
   * - ``res_ready`` low, results held at the port
     - ``discard``, ``write-back behind 1 held results`` to ``7``, every
       waiting case above; ``gating_stall``, ``write-back behind stalled
       chains``
     - count (797), masks (376), pulse count
   * - A commit pending with a write-back, in both orders
     - ``discard``, ``commit, write-back``, ``write-back, discard, commit``
     - STATUS (745), masks of the quads after both (376)
   * - A core reset in mid-sequence after 0, 1 and 3 complete write-backs, a
       quad in the first cycle after release
     - ``reset_core``, ``core reset mid-write-back, 0`` to ``3``
     - L2 up to the reset (95, 141), count after release (745), every tile
       read again from L2 (95, 376)
   * - A core reset drops a pending write-back uncounted
     - ``reset_core``, ``write-back lost in a core reset``
     - count of 0 (745)
   * - A write-back sampled in a core reset, at the first edge after release
       (ignored) and at the third (acted on)
     - ``reset_core``, ``write-back in a core reset``, ``write-back at the
       first edge``, ``write-back at the third edge``
     - count (745)
   * - A ring reset in mid-sequence, a ring read in the first cycle after
       release
     - ``reset_ring``, ``ring reset mid-write-back``
     - count (797), the read (644)
   * - A write-back during a ring reset and in the first core cycle after it
     - ``reset_ring``, ``write-back in a ring reset``, ``write-back after a
       ring reset``
     - count (797), beats (105), hits with L2 writes forbidden (514)
   * - Flagged chains after a write-back, and write-backs of partly flagged
       tiles
     - ``gating_flags``, ``write-back of partly flagged tiles``, ``flagged
       chains after a write-back``
     - beats (105), pulse count

Cases from the message model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model of the broadcasts with op 3 (Quilt-ZROP model checking)
found no counterexample on the rules of the RTL patch. Each rejected variant
that it was run with gave a shortest trace, and each trace is a bench case
that the passing rule must meet.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Trace
     - Run and section
     - Checked at
   * - A quad misses on a dirty victim, and a clear, a discard and op 3 are
       sampled in three cycles while its fill runs (R36)
     - ``discard``, ``three broadcasts in a miss``
     - the victim's write only, then no L2 write (514), count of three (797)
   * - Op 3 again after the first write request, and op 3, a clear and op 3
       (R37)
     - ``discard``, ``write-back during a write-back``; ``clear``, ``clear,
       write-back during one``
     - counts of two and three (797), beats of the cleared tile (105)
   * - Slot 2 the only dirty slot, op 3, then a quad to its tile (R38)
     - ``discard``, ``write-back of slot 2 alone``
     - one write (95, 105), count (797), STATUS bits 0 and 1 back to 0
       (745), the quad taken and a hit with no read (95)
   * - A flush after the first write request of a write-back, then a quad to
       the tile
     - ``discard``, ``flush during a write-back``
     - count of two (797), the tile read back from L2 as written back (95,
       376)
   * - The write request held until all 32 beats are in
     - ``discard``, ``write-back, write request held``
     - no count while held, then one (797)
   * - A writing quad to a dirty resident tile held at the port while
       ``quad_ready`` is 0, op 3 sent then
     - ``discard``, ``write-back with quads waiting``
     - the written-back beats without the quad's update (105), the update at
       the flush that ends the case (105), port shut (435)

The same model work gave the timing of an idle slice. Op 3 sampled at edge E
starts its sequence at E+3, a second op 3 sampled at E+1 or E+2 is merged, and
a clear sampled at E+2 waits for that write-back. ``discard``, ``write-back,
write-back, clear`` sends the three in consecutive cycles to an idle slice and
checks a count of two and write-back beats from before the clear (105, 797).
``discard``, ``three write-backs, idle`` sends op 3 at E, E+1 and E+2 and
checks a count of one (797). ``discard``, ``write-back, clear, idle`` sends a
clear at E+1, which goes ahead of the write-back, so the write-back sends the
cleared tiles (105). ``discard``, ``write-back at the start edge`` sends the
second op 3 at E+3 and checks a count of two.

Gating runs and pulse count
---------------------------

The write-back reuses the flush sequence, so each evicted row reads all eight
banks unless its flag is set, as the pulse count's rules already say. The
count needed no new rule. ``make gating-runs-writeback`` writes the copy's
gating vectors again, fails if they differ from the copy's, and runs the four
gating runs with the scenarios that each must reach. ``make
pulse-count-writeback`` counts the bank clock pulses of the copy's twelve
runs and four gating runs on the patched RTL. Both run inside the copy, so the
bench reads the copy's vectors. ``gating-runs-writeback`` was seen to fail on
a changed vector of the copy, and ``pulse-count-writeback`` on the patched RTL
with ``pulse_read_always`` or ``pulse_write_unmasked`` applied.

Results on the patched RTL
--------------------------

The figures below come from the runs of ``make bench-writeback-ci``, ``make
gating-runs-writeback``, ``make pulse-count-writeback``, ``make
writeback-faults``, ``make cases-writeback`` and ``make
model-tests-writeback`` on commit c5ff9e7, which added the count's placement
in cycle E + 4 and ``writeback_count_late``. The two further
draws of mutants (``--seed 2`` and ``--seed 3`` of the sign-off command, with
``--only mutants``) were made on commit 16aefb6 and were not repeated.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Bar (as release 3.1)
     - Result
   * - Bench, the twelve runs in Verilator
     - every run passes
     - 12 of 12, and the checks of the top, clocks and reset, in 82 s
   * - Line coverage
     - 90%
     - 99.8%, 409 of 410 lines (not ``zrop_ring.sv`` line 91)
   * - Branch coverage
     - 90%
     - 99.5%, 205 of 206 branches (the same line)
   * - Mutants over all modules, default draw
     - 85% (26 of 30)
     - 28 of 30
   * - Mutants in control logic, default draw
     - 70% (14 of 20)
     - 19 of 20
   * - Mutants, seed 2 (commit 16aefb6)
     - the same bars
     - 29 of 30, and 20 of 20 with 1 more proved equivalent
   * - Mutants, seed 3 (commit 16aefb6)
     - the same bars
     - 29 of 30, and 19 of 20
   * - Gating runs and pulse count
     - every scenario reached, every bank's pulses as expected
     - pass on all 16 runs
   * - Fault copies
     - each fails on its line
     - 10 of 10
   * - Vectors and model tests
     - equal to the generator's, every test passes
     - 12 vector files equal, 75 model tests pass

Release 3.1 reached 99.7% of lines, 99.5% of branches, 28 of 30 and 19 of 20
with its own bench (run release_3_1). The default draw of mutants included no gate of the
write-back's own logic, while seed 2 included the reset of the mode bit, which
``hazard`` caught. The fault copies below therefore test the write-back's
rules directly. The default draw left the same three survivors as on commit
16aefb6.

Every survivor, and what was done about it:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Survivor
     - Reason
   * - ``write_mask[20]`` of bank 0 stuck at 1 in the OR that enables the
       bank's write clock (default draw)
     - It adds write clock pulses and changes nothing at the ports. ``make
       pulse-count-writeback`` fails on the patched RTL with
       ``pulse_write_unmasked`` applied, which clocks every bank at every
       quad write (``workload: bank 0 write clock pulsed 3136 times, expected
       2467``).
   * - ``filled[2]`` stuck at 0 in the stall of ``read_valid`` (default draw)
     - Equivalent, because S2 is empty in every back stall, which the pulse
       count checks. It survives the release 3.1 bench too.
   * - ``valid[5]`` stuck at 1 where a clear sets the flags of a slot (default
       draw, control)
     - A flag of an invalid slot is cleared when the slot is filled, so it is
       never seen (Quilt-ZROP design review, R16). It survives the release
       3.1 bench too.
   * - ``bank_read[3]`` stuck at 1 (seed 2)
     - It adds read clock pulses only. ``make pulse-count-writeback`` fails
       on the patched RTL with ``pulse_read_always`` applied, which reads bank
       3 at every edge (``workload: bank 3 read clock pulsed 4400 times,
       expected 1309``).
   * - ``valid[4]`` stuck at 1 in the term that says whether any slot is
       invalid (seed 3)
     - Not reachable. Slots are invalidated all together (flush, discard,
       core reset) and filled lowest first, so the invalid slots are always
       slots k to 7, and slot 4 is never the only one. With ``valid[4]``
       stuck at 1 in the whole victim choice, the bench fails in ``clear``,
       ``discard`` and ``miss``.
   * - ``filled[0]`` stuck at 1 in the pop of the output buffer (seed 3,
       control)
     - Equivalent. The fill state is a thermometer code, so the buffer is
       empty whenever ``filled[0]`` is 0, and a pop of an empty buffer moves
       no entry and changes no fill bit.

Release 3.1 RTL
---------------

The copy's bench was also run on the release 3.1 RTL, in the simulator, in a
copy made with the model and bench patches alone::

    python3 scripts/eco_tree.py --tree build/rel31/tree \
        eco/02_writeback_model.patch eco/03_writeback_bench.patch

Each run starts inside that copy, so that the bench reads its vectors. The
bench must fail wherever op 3 is sent, because release 3.1 passes op 3 south
and ignores it. It did so on commit 16aefb6.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Result on release 3.1
   * - ``clear``
     - fails, first at ``discard, then write-back of no tile``: ``broadcast
       op 3: broadcast count 4, expected 4 + 1``, then the beats of every
       write-back of cleared tiles, and the watchdog in ``clear, write-back
       during one``
   * - ``discard``
     - fails, first at ``write-back keeps dirty tiles``: ``broadcast op 3:
       broadcast count 0, expected 0 + 1``, then L2 reads where write-backs
       were expected (stopped after 20 failures)
   * - ``reset_core``
     - fails at ``write-back at the third edge`` (STATUS count 0, expected 1)
       and at the watchdog in ``core reset mid-write-back, 0``
   * - ``reset_ring``
     - fails at ``write-back in a ring reset`` (``count check: broadcast
       count 3, expected 3 + 1``) and in the L2 beats after it, then the
       watchdog in ``ring reset mid-write-back``
   * - ``gating_flags``
     - fails at ``write-back of partly flagged tiles`` (count), then drains
       that wait for write-backs (stopped after 20 failures)
   * - ``gating_stall``
     - fails at ``write-back behind stalled chains``, 16 failures
   * - ``workload``, ``hazard``, ``ready``, ``boundary``, ``miss``,
       ``ring``, ``random``, ``reset_both``, ``gating_hazard``,
       ``gating_model``
     - pass, because they send no op 3 and their vectors are those of
       release 3.1

Fault copies
------------

``make writeback-faults`` applies each ``writeback_*.patch`` of the copy's
``tests/cases`` to a copy of the patched RTL, runs the bench run that the
patch names on its ``Run:`` line, and passes only if the run fails with the
line on its ``Expect:`` line.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Patch
     - Change to the copy of the patched RTL
     - Line it fails with
   * - ``writeback_start_term``
     - A write-back starts whenever no flush is pending, beside a waiting
       clear or discard (R36)
     - ``discard``, ``three broadcasts in a miss``: ``L2 write offered where
       none may be``
   * - ``writeback_pending_kept``
     - The pending bit stays set while its sequence runs and clears at its
       end, so a later write-back merges into it (R37)
     - ``clear``, ``clear, write-back during one``: ``broadcast count 0,
       expected 14 + 3``
   * - ``writeback_single_gate``
     - One gate on the invalidate at the end of the sequence, which also
       stops the count, the flush pending clear and the mode clear (R38)
     - ``discard``, ``write-back keeps dirty tiles``: ``broadcast count 0,
       expected 0 + 1``
   * - ``writeback_port_reopened``
     - The quad port leaves out the mode bit, so it opens when the pending
       bit clears at the start
     - ``discard``, ``write-back, distance 1``: ``quad (4860,7978) accepted
       before the broadcast ended, 0 of 128 write beats in``
   * - ``writeback_invalidates``
     - The write-back invalidates every slot at its end, as a flush does
     - ``discard``, ``l2: event 25: expected write of tile 393bab, seen read
       of tile 2c3e17``, a miss where the tile should still be resident
   * - ``writeback_flush_lost``
     - The end of a write-back also clears a pending flush
     - ``discard``, ``flush during a write-back``: ``broadcast count 1,
       expected 0 + 2``
   * - ``writeback_merge_window``
     - A write-back sampled at the start edge of a running sequence merges
       into it, one edge past the merge window
     - ``discard``, ``write-back at the start edge``: ``op 3 at E and op 3
       at E+3: broadcast count 8, expected 7 + 2``
   * - ``writeback_count_at_start``
     - With no dirty slot the count steps at the start edge, one edge early
     - ``discard``, ``count of a write-back of no tile``: ``read of ring
       edge R+0, R in cycle E+3: STATUS 000000a1, count moved by 1, expected
       0``
   * - ``writeback_count_late``
     - The count of a write-back steps one edge after the end of its
       sequence, so with no dirty slot it moves at E + 5, one edge late
     - ``discard``, ``count of a write-back of no tile``: ``read of ring
       edge R+0, R in cycle E+4: STATUS 000000a1, count moved by 0, expected
       1``
   * - ``writeback_busy_unpending``
     - STATUS bit 0 leaves out the write-back pending bit
     - ``discard``, ``busy of a pending write-back``: ``read of ring edge
       R+0, R in cycle E+2: STATUS 000000b0, busy 0, expected 1``, and the
       same in cycle E+3 (STATUS 000000c0)

The line given for ``writeback_invalidates`` is the one that its ``Expect:``
line names. Its first failure is an earlier drain check of ``write-back keeps
dirty tiles``. Each of the other copies fails first with the line given.
``writeback_count_at_start`` and ``writeback_count_late`` fail only there, so
each of the two placements of the count case is needed. ``writeback_count_late``
passed ``discard`` at 943 and 833 ps in the simulator with the vectors of
commit a19fc1e, which had only the placement in cycle E + 3. On commit
c5ff9e7 it fails with the line above at both periods, in the simulator and in
Verilator, and the patched RTL passes the run at both periods in both.

One more copy passes the bench and is not kept as a case. A start term that
leaves out only the discard pending bit gives the same outcome at the ports,
because the discard invalidates every slot at the same edge and the write-back
then finds none dirty. The copy without the mode bit in the quad port's accept
term passed the bench until the port check above was added.

Not checked
-----------

* The count case rests on the first flop of the synchronizer sampling the
  Gray count that the core holds, with no register between them, which the
  interface specification states in section STATUS. A design that registered
  the count once more would fail the placement in cycle E + 4. The edge is
  checked only for a write-back of no tile on an idle slice. With dirty
  slots the count moves at the second edge after the last tile write-back,
  which no case pins. Every other count is checked by reading STATUS until
  it has moved (line 797), which a count one edge late also meets. ``writeback_count_late`` is late for every
  write-back and fails nowhere else in ``discard``.
* The busy case relies on the synchronizer's first flop sampling STATUS bit 0
  at the ring edge R. The specification says that the core holds busy in a
  register, but not at which edge that register follows the pending bit,
  which would move the pending window from E + 1 to E + 3 on by one edge, so
  the case samples in cycle E + 2 and in cycle E + 3. A write-back that waits
  longer with nothing else busy does not exist, because quads in the slice
  or the output buffer, a miss, a commit being copied and other broadcasts
  all count as busy themselves. ``res_ready`` held low therefore cannot
  isolate the pending bit.
* ``make writeback-faults`` runs each fault copy at 943 ps in the simulator
  only. ``writeback_count_late`` was also run at 833 ps and in Verilator by
  hand and failed there with the same line.
