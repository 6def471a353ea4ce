Quilt-ZROP release 2.0
======================

Release 2.0 lowers the power of the ``zrop`` hard macro at the function,
ports, pins, outline, clocks, modes and limits of release 1.1. Each bank of
the tile cache now has a clock gate in front of its read clock and one in
front of its write clock, so that a bank is clocked only in a cycle in which
it is read or written. A quad reads only the banks in which it covers a
sample, with its fast-clear flag clear, and that no quad ahead of it on the
same row already holds. The release is built from commit 681ffab, and
its figures come from run release_2_0, which rebuilt that commit from a clean
checkout.

What changed
------------

* RTL: two clock gates in each bank wrapper, the read skip and the per-bank
  held bits in the hazard unit, the stages and the bank slices, and the write
  clock enable of each slice (Quilt-ZROP design plan, section Release 2.0).
  Release 1.1's discard, made there as an ECO, is now part of the RTL.
* Layout: the 16 gates stand beside the SRAM clock pins in place of the pin
  buffers of release 1.1. Outline, pins, pin order, floorplan, SRAM placement,
  power grid and tree structure are unchanged.
* Ports: nothing. Every LEF pin equals release 1.1's, shape by shape, and the
  timing models have the same pins.
* Scan: chains 0 to 5 have 762 flops, chain 6 has 758 and chain 7 has 254, and
  every chain returns the pattern as it was shifted in.
* Verification: the acceptance bench is the release 1.1 bench, unchanged.
  Four gating runs, a pulse count of each bank's clocks against the plan's
  rules, and the pipeline model with held bits and the skip are new
  (Quilt-ZROP bank clock gating tests, Quilt-ZROP model checking).

Before and after
----------------

Release 1.1 is its ECO layout (run release_1_1). The middle column is the
release 1.1 RTL built through the same flow as release 2.0 (run fold_1_1),
which gives the power by group of the same flow. Power, drop and SRAM timing
are estimates on the typical-only SRAM model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1 RTL, this flow
     - Release 2.0
   * - power at the workload run
     - 65.5 mW
     - 65.2 mW
     - 39.2 mW
   * - SRAM banks
     - 46.8 mW
     - 46.8 mW
     - 20.7 mW
   * - clock (tree, gates, register clock pins)
     - 4.6 mW
     - 4.4 mW
     - 4.5 mW
   * - sequential
     - 6.1 mW
     - 6.1 mW
     - 6.1 mW
   * - combinational
     - 7.9 mW
     - 7.9 mW
     - 7.9 mW
   * - leakage (in the groups above)
     - 1.1 mW
     - 1.1 mW
     - 1.1 mW
   * - clock pulses per bank at the workload (read, write)
     - 4,400 and 4,400
     - 4,400 and 4,400
     - 1,302 to 1,325 and 2,453 to 2,485
   * - placed cells, registers
     - 39,649, 5,552
     - 39,165, 5,552
     - 40,169, 5,584
   * - utilization
     - 55.72%
     - 55.38%
     - 56.18%
   * - setup slack SS, TT, FF
     - +24.2, +151.1, +210.4 ps
     - +31.5, +213.7, +252.3 ps
     - +30.0, +143.3, +203.4 ps
   * - hold slack FF, TT, SS
     - +10.6, n/r, +32.4 ps
     - +5.3, +12.1, +16.0 ps
     - +12.7, +20.4, +34.2 ps
   * - insertion, skew SS
     - 264.3, 66.9 ps
     - 275.7, 64.5 ps
     - 268.0, 71.8 ps
   * - insertion, skew TT
     - 203.6, 55.2 ps
     - 209.3, 49.4 ps
     - 203.4, 54.3 ps
   * - insertion, skew FF
     - 171.9, 50.6 ps
     - 173.6, 41.6 ps
     - 171.4, 47.7 ps
   * - static drop, worse rail
     - 0.86%
     - 0.91%
     - 0.90%

"n/r" marks a figure that run release_1_1 did not record. The groups are the
sign-off command's. ``make power-groups`` splits the same power by cell kind
from the power check's instance table: in release 2.0 the banks take
20.69 mW, the 16 bank clock gates 0.03 mW, the clock tree buffers 4.39 mW,
the registers 6.11 mW, the hold buffers 0.79 mW and the other logic 7.12 mW.
The pulse counts come from ``make pulse-count``, which counted 4,400 cycles
of the workload run. Without gating both pins of every bank pulse in each of
them.

How it is built
---------------

``make signoff THREADS=8`` in a clean checkout builds synthesis and every
layout stage to the GDS, runs the whole sign-off, the own checks, the
equivalence proof and the power by group. ``make handoff`` writes the views.
Releases 1.0 and 1.1 are built from their own commits (Quilt-ZROP design
plan, section Release 1.1).

Hand-off files
--------------

``make handoff`` writes them into ``build/handoff``, with the names of release
1.0 (Quilt-ZROP release 1.0, section Hand-off files), each read back as the
Quilt-ZROP integration notes describe. Every LEF pin is also compared with
release 1.1's pin blocks, kept in ``flow/zrop_release_1_1_pins.lef``.

What integration must know
--------------------------

Nothing changes at the pins or in the constraints. The chip balances its tree
to the insertion in the new timing models, the scan chains have the lengths
above, and an idle instance draws less than a busy one, because its banks are
no longer clocked. The Quilt-ZROP integration notes, section Release 2.0, give
the details.

Known limitations
-----------------

Every limitation of release 1.0 stays (Quilt-ZROP release 1.0, section Known
limitations): the typical-only SRAM model and its empty GDS cell, DRC on a
sample of windows, LVS by metal trace, no antenna figures in the LEF. The
power goal of 43.0 mW is judged on that SRAM model. The pulse-only and
equivalent mutant survivors are listed in the Quilt-ZROP bank clock gating
tests, section Mutants. The gating runs count in sign-off as an extra bench,
which the sign-off command's release run leaves out. The Murphi pipeline
model uses two banks and one tile, and runs flushes and discards apart
(Quilt-ZROP model checking).
