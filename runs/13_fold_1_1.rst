Run 13: release 1.1 built from its RTL
======================================

Release 1.1 was made as a functional ECO on the routed release 1.0 database.
Its RTL, bench, vectors, models and design file are now the sources
themselves, and this run (``fold_1_1``, commit 395ab77) built that RTL through
every stage of the flow for the first time and signed it off. It is the
"before" column of release 2.0.

``make signoff THREADS=8`` took 706 s with the record of the sign-off figures
written to ``runs/signoff.csv``, and ``make equivalence-final`` ran after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off, ``signoff/zrop.toml``
     - SIGNOFF PASS, 28 passed (record written, not compared)
   * - own checks
     - 6 of 7 pass; utilization 55.4% fails the 56% target within 0.5 points
   * - equivalence of the final netlist with the RTL
     - EQUIVALENT

.. list-table:: Figures against release 1.1 (run release_1_1, the ECO layout)
   :header-rows: 1

   * - Figure
     - release 1.1 (ECO)
     - release 1.1 from RTL
   * - setup slack SS / TT / FF
     - +24.2 / +151.1 / +210.4 ps
     - +31.5 / +213.7 / +252.3 ps
   * - hold slack FF / SS
     - +10.6 / +32.4 ps
     - +5.3 / +16.0 ps
   * - placed cells
     - 39,649
     - 39,165
   * - utilization
     - 55.72%
     - 55.38%
   * - power at the workload (estimate)
     - 65.5 mW, banks 46.8
     - 65.2 mW, banks 46.8
   * - insertion / skew at SS
     - 264.3 / 66.9 ps
     - 275.7 / 64.5 ps
   * - static drop (estimate)
     - 0.86%
     - 0.91%

Synthesis gave 291 fewer cells than the synthesis of release 1.0, and the
layout 484 fewer placed cells than the ECO layout, so the cell area fell by
43 um2 and utilization by 0.34 points to 55.38%, below the
project's own band of 55.5% to 56.5%. The outline is fixed by the
specification, so nothing was changed for it: release 2.0 adds its gates and
held bits to this RTL and brings the utilization back into the band. The
final DEF of this run is ``83d61de320f573ff39563fcf87d221b2``. The summary
lines are in ``runs/13_signoff_summary.txt``.

Not run here: the sign-off command's release run and ``make handoff`` of this
layout, because it is not a release. Releases 1.0 and 1.1 stay those of their
own commits.
