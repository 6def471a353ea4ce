Run 01: trial netlist through placement
=======================================

This run took the full-size RTL through synthesis, floorplan, power grid, scan
swap and placement at the slow corner (SS, 0.63 V, 100 C) with the real clock
of 943 ps, 28 ps of setup uncertainty, 5% derates on cells and nets and 10% on
the typical-only register file. Clocks were ideal, because no tree is built
before placement. The run is the CI flow (``make place``) at commit 19b864d,
repeated in a clean checkout.

Cell count and the number of lanes
----------------------------------

Synthesis with every register kept gave 31,856 cells (5,551 flip-flops, 41
clock gates) and 6,559 um2 of cell area, of which 2,247 um2 are the eight
SRAMs. Placement with scan flops, taps and timing repair gave 37,524 instances,
or 34,751 cells without taps. The plan's estimate was 5,000 flip-flops and
22,000 logic cells. The logic came out about a quarter larger, mostly in the
interpolators.

``LANES`` sets the size between 8 and 16. Sixteen lanes give the largest
design, and the placed count stays below the stated 50,000, so 16 is the value
that comes nearest to it. Eight lanes would move the count further away and
halve the throughput on tile hits, so they were not built.

Timing after placement
----------------------

.. code-block:: text

   worst slack max 43.56
   tns max 0.00
   Design area 7330 um^2 62% utilization.

The ten worst paths all start at the registered y terms of the interpolator
and end at the rounded sample depth of a bank slice (S2). The worst, from
``u_interp.y_term_held[183]`` to ``gen_bank[4].u_slice.test_src_depth[23]``,
has 22 cells, most of them full adders of the three-input sum, and arrives at
843 ps against 887 ps required. The S3 loop through the test lanes
(``write_row`` of banks 4 to 6) follows at +47 to +51 ps, and the eviction
capture (``push_row``) at +51 ps. The target of this stage was a worst slack no
worse than -47 ps, so no RTL change was needed.

Congestion over the SRAM pair
-----------------------------

A global route of the placed design counted 1,138 nets crossing the SRAM pair
on M6 against 2,217 M6 tracks over it, 70 on M2 and 51 on M4. Fifteen gcell
edges, all over the pair (13 on M6, 2 on M4), were one track over the derated
capacity, the worst at 101%. No area of the die was above 100%. The plan's
count of about 850 crossing signals was low. The real figure still leaves half
of the M6 tracks free.

Utilization
-----------

The die of this run (80.784 x 152.280 um) was sized for 56% of the synthesized
area. Placement added scan, taps and repair buffers and ended at 62.4%, and a
draft route at 66%. The next floorplan is sized so that the routed design
reads 56%.

.. image:: 01_place.png
   :width: 300
