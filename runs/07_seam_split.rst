Run 07: seam hold on the south leg, sign-off extraction in the flow
===================================================================

This run (commit b445d16) is the first layout after two changes. The seam
hold margin moved from the north inputs to the south outputs, and the flow's
own extraction, which the ECO now reads, was made the same as sign-off's.

Seam paths
----------

In run write_dirty the broadcast north input to register path took 328.1 ps of
its 330 ps at SS. It was 277.4 ps in run 04, although the RTL change between
the two did not touch the broadcast. The path read at SS on the write_dirty
layout shows why::

   330.9 ^ bcast_in_valid (in)
   404.5 ^ input2671/Y (HB1xp67_ASAP7_75t_R)      73.6 ps
   541.7 ^ hold6283/Y (HB3xp67_ASAP7_75t_R)      133.7 ps
   591.0 ^ _60655_/Y (AND2x2_ASAP7_75t_R)         49.2 ps

Hold repair against the -40 ps minimum input delay had turned the port
buffer into a delay cell and added a second one, 207 ps of delay cells at SS.
How many it adds depends on the clock offset of the pass-through flop from the
mean arrival, which the placer decides, so the figure moved from run to run.
The flop sat 25 um below the north pins, and the south leg had over 130 ps of
setup room.

The constraints now give the north inputs a minimum input delay of 0 ps and
the south outputs a minimum output delay of -40 ps. The Quilt-ZROP design
plan, section Timing budget, shows that this pair holds every seam with the
40 ps neighbour difference and 8 ps to spare. The same path now reads::

   590.0 ^ bcast_in_valid (in)
   629.0 ^ input2671/Y (BUFx2_ASAP7_75t_R)        39.0 ps
   670.7 ^ _60655_/Y (AND2x2_ASAP7_75t_R)         38.4 ps

The south leg took one delay cell (67 ps at SS) to meet the -40 ps at FF. Both
legs now keep over 100 ps of their budget, so placing the pass-through flops
by script was not needed. From ``make check-abutment-budget``:

.. list-table::
   :header-rows: 1

   * - seam figure
     - run write_dirty
     - run seam_split
   * - bcast north input to register, SS
     - 328.1 ps
     - 176.1 ps
   * - bcast register to south output, SS
     - 191.9 ps
     - 227.2 ps
   * - ring north input to register, SS (4 ns budget)
     - not kept
     - 848.4 ps
   * - ring register to south output, SS (4 ns budget)
     - not kept
     - 295.1 ps
   * - worst seam hold sum at FF (must exceed 48 ps)
     - 156.6 ps
     - 114.7 ps

ECO inputs
----------

The ECO used to read the last sign-off run's parasitics from
``build/signoff-full`` when their net names matched the layout, and extracted
its own otherwise. The final layout could then depend on what the build
folder held. Sign-off extracts with the platform's rules and gives each cut
layer the platform's resistance (17.2 ohm for V1 to V3, 11.8 for V4 and V5,
8.2 for V6 and V7), which the flow's extraction left at zero. The route, ECO
and final stages now extract in the same way, and the ECO reads the route
stage's SPEF alone. The allowance for a timer message that only sign-off's
SPEF raised was dropped.

A second clone of the same commit, with an empty ``build/``, ran
``make gds LAYOUT_THREADS=8`` and gave the same final DEF::

   7de005f3b5a880cf448b8e9842676ba6  /var/cache/zrop-clean/flow/final.def
   7de005f3b5a880cf448b8e9842676ba6  /var/cache/zrop-build/flow/final.def

Sign-off
--------

``make signoff`` on this layout passed every check but one goal::

   FAIL  goals        4 of 5 items passed, 0 s
           fail ir_drop_pct: 1.0633 (at most 1)

The worst drop was on VSS at the west face of the SRAM pair (x 37.8 to
40 um, y 35 to 70 um). The M5 pattern is counted from that face so that a VDD
strap stands over the row ends, which puts the nearest VSS strap 2.9 um from
the ends of the 18 nm VSS rails. Run 08 adds a VSS strap at each face.

The other figures of this run: setup +24.5 ps at SS, hold +10.2 ps at FF,
insertion 260.6 ps and skew 65.0 ps at SS, 39,628 placed cells, 55.70%
utilization, 5.6% SLVT, 65.5 mW. All seven own checks and the equivalence of
the final netlist passed.
