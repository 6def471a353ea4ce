Run 02: final outline, two corners and the clock tree
=====================================================

These runs took the trial netlist of run 01 from the floorplan to a routed
layout on the final outline, with the slow (SS) and fast (FF) corners loaded
in every stage from placement on. They decided the structure of the clock
tree. Figures are from the flow's own timer, before sign-off, and the SRAM
figures rest on its typical-only model.

Outline and corners
-------------------

The layout of run 01 had a draft tree and route at the slow corner alone:
setup +3.0 ps and hold +10.9 ps after the tree, +13.8 ps and +10.4 ps after
routing, no router violation, and 66% utilization.

The die became 144.0 um high, six of the chip's 24 um M8 pitches, with SRAM
channels of 2.4 um (50 M4 tracks) so that the 141.6 um stack fits in 525 rows.
The first width, 102.168 um, was sized for 56% at 1.20 times the synthesized
area. Placement met setup at SS by +41.9 ps. The fast corner reads the SRAM's
typical view a second time under its own library name, because the timer
refuses a library name twice, and the fast RVT XOR and XNOR gates are barred,
because their fast view has a timing arc that the slow view lacks.

The draft tree fails at two corners
-----------------------------------

With the draft tree (two taps at mid-height, SRAMs hung on the parent of the
nearest leaf) the sinks of ``core_clk`` spread over 253 ps at SS::

   SS core_clk: 5313 sinks, min 155.7 max 338.3 mean 276.1 skew 182.6
     SRAM pins: 187 187 189 189 196 196 197 197 298 298 300 300 336 336 338 338
   [INFO RSZ-0032] Inserted 5091 hold buffers.

Two causes were read from the tree, not from its settings:

* The placer put the 41 clock gates next to the stall logic that drives their
  enables, in the north-east, up to 43 um from their registers and across the
  SRAM pair (bank 0's test gate at x 78 um, its 123 registers around x 35 um).
  Every gated clock then crossed the die below the tree. The gates are now
  moved to the middle of their registers right after global placement, and the
  enable paths are repaired with the rest.
* Each of the eight tap trees was balanced on its own, so the taps ended 90 ps
  apart (west tap 3 at 214 ps, west tap 1 at 303 ps).

The tree of the plan
--------------------

``flow/cts.tcl`` now builds the plan's tree: a root buffer at the
``core_clk`` pin, a trunk with double width and spacing to a spine driver on
each face of the SRAM pair, and four taps on each spine at the bank heights.
Every sink hangs on the nearest tap of its side. Each SRAM clock pin gets its
own LVT buffer beside it before the tree is built, so that the tree builder
balances the SRAMs with the registers instead of building them an early macro
tree. The ungated registers of each tap stand behind one buffer of their own,
because the tree builder put registers hanging directly on a tap about 40 ps
ahead of the gated ones. The trees are then built from the bottom up: gated
and grouped nets, tap nets, the two spines, and the root, each call balancing
against the trees below it, and all for skew alone (``-no_timing``), because
with timing the builder spent its 40 ps skew limit on purpose. The root call
put one buffer in front of the west spine, which is the padding that the plan
foresees.

.. list-table::
   :header-rows: 1

   * - Tree (SS, estimated wires)
     - Insertion
     - Skew
     - Hold cells
   * - draft: two taps, SRAMs on a leaf's parent
     - 338 ps
     - 183 ps
     - 5,091
   * - clock gates at their registers
     - 311 ps
     - 157 ps
     - 5,318
   * - taps balanced along the spines, SRAM buffers before the tree
     - 261 ps
     - 70 ps
     - 3,596
   * - routed, with extracted wires
     - 260 ps
     - 73 ps
     - 4,394

The routed run of the last row had setup +17.5 ps and hold +4.8 ps over both
corners, no overflow beyond the adjusted capacity (954 gcell edges over it, all
with free tracks) and no router violation. A further try with
``-max_skew 25`` raised the skew to 81 ps and was dropped.
