Quilt-ZROP release 3.0
======================

Release 3.0 adds a 1.20 GHz speed grade to the ``zrop`` hard macro. One
layout, built to ``core_clk`` at 833 ps, is signed off at 943 ps for the
1.06 GHz part and at 833 ps for the 1.20 GHz part, so one GDS, LEF, netlist,
SPEF and set of timing models serves both and drops into the same columns.
Function, ports, pins, pin order, outline, floorplan, SRAMs, modes and every
limit of release 2.0 stay. The release is built from commit 2810331, and its
figures come from run release_3_0, which rebuilt that commit from a clean
checkout.

What changed
------------

* RTL: nothing. Synthesis and repair at 833 ps closed every class of paths
  that the release 2.0 layout missed at that period, so the RTL of release
  2.0 stands, with its bench, gating runs and pulse count.
* Constraints: the functional constraints take the period from
  ``CORE_PERIOD``. You get one functional SDC for each grade,
  ``zrop_func_1060.sdc`` (943 ps) and ``zrop_func_1200.sdc`` (833 ps), and the
  shared ``zrop_shift.sdc``.
* Sign-off: the configuration includes one file for each grade. The 1.20 GHz
  run is named ``zrop-1200`` and holds the period to at most 0.833 ns and the
  energy per cycle to at most 40.5 pJ. The 1.06 GHz run keeps the name
  ``zrop`` and the 43.0 mW power goal.
* Synthesis runs at high effort, which took 2% off the area at 833 ps.
* Layout: the clock tree stage delays every leaf whose port registers arrive
  more than 30 ps ahead of the mean clock arrival, the repairs keep 40 ps of
  setup slack in hand, and one VDD M5 strap stands over the row ends at the
  west core edge.
* Ports: nothing. Every LEF pin equals release 2.0's, and the timing models
  have the same pins.
* Scan: chains 0 to 5 have 762 flops, chain 6 has 758 and chain 7 has 254, and
  every chain returns the pattern as it was shifted in.

Before and after
----------------

Release 2.0 is its own layout (run release_2_0), signed off at 943 ps only.
Its figures at 833 ps are that layout timed at 833 ps without any repair (run
record Run 16), and its port register figures come from the sign-off's clocks
check on that layout, rebuilt byte for byte, in this release's work. Power, drop and every path that touches the SRAM are
estimates on the typical-only SRAM model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0 at 943 ps (``zrop``)
     - Release 3.0 at 833 ps (``zrop-1200``)
   * - setup slack SS / TT / FF
     - +30.0 / +143.3 / +203.4 ps at 943 ps; at 833 ps 1,542 endpoints
       fail at SS, worst -87.1 ps
     - +127.2 / +219.0 / +259.7 ps
     - +17.2 / +109.0 / +149.7 ps
   * - hold slack FF / TT / SS
     - +12.7 / +20.4 / +34.2 ps
     - +11.8 / +19.5 / +32.1 ps
     - +11.8 / +19.5 / +32.1 ps
   * - failing classes at 833 ps, SS
     - S3 loop (578, -87.1 ps), interpolator (608, -86.0 ps), ports (321,
       -70.7 ps), read-gate enables (7, -29.5 ps), SRAM setup (4, -30.5 ps),
       other (24, -39.1 ps)
     - none
     - none; the worst class is the ports (+17.2 ps), then the
       interpolator (+69.4 ps) and the S3 loop (+72.6 ps)
   * - read-gate enables, setup at SS
     - +83.4 ps
     - +206.5 ps
     - +96.5 ps
   * - SLVT share
     - 8.1%
     - 13.0%
     - 13.0%
   * - placed cells, cell area
     - 40,169, 5,485.6 um2
     - 39,304, 5,404.9 um2
     - same layout
   * - hold repair's cells, area
     - 4,568, 301.1 um2
     - 4,628, 298.4 um2
     - same layout
   * - utilization (56% +- 0.5)
     - 56.18%
     - 55.60%
     - same layout
   * - insertion / skew, SRAM pins counted, SS
     - 268.0 / 71.8 ps
     - 264.2 / 47.9 ps
     - same tree
   * - insertion / skew, TT and FF
     - 203.4 / 54.3, 171.4 / 47.7 ps
     - 198.8 / 35.9, 163.8 / 29.6 ps
     - same tree
   * - port registers from the mean, SS / TT / FF
     - 44.0 / 34.2 / 29.3 ps, limit 47.2 ps (41.6 ps at 833 ps)
     - 19.1 / 13.8 / 10.9 ps, limit 47.2 ps
     - 19.1 / 13.8 / 10.9 ps, limit 41.6 ps
   * - static drop VDD / VSS
     - 0.90% (VDD)
     - 0.77% / 0.57%
     - 0.85% / 0.63%
   * - power at the workload run
     - 39.2 mW
     - 39.08 mW
     - 43.21 mW
   * - energy per cycle
     - 36.96 pJ
     - 36.85 pJ
     - 35.99 pJ (goal 40.5 pJ)
   * - hit latency, throughput
     - 4 cycles, 1 quad per cycle
     - 4 cycles, 1 quad per cycle
     - 4 cycles, 1 quad per cycle

Hand-off files
--------------

``make handoff`` writes ``zrop.gds``, ``zrop.lef``, ``zrop.v``, ``zrop.spef``,
``zrop.pins``, ``zrop_ss.lib``, ``zrop_tt.lib`` and ``zrop_ff.lib``, which
serve both grades, and the constraints ``zrop_func_1060.sdc``,
``zrop_func_1200.sdc`` and ``zrop_shift.sdc``. Each is read back with another
tool, and every LEF pin is compared with release 2.0's, whose pin blocks are
kept in ``flow/zrop_release_2_0_pins.lef``. In run release_3_0 every read-back
passed but one: each functional SDC, read in OpenSTA at TT, gives a worst
setup slack 1.03 ps above its source, over the check's 1.0 ps. Its one
reference pin and the pin that OpenSTA picks for the source both stand at the
mean of the early and late arrivals, but their late arrivals, from which
OpenSTA counts an input delay, are 1.03 ps apart. Take the written file's
figures at TT as 1 ps optimistic on input paths. The Liberty models are written
from the layout's 833 ps constraints. The Quilt-ZROP integration notes say
how each file is built and checked.

Limitations
-----------

The limits of release 1.0 stay: DRC on a sample of windows, LVS by a trace of
the metal, a typical-only SRAM model for every SRAM figure, an empty SRAM
cell in the GDS and no antenna figures in the LEF. The port paths are now the
closest paths at 833 ps (+17.2 ps at SS). About half of the hold repair's
cells stand on scan shift paths between leaves of the clock tree, which an
order of each chain by arrival would remove. It was not needed for this
release.

Earlier releases
----------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Rebuild
   * - 1.0
     - 0ae5e49
     - ``make signoff THREADS=8``, then ``make handoff``
   * - 1.1
     - 0a49d4d
     - ``make signoff THREADS=8``, then ``make handoff``
   * - 2.0
     - 681ffab
     - ``make signoff THREADS=8``, then ``make handoff``

Each earlier commit rebuilds its own release. Its ``signoff lock`` now reads
LOCK FAIL, because the lock holds files that came later.
