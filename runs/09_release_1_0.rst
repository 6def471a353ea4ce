Run 09: release 1.0 from a clean checkout
=========================================

This run is release 1.0. A fresh clone of commit 0ae5e49, with an empty
``build/`` and the locked limits that include the outline goal, ran three
commands one after another on this machine:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8``
     - 524 s
     - SIGNOFF PASS, own checks 7 of 7, equivalence proved
   * - ``signoff run signoff/zrop.toml -j 8 --release --out build/signoff-release``
     - 420 s
     - SIGNOFF PASS
   * - ``make handoff``
     - 252 s
     - every view written and read back

``make signoff`` rebuilt synthesis and every layout stage to the GDS, then ran
the whole sign-off run, the own checks and the equivalence proof of the final
routed netlist::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   equivalence-final: EQUIVALENT

The release run gave the same verdict, with the record check passing against
``runs/signoff.csv`` of run grid_row_ends::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt final DEF is the one of run grid_row_ends, byte for byte
(``f392920acff7888d84ccc469c29dc8ce``), so every figure of that run holds for
this one. The summary lines are in ``runs/09_signoff_summary.txt``,
``runs/09_release_summary.txt`` and ``runs/09_handoff.txt``.

Hand-off read-back
------------------

``make handoff`` wrote the ten hand-off files and read each back with a tool
other than the one that wrote it::

   check_handoff_sdc: ss worst setup slack 16.598 ps read back, 16.598 ps with the source constraints (+0.000, within 1.0: ok)
   check_handoff_sdc: ff worst hold slack 10.248 ps read back, 10.995 ps with the source constraints (-0.747, within 1.0: ok)
   check_handoff_sdc: func PASS
   check_handoff_sdc: shift PASS
   check_handoff_lef: 875 of 875 signal pins of the layout, 0 differing in shape, layer or direction
   check_handoff_gds: top cell zrop, bounding box 0.000 0.000 100.224 144.000 um, LEF SIZE 100.224 BY 144.000
   check_handoff_gds: 877 of 877 LEF pins labelled on their pin shapes
   check_abutment: 48 pairs, PASS

OpenSTA times the standalone constraints within 0.75 ps of the source
constraints. The written constraints name one reference pin for all three
corners, where the source picks the pin nearest the mean at each corner
alone. The layout tool reads 4.1 ps less setup slack than OpenSTA at SS on the
worst path, and up to 34 ps less on paths to the output ports, so the two
timers are compared without a bound.

A second fresh clone of the same commit then ran ``make handoff`` alone
(337 s), which built synthesis and every layout stage itself, and then
``make handoff-faults check-faults`` (48 s)::

   handoff-faults: model_lost_pin failed as expected
   check-faults: 12 passed, 0 failed

Its final DEF and nine of its ten hand-off files equal those of the first
clone byte for byte. The GDS differs only in the dates of its library and
structure records: a comparison of every other record of both files found
them equal.

What was not checked
--------------------

The sign-off command ran DRC on 36 of the die's 165 windows, traced LVS by
metal and vias without device extraction, took the SRAM as a black box, and
estimated SRAM timing, power and drop from a typical-only model. 668 of
18,218 RTL compare points rest on 20,000 random cycles. The GDS holds the
SRAM as an empty cell.
