Run 16: release 2.0 at 833 ps, the baseline of the 1.20 GHz grade
=================================================================

Two layouts were timed at the 833 ps of the 1.20 GHz grade, both from the
release 2.0 RTL, which this run does not change.

First, the routed layout of release 2.0 (built again with ``CORE_PERIOD=943``,
which gave its final DEF ``e4ac3256...`` byte for byte) was timed at 833 ps
with its own parasitics, one corner (SS) in one session, and no repair
(``scripts/endpoint_slacks.tcl``, then ``scripts/endpoint_classes.py``).
This run counted 1,542 failing endpoints, worst -87.1 ps, TNS -42.4 ns. The
plan quotes 1,339, -80.0 ps and -34.5 ns for the same layout, measured in
another session. The classes that failed:

.. list-table:: Release 2.0 layout at 833 ps, SS, no repair
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing
     - TNS (ns)
   * - S3 loop (``test_take_write`` to ``write_row`` of bank 6)
     - -87.1
     - 578
     - -14.08
   * - interpolator (render state to the terms)
     - -86.0
     - 608
     - -22.30
   * - ports (``l2_wdata_ready`` to the write queue's gate)
     - -70.7
     - 321
     - -5.18
   * - other (head to the lookup's rank)
     - -39.1
     - 24
     - -0.64
   * - S1 address and SRAM setup
     - -30.5
     - 4
     - -0.07
   * - read-gate enables
     - -29.5
     - 7
     - -0.10
   * - write-gate, stall and clock-gate enables, SRAM data into S2, evict
       capture
     - none failing
     - 0
     - 0

Second, run baseline_1200 took the same RTL through synthesis and every layout
stage with the constraints at 833 ps (commit 5156a41, medium synthesis
effort). Synthesis gave 32,676 cells and 6,659.9 um2 with the SRAMs, against
32,080 and 6,603.0 um2 at 943 ps. Placement repair left +28.7 ps and the clock
tree stage +17.6 ps of setup slack at SS in the layout tool, with no failing
endpoint in any class. The nearest classes after the clock tree were the S3
loop (+17.6 ps, 12 endpoints under 30 ps), the interpolator (+18.9 ps, 65), the
read-gate enables (+29.6 ps) and the SRAM setup (+29.8 ps).

The routed layout was then signed off as ``zrop-1200`` with
``--only timing,power,ir,goals``. Every timing check passed::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   port_skew/func/SS/core_clk  0.040869 ns (at most 0.04165), u_core.u_cache_ctrl.bcast_seen_op[1]$_DFF_P_/CLK at 0.1798, mean 0.2207
   port_skew/func/TT/core_clk  0.031181 ns (at most 0.04165)
   port_skew/func/FF/core_clk  0.026191 ns (at most 0.04165)
   PASS  ir           2 of 2 items passed
   FAIL  goals        2 of 6 items passed
         fail power_mw: 43.25 (at most 43)

.. list-table:: Sign-off classes at SS, 833 ps, run baseline_1200
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Under 50 ps
   * - ports (``l2_wdata_ready`` into the write queue)
     - +14.0
     - 60
   * - interpolator
     - +20.0
     - 253
   * - S3 loop
     - +30.2
     - 69
   * - read-gate enables
     - +54.4
     - 0
   * - S1 address and SRAM setup
     - +55.1
     - 0
   * - write-gate enables
     - +91.3
     - 0
   * - stall and clock-gate enables
     - +95.5
     - 0
   * - SRAM data into S2
     - +113.6
     - 0
   * - evict capture
     - +114.4
     - 0

Hold was +12.8 ps at FF. Re-synthesis and the flow's repair at 833 ps closed
every class that the release 2.0 layout missed, with no RTL change and 7.8%
SLVT, so the RTL of release 2.0 stands for release 3.0. The read-gate enables,
whose budget is 432 ps at 833 ps, had +54.4 ps, so the match on the quad
position was not built.

What this run left for the grade:

* Port registers: 40.9 ps from the mean at SS against 41.65 ps. One small leaf
  behind tap west 3 (the broadcast, commit request and quad-valid flops, ten
  in all) arrived 40.9 ps ahead of the mean, 20 ps ahead of any other leaf.
* Drop: 0.95% on VDD (6.67 mV) and 0.63% on VSS. The plan's estimate was
  about 1.02%. The worst point was not over the SRAM pair but at the west core
  edge (x 1.1 to 2.2 um, y 94.2 um), next to the clock root, on the M1 and M2
  rails west of the first VDD strap, which stands 6 um in from that edge. The
  drop along y 94.2 um fell from 6.7 mV at the edge to 3.2 mV at that strap.
* Power: 43.25 mW at 833 ps, 36.0 pJ per cycle. The 43.0 mW goal of the
  1.06 GHz grade was still read by both grades, so it moved into the 1.06 GHz
  file, and the 1.20 GHz grade holds the energy per cycle instead.
* Area: 56.46% utilization, 7,848.8 um2 used, 5.1 um2 below 56.5%. The hold
  repair's cells were 4,558 (298.3 um2), against 4,568 (301.1 um2) in release
  2.0. SLVT was 7.8% of 40,425 cells.

The goals ``bench_hit_*`` and ``die_area_um2`` were not measured, because the
run left the bench and placement checks out. The other sign-off checks were
not run on this layout.
