Quilt-ZROP release 3.1
======================

Release 3.1 places spare cells for metal-only changes in the ``zrop`` hard
macro, pays for their area with the hold cells that the scan chain order of
release 3.0 cost, and hands off constraints for each corner. Function, RTL,
ports, pins, outline, floorplan, SRAMs, modes, both speed grades and every
limit of release 3.0 stay, and both grades are signed off again on the new
layout. The release is built from commit 47fd762, and its figures come from
run release_3_1, which rebuilt that commit from a clean checkout.

What changed
------------

* RTL and ports: nothing. Every LEF pin equals release 3.0's, shape by shape,
  and the timing models have the same pins.
* Spare cells: 84 groups of 18 LVT cells on a grid of 12.87 x 10.12 um over
  the standard-cell area on both sides of the SRAM column, placed and fixed
  before global placement and kept out of every repair (1,512 cells,
  154.3 um2). Each group holds two INVx1, two BUFx2, two NAND2x1, two
  NOR2x1, two AND2x2, two OR2x2, an AO22x1, an AOI22x1, an XOR2x1, a spare
  scan flop and a TIELO and TIEHI. The count and pitch come from the release
  1.1 change mapped onto these cells (Quilt-ZROP design plan, section Release
  3.1). The integration notes say how a metal-only change uses them.
* Scan chains: stitched again after the clock tree is built, whole leaves a
  chain, each leaf in one short loop, stepping from later to earlier leaves,
  with both ends of every chain within the port register spread. The spare
  flops are ordinary members of their leaves' loops.
* Port timing in the layout: the stages read the port paths as sign-off does,
  with parasitics loaded before the constraints, the routed SPEF extracted as
  sign-off extracts it, and each input referenced to the register that a
  slow-corner session picks on setup and a fast-corner session on hold.
* Constraints: one file for each grade, mode and corner, with every port delay
  a number from the clock edge. Read back at SS, TT and FF on setup and hold
  and through every port within 1.0 ps.

Before and after
----------------

Release 3.0 is run release_3_0 (commit 2810331). Power, drop and every path
that touches the SRAM are estimates on the typical-only SRAM model. Insertion,
skew and hold cells come from the project's own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - setup slack SS / TT / FF at 943 ps (``zrop``)
     - +127.2 / +219.0 / +259.7 ps
     - +143.8 / +223.0 / +261.2 ps
   * - setup slack SS / TT / FF at 833 ps (``zrop-1200``)
     - +17.2 / +109.0 / +149.7 ps
     - +33.8 / +113.0 / +151.2 ps
   * - hold slack FF / TT / SS, both grades
     - +11.8 / +19.5 / +32.1 ps
     - +12.8 / +19.9 / +36.7 ps
   * - shift mode setup at SS, hold at FF
     - +631.6 ps, +11.8 ps
     - +657.1 ps, +12.8 ps
   * - closest port endpoint at 833 ps, SS, sign-off and layout tool
     - +17.2 ps, +34.1 ps (``l2_rdata[152]``)
     - +33.8 ps (``l2_rdata[241]``); the 100 closest within -3.2 to +0.6 ps of sign-off
   * - hold cells on scan shift hops
     - 2,260, 135.8 um2
     - 212, 12.5 um2
   * - hold cells on SRAM inputs
     - 847, 59.6 um2
     - 1,072, 73.3 um2
   * - hold cells on register data pins
     - 1,258, 85.0 um2
     - 1,424, 94.5 um2
   * - hold cells on other pins
     - 263, 18.0 um2
     - 333, 22.2 um2
   * - all hold cells
     - 4,628, 298.4 um2
     - 3,041, 202.5 um2
   * - spare cells
     - none
     - 84 groups, 1,512 cells, 154.3 um2
   * - utilization (56% +- 0.5)
     - 55.60%
     - 55.95%
   * - placed standard cells
     - 39,304
     - 39,249
   * - SLVT share
     - 13.0%
     - 15.4%
   * - insertion / skew, SRAM pins counted, SS
     - 264.2 / 47.9 ps
     - 250.0 / 45.9 ps
   * - insertion / skew, TT and FF
     - 198.8 / 35.9, 163.8 / 29.6 ps
     - 193.3 / 39.4, 163.7 / 36.9 ps
   * - port registers from the mean, SS / TT / FF
     - 19.1 / 13.8 / 10.9 ps
     - 25.4 / 19.9 / 17.5 ps (limit 41.6 ps at 833 ps)
   * - static drop VDD / VSS at 943 ps
     - 0.77% / 0.57%
     - 0.75% / 0.71%
   * - static drop VDD / VSS at 833 ps
     - 0.85% / 0.63%
     - 0.83% / 0.80%
   * - power at 943 ps, energy per cycle
     - 39.08 mW, 36.85 pJ
     - 38.99 mW, 36.77 pJ
   * - power at 833 ps, energy per cycle
     - 43.21 mW, 35.99 pJ
     - 43.12 mW, 35.92 pJ (goal 40.5 pJ)
   * - spare flops' power at 943 / 833 ps, spare gates' leakage at TT
     - none
     - 0.11 / 0.13 mW, 0.001 mW
   * - scan chains 0 to 6, chain 7
     - 762 x 6 and 758, 254
     - 772, 778, 770, 769, 776, 774, 775, 254
   * - hit latency, throughput
     - 4 cycles, 1 quad per cycle
     - 4 cycles, 1 quad per cycle

Hand-off files
--------------

``make handoff`` writes ``zrop.gds``, ``zrop.lef``, ``zrop.v``, ``zrop.spef``,
``zrop.pins``, ``zrop_ss.lib``, ``zrop_tt.lib`` and ``zrop_ff.lib``, which
serve both grades, and nine constraint files: ``zrop_func_1060_<corner>.sdc``
(943 ps), ``zrop_func_1200_<corner>.sdc`` (833 ps) and
``zrop_shift_<corner>.sdc`` for the corners ``ss``, ``tt`` and ``ff``. Read
each corner's file in a session of that corner. Every view is read back with
another tool, the constraints in OpenSTA at their own corner, and every LEF pin
is compared with release 3.0's, kept in ``flow/zrop_release_3_0_pins.lef``.
In run release_3_1 every read-back passed. Each constraint file
matched its source at its own corner within 0.001 ps, on the worst setup and
hold slack and through each of the 873 ports, where 1.0 ps is allowed, and
all 877 LEF pins equal release 3.0's. The Liberty models are written from the
layout's 833 ps constraints and serve both grades. The Quilt-ZROP integration
notes say how each file is built and checked.

Limitations
-----------

The limits of release 1.0 stay: DRC on a sample of windows, LVS by a trace of
the metal, a typical-only SRAM model for every SRAM figure, an empty SRAM
cell in the GDS and no antenna figures in the LEF. The sign-off structure
check reports no constant output among the spares, so they stand in no allow
entry of the sign-off configuration, and the reason is a comment there. The
layout tool reads the outputs a few ps harsher than sign-off on setup, since
they keep one reference register in the layout stages. The spare pitch rests
on the slack of the release 1.1 patch points in release 3.0 at 833 ps.

Earlier releases
----------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Rebuild
   * - 1.0
     - 0ae5e49
     - ``make signoff THREADS=8`` and ``make handoff`` in a clean checkout
   * - 1.1
     - 0a49d4d
     - the same
   * - 2.0
     - 681ffab
     - the same
   * - 3.0
     - 2810331
     - the same
