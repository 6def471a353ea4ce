Run 18: release 3.0 from a clean checkout
=========================================

This run is release 3.0. A fresh clone of commit 2810331, with an empty
``build/``, ran these commands one after another on this machine. A clean
clone of the same commit passed ``.ci/run`` as CI runs it, 10 of 10 steps in
1,020 s, at the same time as the first command, which also shared the machine
with a sign-off clocks run of the release 2.0 layout (its figures are at the
end of this record) and so took longer than run grade_margin.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8``
     - 2,647 s
     - SIGNOFF PASS for ``zrop`` (943 ps) and ``zrop-1200`` (833 ps), 29
       passed each, the record compared with ``runs/signoff.csv`` of run
       grade_margin (18 and 19 items); own checks 7 of 7; final netlist
       equivalent to the RTL; power by group written for both grades
   * - ``signoff run signoff/zrop.toml -j 8 --release``
     - 1,077 s
     - SIGNOFF PASS
   * - ``signoff run signoff/zrop.toml -j 8 -D grade=1200 --release``
     - 1,086 s
     - SIGNOFF PASS
   * - ``make handoff THREADS=8``
     - 344 s, then 671 s with ``-k``
     - every view written; the LEF, GDS, the three models, the abutment pairs,
       the shift constraints and all 877 LEF pins (equal to release 2.0's) read
       back; each grade's functional constraints failed the read-back at TT by
       0.03 ps over its 1 ps (below), so the command ended with an error. A second
       run with ``make -k`` finished every other read-back
   * - ``make handoff-faults``, ``make check-faults``
     - 53 s, 58 s
     - every read-back and own check fails on its bad input (7 and 13 cases);
       ``handoff-faults`` ran with ``-o handoff``, since its prerequisite had
       ended in the error above
   * - ``make pulse-count``
     - 35 s
     - every bank of all 16 runs pulses as the plan's rules give

The final DEF is ``26375e440dbf999f57ce08962829d49c``, that of run
grade_margin byte for byte, so the figures of run record Run 17 hold for this
run, and the layout picture ``runs/zrop_1200.png`` is this layout. The main
figures::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zrop-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   943 ps: setup SS +127.2 ps, TT +219.0, FF +259.7; power 39.08 mW, 36.85 pJ per cycle; drop 0.77%
   833 ps: setup SS +17.2 ps, TT +109.0, FF +149.7; power 43.21 mW, 35.99 pJ per cycle; drop 0.85%
   hold FF +11.8 ps, TT +19.5, SS +32.1 (both grades)
   port registers from the mean: 19.1 ps SS, 13.8 TT, 10.9 FF (limits 47.2 and 41.6 ps)
   insertion / skew, SRAM pins counted: SS 264.2 / 47.9 ps, TT 198.8 / 35.9, FF 163.8 / 29.6
   utilization 55.60%, 39,304 placed cells, SLVT 13.0%, 4,628 hold cells (298.4 um2)

The hand-off's read-back of the functional constraints is the one miss of
this run. In OpenSTA at TT each grade's written file gives a worst setup slack
1.03 ps above the source constraints, against the read-back's 1.0 ps::

   check_handoff_sdc: tt worst setup slack 218.060 ps read back, 217.029 ps with the source constraints (+1.031, within 1.0: FAIL)
   check_handoff_sdc: tt worst setup slack 108.060 ps read back, 107.029 ps with the source constraints (+1.031, within 1.0: FAIL)

The worst path at TT starts at an input port, whose delay counts from a
reference pin. The written file names one pin for every corner,
``u_core.gen_bank[4].u_slice.write_row[3]``, which the layout tool chose
0.05 ps from the TT mean; the source, read in OpenSTA at TT alone, picks
``u_core.gen_bank[6].u_slice.test_src_depth[45]``. Both pins sit within
0.02 ps of OpenSTA's mean of the early and late arrivals (181.33 ps), but
OpenSTA times the input delay from the pin's late arrival, 195.08 ps for the
first and 196.12 ps for the second, and the difference is the 1.03 ps. Release
1.0 read 0.75 ps at most on its layout. Every other corner, the shift mode and
the layout tool's own comparison (within 0.1 ps) passed. The item stands in
``tb/pending`` and in the README's open items.

Commit 2810331 carries, besides the route growth setting, the first version of
the release documents, which named an earlier commit. The documents and run
records after it name 2810331.

The release 2.0 layout, rebuilt byte for byte with ``CORE_PERIOD=943``, was
also run through the sign-off's clocks check: its port registers stood 44.0,
34.2 and 29.3 ps from the mean at SS, TT and FF, and its skew at the
registers was 67.9 ps at SS. That layout fails the 41.6 ps of the 1.20 GHz
grade at SS.

After the records were written, a clean clone of commit 1c31a1c (the
records and the open list on top of 2810331) passed ``.ci/run`` 10 of 10 in
854 s.

Not run: the chip-level checks that the integration notes leave to the chip,
``make model`` (the RTL did not change), and any silicon measurement. The
SRAM is a black box in DRC and LVS, and its power and timing come from its
typical view.
