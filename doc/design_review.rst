Quilt-ZROP design review
========================

The plan was reviewed before any RTL was written, by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. Rows R1 to R10 come
from the review of the architecture and rows R11 to R15 from a second review
of the plan. Row R16 comes from the bench's mutant run, and rows R17 to R19
from a read of the signed-off layout, its constraints, flow scripts and own
checks before hand-off. Rows R20 and R21 come from the review of the release
1.1 plan, the discard broadcast made as a functional ECO, rows R22 to R24
from the review of the release 2.0 plan, bank clock gating for power, and rows
R25 to R29 from the review of the release 3.0 plan, the 1.20 GHz speed grade, rows R30 to R34
from the review of the release 3.1 plan, spare cells and chains along the clock tree, rows R35
to R38 from the review of the release 3.2 plan, the write-back broadcast made as a metal-only
change, and rows R39 to R43 from the review of the release 4.0 plan, the memory test of the
tile cache banks, and rows R44 to R53 from release 4.0.1's runs of the cases that the memory test
left open (resets across its handshake, the message model's counterexamples, the pipeline model on
the final sources, scan followed by the resets on the routed netlist, DRC over the whole die, the
record of a release and further mutant draws). That review ended in the middle of its fifth fault, after the counts of the
pattern, compare and control logic, and the area figures of R43 were completed from those counts
and the kit's cell sizes. Every fix below is part
of the Quilt-ZROP design plan or the Quilt-ZROP interface. Bench runs are named as the bench names them (the
section of a run in quotes), model tests by their names in the reference
model's tests, and the project's own checks by their make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The S2 register loaded in the cycle after each read even during a
       stall. Quad C waited in S3 while D's read landed, so C was tested and
       written with D's row. With 8 lanes this happened on every quad.
     - high
     - A read is issued only at an edge after which S2 is certain to advance,
       and S2 loads only when it advances. The three-entry output buffer stops
       the front one cycle before the back.
     - Bench run ``hazard``, with result stalls at every stage of chains at
       distances 1 to 4 and the pipeline model's R1 trace. Pipeline model,
       whose R1 switch must fail.
   * - R2
     - ``res_ready`` went through a flop before use, so a result was sent
       twice while ready stayed high or lost when it fell. Making valid drop
       after every transfer halved the throughput. The L2 channels had the
       same fault.
     - high
     - Each ready input reaches its output register through one or two gates.
       The stall comes from the buffer's registered count.
     - Bench run ``ready``. Bench run ``workload``, which measures one quad
       per cycle.
   * - R3
     - After a clear, quads A and B one apart on one row both read flag 1. B
       took A's row, the clear mux then replaced it, and B's whole-row write
       erased A's result. The same happened at distances 2 and 3.
     - high
     - Clear values replace only SRAM data, before any forwarding. The write
       stage checks the flag at its own edge, writes the whole row if it is
       still set, and clears it.
     - Bench run ``clear``, with overlapping quads at distances 1 to 4 after a
       clear and the pipeline model's R3 trace. Pipeline model, whose R3
       switch must fail.
   * - R4
     - A commit reached the core at an arbitrary cycle, so quads of the
       previous draw were tested with the new state. A clear was unordered with
       L2 and with quads still in flight.
     - high
     - Commits and broadcasts take effect at a drained quad boundary defined at
       the ports. The clear and flush sequences with L2 are specified, and an
       L2 write is complete once its request and last beat are accepted.
     - Bench run ``boundary``, with a commit, a flush and a clear during
       traffic and a clear while a quad waits. Bench run ``miss``, with the
       write request held back. Message model of clear and flush against
       L2.
   * - R5
     - With 8 lanes, samples 0 to 7 all lie in banks 0 to 3, so the first
       cycle's lanes took rows from across the SRAM pair and the critical loop
       left its slice.
     - medium
     - One lane per bank slice with two cycles per quad. Not built, because
       16 lanes stay below the stated cell count and only 16 is implemented.
     - Trial synthesis cell count, 31,856 cells (run trial_netlist).
       Elaboration stops for any other ``LANES``.
   * - R6
     - A ring reset during a commit cleared the pending flag, so ring writes
       changed the staging registers during the copy and the acknowledge was
       left high for the next commit. A ring or broadcast flop held in reset
       cut the column for every slice south of it.
     - medium
     - Pending is the request or the synchronized acknowledge. The core copies
       only while its synchronized request is high. Staging and pass-through
       flops have no reset, and packets pass through a slice in reset.
     - Bench runs ``reset_core``, ``reset_ring`` and ``reset_both``. Message
       model with resets.
   * - R7
     - The SRAM Liberty charges about 5.7 mW per SRAM at full rate, not the
       2 mW assumed for IR drop, so a grid sized for 2 mW carried a third of
       the current that sign-off checks.
     - high
     - The grid is sized for the Liberty figure, with M7 supply pins over both
       SRAM columns. The drop is estimated for both figures.
     - Sign-off IR-drop check, 0.96% at the Liberty power in run
       write_dirty. The estimate at 2 mW in the Quilt-ZROP design plan,
       section Power grid.
   * - R8
     - With RVT clock cells the insertion at SS was about 410 ps against
       350 ps, and the trunk ended on the SRAM pair, where no buffer can stand.
     - medium
     - LVT clock buffers and gates, trunk taps on the west and east faces of
       the SRAM pair, and a budget for each level.
     - Project check ``make check-clock-tree`` at every corner. Insertion
       255.0 ps and skew 58.0 ps at SS in run write_dirty.
   * - R9
     - The stage budget left out skew, the clock-path derate and clock-gate
       enable timing, and assumed SLVT flops. A cross-die stage has about
       670 ps, not 780.
     - medium
     - The budget is restated with skew, derate, LVT flops and a separate line
       for enable paths.
     - Placed timing at SS of the trial netlist, read path by path (run
       trial_netlist).
   * - R10
     - Only M6 crosses the SRAM pair, and about 850 signals need half of its
       free tracks.
     - low
     - An explicit M6 track budget, thin M6 straps over the pair and 2.4 um
       channels between the stacked SRAMs.
     - Global route of the trial netlist, 1,138 nets over 2,217 M6 tracks
       (run trial_netlist).
   * - R11
     - A commit changed the clear value of tiles already fast-cleared. After a
       clear at depth 1.0, quad 0 drawn and a commit with clear depth 0.0,
       quads 1 to 15 read 0.0.
     - high
     - A fast-clear value register is loaded from the active clear values at
       each clear and used for every flagged row in tests and evictions.
       Commits never change it.
     - Bench run ``clear``, sections "commit new clear values" and "clear
       value kept over a commit". Model test ``test_commit_after_clear``.
   * - R12
     - After a core reset during a fill, the next tile was filled with the old
       tile's remaining beats, because the read channel carries only data and
       last.
     - high
     - While ``core_rst_n`` is asserted the chip resets its own end of the
       slice's L2 port and drops outstanding read and write bursts.
     - Bench runs ``reset_core`` and ``reset_both``, sections with a core
       reset mid-fill and mid-evict.
   * - R13
     - STATUS could still read idle just after a flush started, because busy
       takes two ``ring_clk`` edges to cross, so the chip used stale L2 data.
     - high
     - STATUS carries a 4-bit broadcast completion count, sent across as a
       Gray code. The chip records it, sends the broadcast and waits for it to
       advance.
     - Every bench run, whose broadcasts and final flush wait on the count
       and check that L2 holds every write-back once it moves. Bench run
       ``reset_core``, section "clear lost in a core reset". Message model of
       the count.
   * - R14
     - Abutted ring and broadcast paths had no hold margin for clock skew
       between neighbours, because the limits assume 0 minimum external delay.
     - high
     - The Quilt-ZROP integration notes (section Clocks) allow at most 40 ps
       of clock difference between neighbours. Each south output holds its
       value 40 ps past the mean clock arrival (minimum output delay -40 ps),
       which covers the difference with 8 ps to spare (see R17).
     - Project check ``make check-abutment-budget``, which sums the minimum
       delays of the seam paths at the slow and fast corners. The worst seam
       hold sum was 116.8 ps at FF in run grid_row_ends.
   * - R15
     - The reference point of the plane and the sample offsets were undefined,
       so the RTL and the model could disagree.
     - medium
     - z0 is the depth at the top-left corner of the quad's first pixel, and
       offsets are unsigned sixteenths from each pixel's top-left corner. In
       the worked example (quad x = 100, y = 0, z0 = 1000 LSB, dz/dx = 1 LSB
       per pixel, dz/dy = 0, x offset 8/16) sample 0 is 1000.5 and rounds to
       1001.
     - Bench run ``random``, sections "interpolation corners" and "worked
       example of the plane". Model tests ``test_z0_at_quad_corner``,
       ``test_round_ties_up`` and ``test_unsigned_offsets_in_y``.
   * - R16
     - A mutant with ``valid[5]`` stuck at 1 where a clear sets the flags
       makes every clear set the 16 flags of slot 5 while it is invalid. No
       port shows it, because the flags of an invalid slot are read only
       after the fill that validates the slot has cleared them.
     - low
     - None, and the RTL stays as it is. A flush leaves the flags of the slots
       that it invalidates, so no rule holds an invalid slot's flags at zero
       (the Quilt-ZROP design plan, section Tile cache and memories). Seeing
       the rule that a clear flags valid slots only would need the lookup's
       internal state. The bench must not reach inside the design, and the
       mutant run simulates a flattened netlist that keeps no name for that
       state.
     - Sign-off mutant run, which lists it as the one survivor (19 of 20
       control mutants). Bench run ``clear``, section "slots filled after a
       clear", which fills six slots that were invalid at a clear and checks
       their data.
   * - R17
     - The broadcast north input to register path took 328.1 of its 330 ps
       at SS in run write_dirty and 277.4 ps in run 04, with no change to the
       broadcast logic. Hold repair against the -40 ps minimum input delay put
       207 ps of delay cells on it, as many as the pass-through flop's clock
       offset asked for, and the chip cannot repair a seam.
     - high
     - The north inputs get a minimum input delay of 0 ps and the south
       outputs a minimum output delay of -40 ps, so the hold margin sits on
       the leg with setup room and the north leg holds no delay cells (the
       Quilt-ZROP design plan, section Timing budget).
     - ``make check-abutment-budget``: the broadcast legs took 176.1 and
       227.2 ps at SS in run seam_split and 169.0 and 226.1 ps in run
       grid_row_ends, after a new placement.
   * - R18
     - The ECO read the last sign-off run's parasitics from the build folder
       when their net names matched the layout, so the final layout depended
       on what the build folder held. The flow's own extraction also left the
       cut resistances at zero, unlike sign-off's.
     - medium
     - Every extraction of the flow gives the cuts the platform's
       resistances, and the ECO reads the route stage's SPEF alone.
     - Run seam_split: a clean clone gave the same final DEF, byte for byte.
   * - R19
     - ``scripts/check_abutment.py`` passed over a pin with no shape or
       placement it could read, so a layout with both pins of a pair
       unreadable passed on the other 47 pairs. Other own checks read a
       missing capacitance as 0 fF, a missing size as zero area, or passed
       with a chain or net left out.
     - medium
     - Every own check fails, naming the input, on an entry, section, table
       or line that it cannot read, and each bad case must print the line
       that names its miss.
     - ``make check-cases`` (in CI) and ``make check-faults``, 27 bad inputs
       under ``tests/cases``.
   * - R20
     - The ECO copied the whole fan-in cones of the changed registers. The
       cones of ``quad_ready`` and of the control state run through the eight
       22-bit tag compares to the ``quad_valid`` port, and the cone of
       ``dirty`` through the OR of 512 write-mask flops. Gate names differ
       between netlists, so the copy duplicated them: several hundred cells
       added, about 250 removed, about 700 nets loaded anew, and a copied gate
       on the ``quad_valid`` port net ahead of its buffer, which the electrical
       check fails.
     - medium
     - The ECO patches each changed register at its D pin and keeps its old D
       net: ``quad_ready``, the eight ``valid`` and eight ``dirty`` bits,
       ``busy``, the four bits of the Gray count, and the new pending flop.
       The discard action excludes fill, clear, flush and quad writes, so
       each patch is exact. No port net is touched.
     - ``make discard-eco`` (run record Discard ECO: cells added, removed and
       resized, nets rerouted), ``make discard-equivalence`` (the ECO
       netlist equals the patched synthesis register by register, which
       equals the patched RTL), both in the release 1.1 commit, and the setup
       slack at each patched D pin at SS, before and after, in the run record.
   * - R21
     - The frozen table of the ECO's sign-off listed only "the ECO's own
       cells" under ``except``. The first removed release 1.0 gate failed the
       placement item, and a pattern wide enough to cover it excused every
       gate. A bound on rerouted nets taken from the planned changed nets was
       exceeded, because the incremental router also moves neighbouring nets
       and the clock trunks.
     - medium
     - The ECO names every cell it adds ``eco_discard_`` and prints its
       netlist difference, so ``except`` names the added cells by that one
       prefix and a removed cell would need its own name (none is removed).
       The bound on rerouted nets comes from a measured trial ECO run. The
       clock tree check of the project runs again on the ECO layout, since
       the frozen check compares the tree's cells, places and sinks but not
       its wires.
     - The frozen check of ``signoff/zrop_discard.toml`` (cells_added,
       cells_removed, cells_moved and nets_rerouted goals) and ``make
       discard-own-checks`` (clock tree at SS, TT and FF on the ECO layout),
       both in the release 1.1 commit.
   * - R22
     - A power goal of 45.0 mW needed only about 60 of the skip's 840 saved
       reads per bank. A design whose skip works only for the quad in S2
       reaches about 43.9 mW and passes, and the bench cannot see lost skips
       because they change nothing at the ports, so every such mutant would be
       listed as a survivor.
     - medium
     - The goal is 43.0 mW on ``power_mw``, which a design that loses two of
       the three skip sources misses. A script counts each bank's read and
       write clock pulses in every bench run and compares them with the
       counts that the plan's rules give. Survivors in the gating logic that
       only add pulses are run through it as bad cases.
     - the sign-off goal on ``power_mw`` (39.2 mW in run bank_gating);
       ``make pulse-count`` on the 12 bench runs and the four gating runs;
       ``make pulse-faults``, which must fail on ``pulse_no_s3_source`` (the
       S3 source removed from the skip) and on the pulse-only survivors
       ``pulse_write_unmasked`` and ``pulse_read_always`` (Quilt-ZROP bank
       clock gating tests)
   * - R23
     - One evict read feeds both beats of a quad (banks 0 to 3, then 4 to 7).
       Reading only the banks of the beat being sent leaves the other half
       with the outputs of the previous row, so L2 gets row q-1's samples in
       one beat of quad q.
     - low
     - An evict reads all eight banks of a row whose flag is clear, and none
       of a flagged row.
     - bench runs miss and boundary (evicts and flushes of written tiles),
       run gating_flags (17 evicts of partly flagged tiles); Murphi run pipeline_evict_beat, which must fail;
       run gating_model (the model's trace, banks 0 and 4) and ``model_evict_beat`` in ``make gating-faults``;
       ``pulse_flagged_read`` in ``make pulse-faults``
   * - R24
     - The plan let the skip count the last-written register. Quad W on row
       R, four ahead, sits there at B's S1 and holds bank 0, so B skips the
       read. At B's read edge the register is overwritten by the quad three
       ahead on another row, no source holds bank 0 for B in S2, and B tests
       the stale bank output.
     - low
     - The skip and the per-bank selects consider the quads in S2, S3 and S4
       at the quad's S1 only. The last-written register's held bits serve only
       the S2 merge of the quad that was in S4 at the read.
     - Murphi run pipeline (held bits and the skip at two banks, every tested
       sample against the newest written value) and run
       pipeline_last_written, which must fail; run gating_hazard (45 repeats
       at distance four after a repeat at distance three on another row); run gating_model (the model's trace) and
       ``model_last_written`` in ``make gating-faults``
   * - R25
     - The room under 56.5% utilization was 44 um2 (7,853.8 against 7,809.5
       um2 used in release 2.0), about 120 LVT scan flops. A new stage for
       the interpolator's rounded depths alone takes 384 flops (140 um2,
       57.2%), upsizing 1% of the cells 55 um2, and "paid by recovered area"
       named no source.
     - high
     - Every fix carries its area in um2 before it is chosen, and
       threshold-voltage swaps and register boundaries within the stages come
       before new stages. The hold repair's cells and their area, and the room
       under 56.5%, are reported for every layout. The release needed no new
       stage. Synthesis at 833 ps took 2% more area than at 943 ps and
       overran the bound (56.54%). The high-effort build took that back
       (55.35%), and 40 ps of setup slack held by the repairs brought the
       layout to 55.60%.
     - ``make check-cell-mix`` on every layout (utilization, hold cells and
       their area, room under the bound); run records Run 16 to Run 18
   * - R26
     - Sign-off holds the registers on port paths within 5% of the period of
       the mean clock arrival, 47.2 ps at 943 ps and 41.6 ps at 833 ps.
       Release 2.0 measured 44.0 ps, so its tree fails the 1.20 GHz grade.
     - medium
     - The clock tree stage delays, by one buffer, every leaf whose port
       registers arrive more than 30 ps ahead of the mean. The baseline's
       early leaf (the broadcast and quad-valid flops, 40.9 ps ahead at SS)
       is one of them. The release reads 19.1 ps at SS.
     - sign-off clocks check of ``zrop-1200`` (port skew at SS, TT and FF);
       run records Run 16 and Run 18
   * - R27
     - The drop did not move when bank gating cut the power (0.91% to
       0.90%), so the logic feeds it. Its current grows by 943/833 = 1.13 at
       the faster clock, which gives about 1.02% against the macro's 1%
       share.
     - medium
     - The drop at 833 ps is derived in the plan. The baseline put the worst
       point on the rails west of the first VDD strap, 6 um from the west core
       edge (0.95%), not over the SRAM pair, so one VDD M5 strap stands over
       the row ends there and no M6 track over the SRAM pair is taken. The
       release reads 0.85% at 833 ps.
     - sign-off ir of ``zrop-1200`` with its workload at 833 ps; run records
       Run 16 and Run 18
   * - R28
     - The read-gate budget of 450 ps used the registers' 100 ps gate lead.
       The bank gates see their clock about 120 ps early, so the budget is
       about 432 ps and a fix judged against 450 ps leaves about -19 ps at
       sign-off.
     - low
     - The budget is 432 ps and the target is routed read-gate slack of at
       least zero at SS. Synthesis and repair at 833 ps met it without the
       match on the quad position (+96.5 ps at SS in the release).
     - sign-off slack of ``zrop-1200``; read-gate class in run records Run 16
       and Run 18
   * - R29
     - The locked period is a longest period, so a grade constraint at 900 ps
       would pass the 1.20 GHz variant. A name of ``zrop-$grade`` would rename
       the mission's run, and the 943 ps figures move once 833 ps closes.
     - medium
     - What differs by grade stands in ``signoff/grade_1060.toml`` and
       ``signoff/grade_1200.toml``: the functional mode with its period, the
       power workload at that period and the grade's goals. Only the 1.20 GHz
       file renames the run, to ``zrop-1200``, and it holds
       ``period_core_clk_ns`` to at most 0.833 and the energy per cycle to at
       most 40.5 pJ. Both rows of the record are written again.
     - sign-off goals of ``zrop-1200``; record check of both runs
   * - R30
     - The release 1.1 change patches 18 D pins, each positive in its old D
       net ("old D and not X", "old D or X"). A mix of inverting cells and an
       XOR builds each patch two cells deep: 36 cells plus 14 decode cells
       and the count and reset terms, at least 53 logic cells against the 45
       of the five groups that the first pitch assumed, and two spare levels
       on each patched path where the reach counted one.
     - high
     - Each group gains two AND2x2, two OR2x2 and an AO22x1 (18 cells,
       1.837 um2). The release 1.1 change mapped onto the spare types alone
       needs 7 groups, bound by the one XOR2x1 of a group. Fifteen patched
       pins take one spare level and three ``valid`` bits two. The tightest
       patched pin (``quad_ready``, 74.8 ps at SS at 833 ps) pays for 23.3 um
       of detour at the weakest spare drive, which gives a pitch of
       12.87 x 10.12 um and 84 groups.
     - derivation in the plan (``scripts/spare_reach.py``); spare grid in
       ``make check-floorplan`` with three bad cases in ``make check-cases``;
       the metal-only change of the next release
   * - R31
     - Removing all 2,260 scan-path hold cells (145.8 um2) with 80 groups of
       the first mix (120.1 um2) gives 55.42%, under the band, and the plan
       sent a result outside the band to the pending list in advance.
     - medium
     - The area table carries both ends of the hold cell saving. With the
       84 groups (154.3 um2) the layout lands at 55.66% to 56.19%, in the
       band at both ends. The count comes from the mapping and the reach.
       The spares alone gave 56.55% (run spare_cells), and with the chains
       along the tree the release layout reads 55.95%, with 212 hold cells
       left on scan shift hops (run release_3_1).
     - ``make check-cell-mix`` and ``make hold-cells`` on every layout; run
       records Run 20 to Run 23
   * - R32
     - A spare flop with its clock, SI and SE tied stands outside every chain,
       and a metal-only change that uses it must tap a clock leaf that the
       tree was never balanced for and break a chain.
     - medium
     - The spare flop is an ordinary scan flop with D tied, on ``core_clk``
       before the tree, so the tree clocks it from its nearest ungated leaf
       as a balanced sink. SE is on ``scan_en``, and the chain re-stitch puts
       it in its leaf's loop and counts it in the chain balance. A change
       rewires only D and Q.
     - ``make check-scan-shift`` through every chain; ``make
       check-scan-chains`` (cover, balance); ``make check-clock-tree``;
       sign-off frozen check of the next release
   * - R33
     - The first fix for the hand-off constraints, one number per port and
       corner from the corner's mean arrival, differs from the source by
       about 17 ps at SS, because the source counts a budget from the late
       reference arrival on setup and the early one on hold. The read-back ran
       at TT only.
     - medium
     - Each grade, mode and corner has its own file, written in a one-corner
       session. Each port's ``-max`` counts from the late and its ``-min``
       from the early arrival of the register that the session picks. The
       read-back keeps 1.0 ps, at SS, TT and FF, on setup and hold and on the
       worst slack through every port. The layout stages take the same
       convention for inputs with both corners loaded, so they read the 100
       closest port endpoints within 3.2 ps of sign-off at SS (run
       release_3_1). Outputs keep one reference register there (Run 22).
     - ``make handoff`` and ``make handoff-faults`` (a port 2 ps later, the
       SS file read back at FF); ``make port-correlation``; run records
       Run 19 and Run 23
   * - R34
     - Stepping from later to earlier leaves ends each chain on an early
       leaf. ``scan_in`` and ``scan_out`` are timed in the functional mode
       with the quad budget, so the first and last flop of each chain are
       port registers and must stay within 41.6 ps of the mean at 833 ps.
     - medium
     - Each chain starts and ends on leaves within 20 ps of the mean at both
       corners, nearest the scan pins, and the order bends to meet that. The
       ends read within 16.1 ps of the mean on the release layout, and
       sign-off reads the port registers within 25.4 ps at SS.
     - ``make check-scan-chains`` (ends, with a bad case); sign-off clocks
       check of both grades
   * - R35
     - The released bench's clear and discard runs send op 3 and expect
       nothing: no L2 request and no count. On the patched RTL op 3 writes
       back slot 0's dirty tile and the count moves, so both runs fail, and a
       new run cannot be added, because the bench already has the twelve runs
       that sign-off takes.
     - high
     - In the patched copy the op 3 steps of the clear and discard runs
       become write-back cases, with the vectors written again from the
       patched reference model. The locked bench stays, for release 3.1.
     - ``make bench-writeback`` and ``make cases-writeback`` (in CI); the
       patched bench in the sign-off of ``zrop_writeback`` and
       ``zrop_writeback-1200`` (releases 3.2 and 3.2.1); since release 4.0
       the bench and ``make cases-check`` on the sources
   * - R36
     - With a clear, a discard and a write-back all pending after a miss, a
       start term of "flush or write-back pending" starts the write-back at
       the edge at which the clear acts. It writes up to eight cleared tiles
       (256 beats) to L2, and only then does the discard act, against the
       order flush, clear, discard, write-back.
     - medium
     - A write-back starts only when no flush, clear or discard is pending,
       and the mode bit is set from the same term.
     - run clear, case "clear, discard, write-back" (all three sampled
       together); the message model's rejected start term
   * - R37
     - A write-back that stays pending while its sequence runs merges a
       second write-back sent after a clear. The clear then acts, the second
       write-back is lost, L2 keeps the tiles from before the clear, and three
       broadcasts move the count by two.
     - medium
     - The pending bit is cleared at the edge at which the sequence starts,
       and the mode bit keeps ``quad_ready`` low and STATUS busy to the end.
       A write-back sampled during a run is a new one, waits behind the clear
       and is counted.
     - run clear, case "clear, write-back during one"; the message model with
       op 3 and its rejected pending bit
   * - R38
     - The plan patched "the invalidate enable" with one gate. In the
       controller the invalidate is the same function as the end of the
       flush sequence, which also steps the count, clears the flush pending
       bit and clears the flush mode, so synthesis gives them one net. A
       write-back with slot 2 dirty cleans slot 2, reaches the end, and the
       gate blocks all four: the count stays, the pending bit stays set, the
       controller re-enters the sequence at every return to RUN and
       ``quad_ready`` stays 0.
     - high
     - The valid bits are patched at their eight D pins (old D, or the end of
       a write-back and the slot's valid bit) with the end term shared, and
       the mapping and reach count those patches. In the release 3.1 netlist
       the end term shares its net with the core reset as well. The dirty
       bits need none, and the RTL keeps them as they were.
     - ``make writeback-equivalence-change`` and ``make
       writeback-equivalence-synth`` (the changed layout against the patched
       RTL through the patched synthesis), and ``make
       writeback-equivalence-fault``, which fails on a change without the
       shared end term; sign-off equiv and rtl of both change configurations;
       every write-back case of the patched bench checks L2 and the count
       after it, so a write-back that never ends fails
   * - R39
     - The bench takes at most twelve runs and none of them requested a
       test, so every test run would stand in an extra bench, which the
       sign-off's release run leaves out. There the controller would never
       leave idle: a mutant that never sets bank 3's fail bit or drops the
       mask element would survive, coverage would fall, and the test logic
       would never be simulated on a netlist.
     - high
     - Two of the twelve runs end with a test: ``boundary``, fault-free, with
       a commit written and a flush sent while it runs, and ``ring``, with a
       cell of bank 5 stuck, chosen by plusargs, checking the fail bits and
       the first row and bank. The full fault list stays in the extra bench.
     - Bench runs ``boundary`` and ``ring`` in the sign-off's bench,
       coverage, mutants and gate-level runs of both grades; ``make
       bist-faults`` (bank 3's fail bit never set, the mask element left out,
       done one cycle late)
   * - R40
     - The cycle count ran from the synchronized request. With ``res_ready``
       low the quads ahead cannot finish, and a pending flush of eight dirty
       tiles adds 256 beats that wait on L2, so no run with traffic could
       check a fixed count. The plan also gave 8.7 us where 8,192 cycles take
       7.7 us at 943 ps and 6.8 us at 833 ps.
     - medium
     - The exact count runs from the boundary edge B (the edge at which the
       slots are invalidated) to done, 3,077 cycles, within 8,192. The wait
       before B is stated as unbounded, and the times are those of the count.
     - Memory test runs ``bist_count`` at 943 and 833 ps and from three start
       contents (first bank write at B + 2, ``quad_ready`` at B + 3,078),
       ``bist_held`` (a request under ``res_ready`` low), the pulse count's
       rules for a test; the reference model's count test
   * - R41
     - Scan shift can leave the ring side's request at 1 and its copy of the
       result at done with no fail bit. Both are ``ring_clk`` registers that
       a core reset does not clear. After the core reset alone the core sees
       a request that was never written and runs a test, and BIST_RESULT reads
       a pass before any test has run.
     - high
     - Both resets, each at its minimum length, follow scan before functional
       use, with ``core_rst_n`` released no earlier than ``ring_rst_n``. The
       specification and the integration notes' test sequence say so.
     - Memory test runs ``bist_scan_start`` (a random two-state start of the
       whole design, both resets, BIST_RESULT read before any request, no
       test run); the message model's start from arbitrary values;
       ``make check-scan-reset`` on the routed netlist at 943 and 833 ps
       (every flop loaded by scan, then both resets or the core reset alone)
   * - R42
     - The ring side copied the result while the synchronized levels showed
       running 0 and done 1. A core reset clears the result at a core edge
       while those levels still read done for two ring edges, so a ring edge
       could sample the fields as they change, and a new test's first fail
       did the same.
     - medium
     - The ring side takes the fields once, at a new rising edge of the
       synchronized done level, unless its own request is 1. A core reset
       clears only done and running. BIST_RESULT reads done only while the
       copy and the synchronized done level are both 1.
     - Memory test run ``bist_crossing`` (BIST_RESULT read at every ring edge
       of the crossing with a core reset and with a second request at each),
       ``bist_resets``; the sign-off crossings check with the qualified
       scheme and its reason; the message model's result property
   * - R43
     - The test's budget was 60 um2. The least logic that the datapath needs
       came to about 90 um2 with eight banks compared at once, above the
       budget and above the 76 um2 of room under 56.5% at the fixed outline.
     - high
     - The compare takes four banks a cycle from the L2 write data head
       register, a read takes two cycles, and the test 3,077 cycles. The
       count was made before the RTL (about 76 um2). The hold repair keeps
       nothing in hand at ends that meet its margin, which recovers about
       100 um2. Area is never taken from the spares, scan or function.
     - Utilization own check and the area breakdown in every run record (run
       hold_padding, 102 um2 recovered); synthesis area of the test's modules
   * - R44
     - No run placed a reset between a BIST_CTRL write and the return of its
       handshake to idle. A core reset that takes effect after B but before
       the ring side has seen the acknowledge leaves the request pending, so
       the test runs again after the reset, and the specification gave no
       outcome for a read, a write or a quad in the first cycle after a
       reset there.
     - medium
     - The Quilt-ZROP interface, section Where requests meet, gives the
       outcome of a core reset, a ring reset and both resets across the
       handshake, with each access in the first cycle after release. A test
       is carried out after a core reset only if the reset takes effect
       before the first ``ring_clk`` edge after B.
     - Memory test runs ``bist_handshake_core`` (seeds 43 and 46, core
       reset at every core edge W to W + 56) and ``bist_handshake_ring``
       (seeds 44 and 47, ring reset and both resets at every ring edge W + 1
       to W + 7), at two ring phases; fault copy ``bist_ack_kept_in_reset``
   * - R45
     - ``reset_core``, ``reset_ring`` and ``reset_both`` place resets in many
       cycles of the commit handshake but not in every one (``reset_core``
       misses core edges W to W + 2 and seven others, ``reset_ring`` ring
       edges W + 1 and W + 2), and make no ring access in the first ring
       cycle after release.
     - low
     - None in the RTL. A run of the same sweep as R44 over the commit
       handshake.
     - Extra bench run ``commit_handshake`` (seeds 45 and 48); fault copy
       ``bist_commit_ack_kept_in_reset``
   * - R46
     - The message model's trace in which the ring side's copy of the result
       loads while its own request is 1 had no bench check.
     - medium
     - A bench check, through probes bound into the memory test modules,
       that the copy's enable, valid bit and fields never change at a ring
       edge at which the request is 1. It runs in every simulation that make
       runs on the RTL and in the sign-off's extra bench on the RTL, and not
       in the sign-off's acceptance bench, whose design check refuses a bound
       module, nor on netlists or mutants, where the probes find no module.
     - Every run of ``make bench``'s pulse count, ``make bist-runs`` and
       ``make gating-runs``; fault copy ``bist_copy_under_request``
       (``bist_requests``)
   * - R47
     - The message model's trace with a BIST_CTRL write at the ring edge at
       which the copy loads had no bench case.
     - medium
     - None in the RTL. The bench finds the copy edge C from the probe and
       writes BIST_CTRL at C - 1, C and C + 1, and right after a ring reset.
     - Memory test run ``bist_crossing``; fault copy ``bist_copy_wins_write``
   * - R48
     - Every bench run had the same ring clock phase, because the ring
       clock's first delay read the seed at time 0, before the run's
       plusargs were read. Runs described as placing events at random
       phases of the crossing did not.
     - medium
     - The ring clock reads the seed plusarg itself, so each run starts it
       at its own offset (0 to 1.6 ns). Runs that need exact phases take
       ``+ring_phase``.
     - Every run of the bench, the gating runs, the memory test runs and the
       fault copies passes at its own phase (run release_4_0_1)
   * - R49
     - The pipeline model had no run since the write-back was folded in, and
       its new rule that starts a test while ``quad_ready`` is still 1 passed
       the bench, which checked ``quad_ready`` only from B on.
     - medium
     - The pipeline model gains the dirty bit, the write-back and the
       test's boundary. The interface says that ``quad_ready`` is already 0 in
       the cycle that ends at B, and the bench checks it at every test.
     - ``make model`` (run pipeline and six rejected rules); gating run
       ``gating_test``; ``make test-faults`` 6 of 6
   * - R50
     - R41 was covered from the RTL's random start, which cannot say whether
       the request register started at 1. On the routed netlist a load of all
       ones also sets the ring side's synchronized acknowledge, which clears
       the request at the first ``ring_clk`` edge, so only a load with that
       synchronizer at 0 leaves a test request pending.
     - medium
     - None in the RTL. Both resets after scan, as R41 says.
     - ``make check-scan-reset`` (loads of ones, random, zeros and the
       pending request, then both resets or the core reset alone, at 943 and
       833 ps); ``make fault-scan-reset``, both in ``make signoff``
   * - R51
     - The sign-off DRC checks 36 of the die's 165 windows in a run, so most
       of the layout had never been checked against the deck.
     - low
     - Further seeds of the DRC check on the release layout for two hours.
       141 windows were checked with no judged marker. The 24 never drawn
       lie over the SRAM pair with no standard cell, or hold few cells.
     - Run drc_windows (``make drc-windows``)
   * - R52
     - A plain ``make signoff`` of release 4.0's commit 16abc22 failed the
       sign-off record item on both grades, because the release run wrote
       the record and it was committed after the release commit.
     - low
     - The README names for each release the commit that holds its record.
       Release 4.0.1's commit holds its record before its run, which runs
       without ``--record``.
     - Run release_4_0_1
   * - R53
     - The mutant draw of seed 5 left four mutants that reach the ports
       alive: the even-bit compare of bank 3, a bit of the lower depth bound,
       a rounding term bit and the commit's pending term.
     - low
     - None in the RTL. Edge case runs and a fault list line with a stuck-at-0
       even bit of bank 3. The other survivors of seeds 2 to 5 are
       equivalent or reach no port (Quilt-ZROP bank clock gating tests).
     - Edge case runs ``bounds_edges``, ``rounding_ties``,
       ``commit_pending``; ``bist_fault`` seed 126; ``make mutant-faults``
