Run 08: VSS straps over the row ends at the SRAM faces
======================================================

Run seam_split missed the macro's 1% share of the static drop (1.06% on VSS)
at the row ends beside the west face of the SRAM pair. Its M5 pattern put a
VDD strap over those row ends and the nearest VSS strap 2.9 um from them. This
run (layout of commit a1fff03) adds one VSS strap over the row ends at each
face of the pair, 0.54 um from the VDD strap there::

   before: VSS 36.861  VDD 39.561  | SRAM pair 41.721 to 58.485 |  VDD 61.161  VSS 63.861
   after:  VSS 36.861  VSS 39.021  VDD 39.561  | SRAM pair |  VSS 60.645  VDD 61.161  VSS 63.861

The change is in the power grid, so the floorplan and every later stage were
run again, and placement moved.

Result
------

``make signoff THREADS=8`` with ``--record`` passed the whole sign-off run,
the seven own checks and the equivalence proof of the final routed netlist
(summary lines in ``runs/08_signoff_summary.txt``)::

   PASS  ir           2 of 2 items passed, 448 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: 7 passed, 0 failed
   EQUIVALENT

.. list-table::
   :header-rows: 1

   * - figure
     - run seam_split
     - run grid_row_ends
   * - static drop, worst rail
     - 1.06% (VSS)
     - 0.86% (VDD), VSS 0.80%
   * - setup slack at SS
     - +24.5 ps
     - +24.2 ps
   * - hold slack at FF
     - +10.2 ps
     - +10.6 ps
   * - insertion and skew at SS (own check)
     - 260.6 and 65.0 ps
     - 264.3 and 66.9 ps
   * - bcast north input to register, SS
     - 176.1 ps
     - 169.0 ps
   * - bcast register to south output, SS
     - 227.2 ps
     - 226.1 ps
   * - worst seam hold sum at FF
     - 114.7 ps
     - 116.8 ps
   * - placed cells
     - 39,628
     - 39,597
   * - utilization
     - 55.70%
     - 55.69%
   * - SLVT share
     - 5.6%
     - 4.9%
   * - power
     - 65.5 mW
     - 65.5 mW
   * - wire length
     - 317,841 um
     - 314,538 um

The seam legs moved by 7 ps and 1 ps although placement was redone from the
floorplan on, where the old split had moved the north leg by 51 ps between two
runs. The record of this run is in ``runs/signoff.csv``.

What was not checked
--------------------

As in every run, the sign-off command ran DRC on 36 of the die's 165 windows,
traced LVS by metal without device extraction, took the SRAM as a black box,
and estimated SRAM timing, power and drop from a typical-only model. 668 of
18,218 RTL compare points rest on 20,000 random cycles.
