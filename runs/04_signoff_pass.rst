Run 04: delay cells, width and the M5 straps at the SRAM faces
===============================================================

This run is the layout that passes the whole sign-off run
(``runs/04_signoff_summary.txt``). It came from three changes after run 03.

Delay cells for hold
--------------------

Most of the 4,600 to 5,700 hold cells of each run went to the SRAM inputs,
which need 55 ps of hold at every corner (50 ps in the typical view, with the
10% derate). The rule that bars sub-1x cells also barred the kit's delay cells
(HB1xp67 to HB4xp67). The layout now frees them for repair. The count of hold
cells stayed about the same, now mostly HB1xp67, but on the same placement
the routed area fell by 180 um2 (1.3 points of utilization).

Width
-----

The routed area moves by up to 100 um2 between runs with the hold cells, so
the width was set from the mean of five routed runs. ``route_growth`` is the
routed area over the synthesized area (6,613 um2).

.. list-table::
   :header-rows: 1

   * - route_growth
     - Die width
     - Routed area
     - Utilization
   * - 1.19 (buffers for hold)
     - 101.304 um
     - 7,933 um2
     - 56.45%
   * - 1.18
     - 100.548 um
     - 7,761 um2
     - 55.65%
   * - 1.175
     - 100.116 um
     - 7,733 um2
     - 55.69%
   * - 1.165
     - 99.252 um
     - 7,766 um2
     - 56.43%
   * - 1.17, chosen
     - 99.684 um
     - 7,729 um2
     - 55.94%

Static drop at the SRAM faces
-----------------------------

The 1.17 layout failed only the goal on the static drop::

   FAIL  goals        2 of 3 items passed
           fail ir_drop_pct: 1.1316 (at most 1)

The worst point was a VSS pin at x 38.9 um, 2.6 um west of the SRAM pair, at
7.9 mV. The M5 pattern counted from the core's edge had put that side's VSS
strap inside the 2 um halo, where no row ends under it, so the row ends there
were fed along 4.6 um of the 18 nm M2 rails. The M5 pattern is now counted from
the west face of the SRAM pair, so that a VDD and a VSS strap stand over the
last 2.7 um of rows on that side, and the east side falls 2.7 um from its
face. The drop fell to 0.90% (6.3 mV), against the macro's 1% share. The
plan's estimate was 0.67%.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, functional mode
     - +24.3 ps
     - +204.4 ps
     - +249.0 ps
   * - Hold slack, functional and shift modes
     - +27.4 ps
     - +17.7 ps
     - +6.9 ps
   * - core_clk insertion, own check
     - 270.3 ps
     - 206.9 ps
     - 174.1 ps
   * - core_clk skew, SRAM clock pins included
     - 62.5 ps
     - 48.0 ps
     - 44.0 ps

TNS is 0 at every corner. The die is 99.684 x 144.0 um with 55.94%
utilization, 39,647 standard cells and 8 SRAMs, 4.5% of the cells SLVT. The
router and the DRC deck found no violation (the deck ran on 36 of 150
windows), and power on the ``workload`` run was 65.1 mW, 46.8 mW of it in the
SRAMs. The SRAM figures, the drop and the power rest on a typical-only SRAM
model and are estimates. The clock figures are from the project's clock check
with derates off. The project's own checks all passed on this layout.

Not checked by this run: DRC outside the 36 windows that the deck drew, LVS
below the cells' pins (the kit has no LVS deck and no device was extracted),
the inside of the register file, which stays a black box, and 684 of the
18,218 compare points of the RTL check, which rest on random cycles.

.. image:: zrop_route.png
   :width: 400

The picture is written by ``make route-image`` from the final DEF.
