Quilt-ZROP bank clock gating tests
==================================

Release 2.0 gates the read and write clock of every bank. A bank is read only
where a quad covers one of its samples, its row is not flagged and no quad
ahead in S2, S3 or S4 holds the bank, and it is written only where a quad
write, a flagged row or a fill beat changes it. The function at the ports does
not change, so two kinds of test cover the new logic. New bench runs check
forwarding with held banks through the results and L2 write-backs, and a pulse
count compares each bank's clock pulses with the rules of the design plan
(section Release 2.0: bank clock gating). A lost skip or an extra write changes nothing at the
ports and is seen only by the count.

Bench runs
----------

The runs use the bench of release 1.1 unchanged and take their vectors from
``tests/cases``. ``tests/gen_gating_cases.py`` writes the vectors from the
reference model (``make gating-cases``) and prints how often each scenario
occurs when the quads move at full rate. Every state used updates the stencil
of each covered sample, so a stale bank value reaches L2 at the next
write-back.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Plusargs
     - Stimulus
   * - ``gating_hazard``
     - ``+test=gating_hazard +seed=13``
     - One source at distance 1, 2 or 3 that holds a bank or lacks it, for
       every bank; a newer source that only took a bank from an older one;
       three sources on one row; a repeat at distance four with the quad three
       ahead on another row, itself a repeat at distance three (R24); zero and
       single-sample coverage on repeated rows; 500 dense repeats with sparse
       coverage
   * - ``gating_flags``
     - ``+test=gating_flags +seed=14``
     - Flagged chains at distances 1 to 4 with partial coverage after a clear;
       a flagged row written and then read; flushes and misses that evict
       partly flagged tiles (R23); tiles tested without a write, flushed and
       evicted, which must not be written back
   * - ``gating_stall``
     - ``+test=gating_stall +seed=15``
     - Result backpressure of 1 to 9 cycles at every offset of chains whose
       sources hold some banks and lack others, flagged chains with stalls,
       and ``res_ready`` at random
   * - ``gating_model``
     - ``+test=gating_model +seed=16``
     - The four counterexamples of the rejected release 2.0 rules of the
       pipeline model (see below)
   * - ``gating_test``
     - ``+test=gating_test +seed=17``
     - The counterexamples of the rejected memory test and write-back rules
       of the pipeline model on the release 4.0 sources: a test after a
       clear, a test that splits a row chain, a test behind results held in
       S2 to S4, a test behind a quad covering every sample, and flagged
       rows read after a write-back (Quilt-ZROP model checking, section
       Counterexamples of the release 4.0 sources as tests)

Counterexamples of the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gating_model`` replays the traces of the four rejected rules of the
release 2.0 pipeline model (Quilt-ZROP model checking, section Counterexamples
of release 2.0 as tests). Each case starts from a new tile whose 16 rows are
written at depth 0x300000 and which is then fast-cleared (clear depth
0x7A5A5A), so the SRAM and the bank outputs hold values other than the clear
values. P and Q are two positions of that tile. The quads use flat planes, so
every sample of a quad has the same depth, and each case ends with a flush
that writes the tile back, where the bench compares every beat with the
reference model. The spacing below counts cycles at the quad port. The
vectors make it with idle cycles before a quad, and the generator also moves
the marked gap one cycle shorter and one cycle longer.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Case
     - Quads
     - Seen at the ports
   * - last written
     - A at P covering one sample of bank 0 at cycle 0 (depth 0x200000),
       B at Q with no coverage at cycle 1, C at P covering the same sample
       at cycle 4 (depth 0x280000). The gap before C is moved.
     - C fails its depth test only against A's value, so its result mask
       shows a stale or clear value
   * - evict beat
     - A at P covering one sample of bank 0, then a flush. Repeated with a
       sample of bank 4. A is flagged and reads no bank.
     - both L2 beats of P carry A's sample and clear values
   * - newest source
     - A at P covering one sample of bank 0 at cycle 0, B at P with no
       coverage at cycle 4, C at P with full coverage at cycle 5 (depth
       0x280000). The gap before B is moved.
     - C fails only at A's sample and passes elsewhere against the clear
       value
   * - held read
     - A at P covering one sample of bank 0 at cycle 0, B at Q with no
       coverage at cycle 2, C at P with no coverage at cycle 3 (flagged),
       D and E at P with full coverage at cycles 4 and 5 (depths 0x180000
       and 0x100000, back face, so both pass and write). The gap before B
       is moved, which moves C, D and E with it.
     - E's stencil update starts from D's, which shows in the L2 beats
       after the flush

Every case runs three times for each spacing: with ``res_ready`` high, with
``res_ready`` low for the 16 cycles from the first quad (as in the model's
traces), and with a stall of 3 cycles from the third cycle. That gives 9
chains for each case and 6 evicts.

``make gating-faults`` applies each ``tests/cases/model_*.patch``, one
rejected rule each, to a copy of ``rtl/`` in the build folder and runs
``gating_model`` on it. It passes only if the bench fails with the line that
the patch names on its ``Expect:`` line. CI runs it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Patch
     - Change to the copy
     - Result of ``gating_model``
   * - ``model_last_written``
     - The skip also counts the row written at the last edge
     - 21 failures, first ``result 19 of 'last written register' quad
       (6504,5972): expected mask 0000, seen 0002``
   * - ``model_evict_beat``
     - An evict reads banks 0 to 3 only
     - 33 failures, in beats 4 to 7 of the written-back rows
   * - ``model_newest_source``
     - The S2 merge and S3 take the matching source whether or not it
       holds the bank
     - 21 failures, first ``result 292 of 'newest source holds no bank'
       quad (3433,5943): expected mask fffd, seen ffee``
   * - ``model_held_read``
     - A bank is held only when it was read or the flag was set
     - 3 failures, in the stencil of L2 beats after the flush

``make test-faults`` does the same with ``gating_test`` and each
``tests/cases/pipeline_*.patch``, and CI runs it. Every copy fails with the
line that it names. The copy that starts the test with ``quad_ready`` still
high fails only since the bench checks ``quad_ready`` in the cycle before B.

The other three gating runs fail on each of these copies as well
(``gating_hazard`` with 3 to 20 failures, ``gating_flags`` with 10 to 20,
``gating_stall`` with 3 to 21), so ``gating_model`` adds the exact traces of
the model and not a new catch.

Sign-off's bench takes at most twelve runs, and design.json holds the twelve
of release 1.1. These runs therefore stand in ``tests/gating_runs.txt``, and
``make gating-runs`` runs them in the simulator. It first writes the vectors
again and fails if they differ from the committed ones. The sign-off
configuration lists the same runs as an extra bench of ``zrop_tb``, so its
coverage and mutants count them. The sign-off command leaves an extra bench
out of its release run.

Scenarios
~~~~~~~~~

``make gating-runs`` reads each run's trace and counts what every quad meets at
S1. It fails if a scenario is reached by no run, and the five scenarios of the
model's counterexamples must be reached by ``gating_model`` itself. The
generator counts the same scenarios from the vectors at full rate, prints
them, and stops if ``gating_model`` misses one of those five. The counts below
are those of the release 2.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 38 9 9 9 9

   * - Scenario
     - Counted where
     - hazard
     - flags
     - stall
     - model
   * - ``source1_holds``, ``source1_lacks``
     - The matching quad in S2 holds, or lacks, a bank that the quad covers
     - 327, 226
     - 108, 61
     - 76, 73
     - 15, 9
   * - ``source2_holds``, ``source2_lacks``
     - The same for S3
     - 314, 197
     - 115, 43
     - 93, 83
     - 6, 3
   * - ``source3_holds``, ``source3_lacks``
     - The same for S4
     - 279, 153
     - 103, 64
     - 60, 79
     - 0, 0
   * - ``source_taken``
     - A matching source holds a covered bank only by taking it
     - 565
     - 192
     - 75
     - 0
   * - ``newer_takes_older_covers``
     - The newest matching source took the bank, and an older one covers it
     - 176
     - 56
     - 29
     - 0
   * - ``zero_cover_repeat``, ``single_cover_repeat``
     - A quad with no, or one, covered sample on a row in flight
     - 116, 317
     - 45, 119
     - 40, 123
     - 9, 3
   * - ``distance4_other_row``
     - The row was written at the last edge, no quad in S2 to S4 matches, and
       S4 holds another row
     - 45
     - 41
     - 34
     - 3
   * - ``flagged_partial``, ``flagged_repeat``
     - A flagged quad with partial coverage, or on a row in flight
     - 0, 0
     - 133, 27
     - 32, 17
     - 36, 15
   * - ``evict_partly_flagged``
     - An eviction of a tile with flagged and unflagged rows
     - 0
     - 17
     - 3
     - 33
   * - ``stall_s1_chain`` to ``stall_s4_chain``
     - The front (S1, S2) or the back (S3, S4) stalls with that stage on a row
       also in flight
     - 0
     - 0
     - 215, 60, 57, 98
     - 0, 0, 30, 30
   * - ``last_written_flagged``
     - A covered bank of a row whose flagged whole-row write was at the last
       edge, with no match in S2 to S4 and another row in S4
     - 0
     - 3
     - 0
     - 3
   * - ``evict_flagged_low``, ``evict_flagged_high``
     - An evicted row whose newest write was a flagged whole-row write with
       its mask in banks 0 to 3, or in banks 4 to 7
     - 0, 0
     - 14, 28
     - 0, 1
     - 3, 3
   * - ``newest_source_holds_none``
     - A quad covering a bank behind a newest matching source that holds no
       bank
     - 22
     - 9
     - 23
     - 9
   * - ``newer_supplied_older_flagged``
     - The newest matching source took a covered bank instead of reading it,
       and an older matching source is flagged
     - 0
     - 3
     - 0
     - 3

A newer matching source never lacks a bank that an older one in S2 to S4
holds, because the older quad was a source of the newer one at its S1 and the
newer one took the bank. The runs therefore test the per-bank select with
newer sources that hold a bank only by taking it. S2 is always empty while the
back stalls, because the front stops one entry earlier, so S2 is counted in
front stalls. The pulse count fails if it ever finds S2 full in a back stall.

Pulse count
-----------

``scripts/count_bank_pulses.py`` runs bench runs in the simulator with a VCD
trace, counts the rising edges of ``u_core.gen_bank[b].u_bank.read_clk`` and
``write_clk``, and computes the expected counts from signals that release 1.1
already has. At each ``core_clk`` edge it applies these rules to the values
before the edge:

* The quad at S1 holds bank b if it covers sample 2b or 2b+1, its flag is set,
  or a matching quad in S2, S3 or S4 holds b. The last-written register never
  counts. The held bits move with the stage valid bits, and a core reset
  clears them.
* Bank b is read if S1 advances and the quad covers 2b or 2b+1 with its flag
  clear and no source holding b, or if an evict reads a row whose flag is
  clear.
* Bank b is written if a quad write has a bit of the bank's mask set or writes
  a flagged row, or a fill beat writes its half (banks 0 to 3 on even beats, 4
  to 7 on odd beats).

Counting starts at the edge after the second edge of the first core reset,
when the stage registers are known. The script fails, naming the item, on a
missing trace or signal, a line of the trace that it cannot read, an unknown
value of a signal that a rule uses, a run that does not end in ``BENCH PASS``
and any bank whose counted pulses differ from the expected ones.
``make pulse-count`` runs every run of design.json and the four gating runs,
and CI runs it.

On the release 2.0 RTL every bank of all 16 runs matched. The ``workload`` run
(4,404 cycles, counted over 4,400):

.. list-table::
   :header-rows: 1

   * - Bank
     - Read pulses
     - Expected
     - Write pulses
     - Expected
   * - 0
     - 1,315
     - 1,315
     - 2,467
     - 2,467
   * - 1
     - 1,302
     - 1,302
     - 2,453
     - 2,453
   * - 2
     - 1,325
     - 1,325
     - 2,481
     - 2,481
   * - 3
     - 1,309
     - 1,309
     - 2,485
     - 2,485
   * - 4
     - 1,318
     - 1,318
     - 2,457
     - 2,457
   * - 5
     - 1,311
     - 1,311
     - 2,473
     - 2,473
   * - 6
     - 1,325
     - 1,325
     - 2,468
     - 2,468
   * - 7
     - 1,317
     - 1,317
     - 2,460
     - 2,460

Forwarding supplied 9,222 covered bank reads, about 1,150 per bank, more than
the 850 that the plan estimated. Without the skip each bank would be read
about 2,470 times.

Bad cases
~~~~~~~~~

``make pulse-faults`` applies each ``tests/cases/pulse_*.patch``, and each
mutant of a sign-off draw that only the count can see
(``tests/cases/mutant_seed*_pulse_*.patch``), to a copy of ``rtl/`` in the
build folder, runs the ``workload`` and gating runs on it, and
passes only if the bench passes and the count fails with the line that the
patch names on its ``Expect:`` line. CI runs it.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Patch
     - Change
     - Line seen
   * - ``pulse_no_s3_source``
     - The quad in S3 no longer supplies a bank to the skip
     - ``workload: bank 0 read clock pulsed 1521 times, expected 1315``
   * - ``pulse_write_unmasked``
     - Every quad write clocks every bank
     - ``workload: bank 0 write clock pulsed 3136 times, expected 2467``
   * - ``pulse_flagged_read``
     - Flagged rows are read
     - ``gating_flags: bank 0 read clock pulsed 599 times, expected 306``
   * - ``pulse_read_always``
     - Bank 3 is read at every edge
     - ``workload: bank 3 read clock pulsed 4400 times, expected 1309``
   * - ``mutant_seed4_pulse_three_ahead``
     - The quad in S4 no longer supplies a bank to the skip (mutant 90 of
       seed 4)
     - ``workload: bank 0 read clock pulsed 1544 times, expected 1315``

Mutants
-------

Sign-off's mutants of the release 2.0 RTL were drawn three times (the default
draw and seeds 2 and 3), on the bench of design.json alone. Coverage was
99.7% of lines and 99.5% of branches (only ``zrop_ring.sv`` line 91 not
reached).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default
     - 28 of 30 caught
     - 19 of 20 caught
   * - seed 2
     - 29 of 30 caught
     - 20 of 20 caught, 1 more proved equivalent
   * - seed 3
     - 29 of 30 caught
     - 19 of 20 caught

Every survivor was also run on the three gating runs of that time, where each passed too. They were not run again on ``gating_model``, which was added later.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Survivor
     - Reason
   * - ``write_mask[20]`` of bank 0 stuck at 1 in ``write_nonzero``
       (default draw)
     - Only the bank's write clock enable reads this OR (the dirty bit takes
       an OR of its own over all masks), so the bank is clocked on every quad
       write with nothing to write. Pulses only: ``pulse_write_unmasked``.
   * - ``bank_read[3]`` stuck at 1 (seed 2)
     - Bank 3 is read at every edge. A quad uses a bank's output only after
       its own read edge, so nothing else changes. Pulses only:
       ``pulse_read_always``.
   * - ``filled[2]`` stuck at 0 in the enable of ``read_valid`` (default)
     - ``read_valid`` then loads ``front`` in a back stall, but ``front`` and
       ``read_valid`` are both 0 in every back stall, so it keeps its value.
       Equivalent. The pulse count checks S2 in every back stall.
   * - ``valid[5]`` stuck at 1 in the clear's flag update (default)
     - A clear then also flags invalid slot 5. Those flags are never read and
       a fill clears them. Equivalent.
   * - ``valid[4]`` stuck at 1 in ``any_invalid`` (seed 3)
     - It differs only where slot 4 is the only invalid slot, which cannot
       happen: slots are invalidated all together and filled lowest first.
       Equivalent.
   * - ``filled[0]`` stuck at 1 in the output buffer's pop (seed 3)
     - The fill state is a thermometer code, so a pop of an empty buffer
       changes no entry and no count. Equivalent.

The gating logic has no other survivor in these draws.

Draws of seeds 2 to 5 on release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutants of the release 4.0 RTL (commit e18ab6e) were drawn
again with seeds 2 to 5, one seed at a time, each with ``--only mutants``, four
threads and an output folder of its own (``build/mutants-seed2`` to
``build/mutants-seed5``). Both benches count: design.json's twelve runs and
the extra bench of the gating runs, the memory test runs and the fault list.
Coverage was run once, at commit 8310578 with the edge case runs
(``build/coverage-after``): 99.8% of lines (551 of 552) and 99.6% of branches
(275 of 276), only ``zrop_ring.sv`` line 100 not reached, and 99.5% and 99.3%
by design.json's runs alone. Four mutants of these draws reach the ports
through cases that no run had, so the three edge case runs below and a line of
the fault list were added at commit 8310578, and every seed was drawn again
there (``build/mutants-seed2-after`` to ``build/mutants-seed5-after``). The RTL
is the same, so each seed drew the same mutants both times.

In the table a draw counts the mutants that the sign-off proved equivalent and
replaced, so that 30 and 20 were judged in each group. "Design bench" is the
share that design.json's twelve runs catch alone, which is what binds at a
release.

.. list-table::
   :header-rows: 1
   :widths: 10 15 25 25 25

   * - Seed
     - Drawn, all and control
     - Caught at e18ab6e, all and control (design bench)
     - Caught at 8310578, all and control
     - Proved equivalent
   * - 2
     - 30, 21
     - 29 of 30, 20 of 20 (96.7%, 90.0%)
     - 29 of 30, 20 of 20
     - 1, control: ``clear_all`` stuck at 0 where a clear marks the slots
       dirty
   * - 3
     - 30, 21
     - 29 of 30, 19 of 20 (90.0%, 95.0%)
     - 29 of 30, 19 of 20
     - 1, control: ``fill_accept`` stuck at 1 in the enable of the fill
       beat register
   * - 4
     - 30, 21
     - 29 of 30, 18 of 20 (96.7%, 90.0%)
     - 29 of 30, 18 of 20
     - 1, control: bit 2 of the reset value of ``fill_count``
   * - 5
     - 31, 20
     - 27 of 30, 18 of 20 (90.0%, 90.0%)
     - 30 of 30, 19 of 20
     - 1, all: a bit of the stencil increment's clamp in lane 1 of bank 6

The mutants check took 194, 250, 258 and 234 s for seeds 2 to 5 at e18ab6e,
and 210, 256, 258 and 224 s at 8310578. The edge case runs leave every other
mutant's verdict as it was.

Every survivor, and what was done about it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor (seed, number)
     - Disposition
   * - ``bank_read[3]`` stuck at 1, ``zrop_hazard.sv`` line 45 (seed 2,
       25)
     - Pulses only, as in the release 2.0 draw above. ``make pulse-faults``
       fails the count on the same change (``pulse_read_always``: ``workload:
       bank 3 read clock pulsed 4400 times, expected 1309``).
   * - ``valid[4]`` stuck at 1 in ``any_invalid``, ``zrop_lookup.sv`` line 94
       (seed 3, 6)
     - Equivalent, as above.
   * - ``filled[0]`` stuck at 1 in the pop of the result buffer,
       ``zrop_output_buffer.sv`` line 28 (seed 3, 104, control)
     - Equivalent, as above.
   * - ``fill_start`` stuck at 0 where it clears ``fill_count``,
       ``zrop_l2_port.sv`` line 86 (seed 4, 15)
     - The beat count of a fill then runs on from the last fill. It is reset
       to 0, and every fill adds exactly 32 to this 5-bit count, because L2
       returns exactly 32 beats with ``l2_rdata_last`` on beat 31 only
       (Quilt-ZROP interface, section L2 port). A core reset in mid-fill
       clears it too. The count is therefore 0 at every fill start, and only
       an L2 that breaks that rule can tell the mutant from the RTL.
       Equivalent under the interface's rules. The sign-off proved a wrong
       reset value of the same count equivalent in this draw.
   * - ``match_three_ahead`` stuck at 0 in ``supplied``, ``zrop_hazard.sv``
       line 38 (seed 4, 90, control)
     - The quad in S4 no longer supplies a bank to the skip, so the quad at S1
       reads the bank and holds it only where it covers it. The S2 merge still
       takes the bank from the last-written register by the registered match
       and that quad's held bit, and a later quad that no longer takes the
       bank reads it after the write. Pulses only:
       ``mutant_seed4_pulse_three_ahead`` fails ``make pulse-faults``
       (``workload: bank 0 read clock pulsed 1544 times, expected 1315``).
   * - Ring reset held active for ``done_seen``, ``zrop_bist_ring.sv`` line 44
       (seed 4, 109, control)
     - ``done_seen`` stays 0, so the ring side copies the result fields at
       every ring edge at which the synchronized done reads 1 and its request
       0, and not only at the first. The core changes the fields only at the
       boundary edge B, the edge at which done falls and the acknowledge
       rises, and a core reset leaves them as they are. Both levels cross
       through two-flop synchronizers, so the ring side sees them change at
       one edge. Its request is still 1 at that edge and falls only at the
       next, when the synchronized done already reads 0. Each further copy
       therefore takes the values that the copy already holds. Equivalent by
       this argument. The sign-off's proof did not finish, and no run can
       show it.
   * - ``&even_bits`` stuck at 1 in ``!(&even_bits)`` of compare bank 3,
       ``zrop_bist_compare.sv`` line 22 (seed 5, 0)
     - Banks 3 and 7 then never fail a read that expects their even bits at
       1. No fault of the list made an even bit of either bank read 0. The
       fault list gained bit 20 of row 45 of bank 3 stuck at 0 (``bist_fault``
       seed 126), which the mutant copy fails: ``BIST_RESULT 00000001 reads
       done with fail 00, row 0, bank 0; expected fail 08, row 45, bank 3``.
   * - Bit 4 of the active BOUNDS_MIN stuck at 1, ``zrop_render_state.sv``
       line 33 (seed 5, 13)
     - No run stored a depth within 16 of a lower bound whose bit 4 is 0.
       Caught by ``bounds_edges``: ``result 19 of 'bounds 2aaaaa to d55555'
       quad (6163,2209): expected mask ffff, seen 0000``.
   * - Bit 2 of the x term of index 4 (``x_term_held[158]``) stuck at 0,
       ``zrop_interp.sv`` line 53 (seed 5, 19)
     - The bit is 2^-10 LSB and moves a rounded depth only when the sum lies
       that close above a tie, which random planes almost never meet. Caught
       by ``rounding_ties`` in the written-back depth: ``write 19 of tile
       06d651 beat 8: expected ...c9869995..., seen ...c9859995...``.
   * - ``commit_ack`` stuck at 0 in ``commit_pending``, ``zrop_ring.sv`` line
       54 (seed 5, 105, control)
     - The commit then reads pending only while its request is 1, about two
       ring edges less. No run read STATUS or wrote a staging register in
       that window. Caught by ``commit_pending``: ``ring read of 00 returned
       00000000, expected 00000002 under mask 00000002``.
   * - ``accept`` stuck at 1 in ``head_load`` of the quad buffer,
       ``zrop_quad_buffer.sv`` line 47 (seed 5, 107, control)
     - The head register then loads the port's fields at every edge at which
       it is free, also without a transfer, and its valid bit stays 0. Every
       use of the head (the tag lookup's touch, a miss and its fill address,
       the front's advance, the S1 registers, the interpolator and the bank
       reads) waits for that valid bit, so only the head register's clock
       pulses change. Reaches no port.

Edge case runs
~~~~~~~~~~~~~~

``tests/gen_edge_cases.py`` writes three runs from the reference model (``make
edge-cases``). They stand in ``tests/edge_runs.txt`` and in the sign-off's
extra bench beside the gating runs, and ``make edge-runs`` checks their
vectors against the generator's and runs them in the simulator. CI runs it.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Plusargs
     - Stimulus
   * - ``bounds_edges``
     - ``+test=bounds_edges +seed=44``
     - For three pairs of bounds (0x555555 and 0xAAAAAA, 0x2AAAAA and
       0xD55555, 0x800000 and 0x7FFFFF), four rows of one tile with every
       sample stored at BOUNDS_MIN - 1, BOUNDS_MIN, BOUNDS_MAX and BOUNDS_MAX
       + 1, then tested twice with bounds on and nothing written. Between
       them the pairs have every bit of both bounds at 0 and at 1, so a bound
       bit held at either value moves the result of some sample.
   * - ``rounding_ties``
     - ``+test=rounding_ties +seed=45``
     - For every one of the 16 gradient terms, each of its 12 bits below the
       depth LSB and each value of the bit, a plane whose sum for a sample
       that uses the term lies within that bit of a tie, on the side where
       the bit decides the rounding. Depth writes are on, so the depths reach
       L2 at the evictions and the final flush. This is done with the
       standard sample pattern and with one of odd offsets, because with even
       offsets bit 0 of every term is 0 (32 of the 384 cases cannot be made
       there).
   * - ``commit_pending``
     - ``+test=commit_pending +seed=46``
     - Ten commits from an idle slice. After five of them the next five ring
       packets read STATUS, which must show pending in each. After each of
       the other five a write to a staging register takes one of those five
       ring edges, and must be refused and leave the register as it was.
       Five ring edges is the shortest that a commit can be pending: the
       acknowledge takes two ring edges to cross, the request falls at the
       next, and the acknowledge's fall takes two more. An idle slice
       acknowledges within one ring cycle, so at the last two edges only the
       synchronized acknowledge keeps the commit pending.

Mutant copies
~~~~~~~~~~~~~

``make mutant-faults`` applies each ``tests/cases/mutant_seed*.patch`` that
the bench can see to a copy of ``rtl/`` in the build folder and runs the run
that its ``Run:`` line names. It passes only if the bench fails with the line
that the patch names on its ``Expect:`` line. CI runs it. On the RTL itself
every one of these runs passes.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Patch
     - Run
     - Line seen
   * - ``mutant_seed5_bist_even_bank3``
     - ``bist_fault`` seed 126
     - ``BIST_RESULT 00000001 reads done with fail 00, row 0, bank 0;
       expected fail 08, row 45, bank 3``
   * - ``mutant_seed5_bounds_min_bit4``
     - ``bounds_edges``
     - ``result 19 of 'bounds 2aaaaa to d55555' quad (6163,2209): expected
       mask ffff, seen 0000``
   * - ``mutant_seed5_term_bit2``
     - ``rounding_ties``
     - ``l2: write 19 of tile 06d651 beat 8``, one LSB lower in one sample
   * - ``mutant_seed5_commit_pending_request``
     - ``commit_pending``
     - ``ring read of 00 returned 00000000, expected 00000002 under mask
       00000002``
