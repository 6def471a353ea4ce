Run 15: release 2.0 from a clean checkout
=========================================

This run is release 2.0. A fresh clone of commit 681ffab, with an empty
``build/``, ran these commands one after another on this machine:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8``
     - 724 s
     - SIGNOFF PASS (29 passed, the record compared with ``runs/signoff.csv``
       of run bank_gating), own checks 7 of 7, final netlist equivalent to
       the RTL, power by group written
   * - ``signoff run signoff/zrop.toml -j 8 --release``
     - 553 s
     - SIGNOFF PASS
   * - ``make handoff``
     - 370 s
     - every release 2.0 view written and read back, all 877 LEF pins equal
       to release 1.1's
   * - ``make handoff-faults``, ``make check-faults``
     - 30 s, 29 s
     - every read-back and own check fails on its bad input (6 and 13 cases)
   * - ``make pulse-count``
     - 20 s
     - every bank of all 16 runs pulses as the plan's rules give

The final DEF is ``e4ac32564b9de739a01012271b31d88a``, that of run
bank_gating byte for byte, so the figures of run record Run 14 hold for this
run, and the layout picture ``runs/zrop_gating.png`` is this layout. The
main figures::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power_mw=39.195 (goal 43.0), macro 20.69, clock 4.49, sequential 6.11, combinational 7.90
   setup SS +30.0 ps, TT +143.3, FF +203.4; hold FF +12.7 ps, TT +20.4, SS +34.2
   insertion / skew, SRAM pins counted: SS 268.0 / 71.8 ps, TT 203.4 / 54.3, FF 171.4 / 47.7
   utilization 56.18%, 40,169 placed cells, static drop 0.90% (estimates where the SRAM counts)

In the workload run each bank's read clock pulsed 1,302 to 1,325 times and its
write clock 2,453 to 2,485 times in 4,400 counted cycles, each equal to the
count that the rules give; forwarding supplied 9,222 covered bank reads. The
mutants of the sign-off run (acceptance bench and the four gating runs) were
28 of 30 and 19 of 20, with the survivors of run record Run 14, listed in
the Quilt-ZROP bank clock gating tests. Coverage was 99.7% of lines and
99.5% of branches.

Before this run, a clean clone of commit 681ffab passed ``.ci/run`` as CI
runs it, 10 of 10 steps in 370 s, and ``make model`` on the same sources
passed all 26 model runs in 4 min 40 s. A first release run on commit
dc381cb, before the fourth gating run and the model's changes, gave the same
final DEF and the same verdicts.

Not run: the chip-level checks that the integration notes leave to the chip,
and any silicon measurement. The SRAM is a black box in DRC and LVS, and its
power and timing come from its typical view.
