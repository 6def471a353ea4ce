Run 20: spare cells alone
=========================

Run spare_cells places the 84 spare groups of release 3.1 (the Quilt-ZROP
design plan, section Release 3.1, Spare cells) on the release 3.0 flow, with
the scan chains still stitched by location. It measures the spares alone,
before the chains along the clock tree take back their area. The layout was
built with ``make final THREADS=4`` from the release 3.0 synthesis (every
layout stage again, from the floorplan), and checked with ``signoff run
--only`` on the groups below at both grades.

Derivation
----------

``scripts/patched_slacks.tcl`` read the slack at SS at 833 ps of the 22 D pins
that release 1.1 patched, on the release 3.0 final DEF and SPEF (run
release_3_0, DEF ``26375e440dbf999f57ce08962829d49c``), and
``scripts/spare_reach.py`` mapped the change onto the spare types and gave the
reach and the grid::

   fewest groups: 7
   nets of 2 to 40 um: 16350, 160548 um, 0.172 fF/um, 46.2 ohm/um
   wire at the weakest spare drive: 0.89 ps/um, plus 0.00795 ps/um2 along the wire
   u_core.u_quad_buffer.quad_ready$_DFF_P_                    74.8      1    25.4    23.3
   shortest reach: 23.3 um, at u_core.u_quad_buffer.quad_ready$_DFF_P_
   grid: 3 columns and 14 rows a side, pitch 12.87 x 10.12 um, 84 groups

The placement then reported::

   Spares: west side 38.61 x 141.75 um, 3 columns and 14 rows, pitch 12.87 x 10.12 um
   Spares: east side 38.61 x 141.75 um, 3 columns and 14 rows, pitch 12.87 x 10.12 um
   Spares: 84 groups of 18 cells placed and fixed
   Scan: 5414 core_clk flops in 7 chains, 254 ring_clk flops in one

In the new layout every patched D pin has at least 7 groups within 23.3 um
(``quad_ready`` 8, at 81.9 ps of slack against 74.8 ps in release 3.0), so
each has its change's groups within its own reach.

What the repairs did to the spares
----------------------------------

``build/flow/reports/spares_placed.txt`` lists each spare's master, place and
orientation as placed. All 1,512 spares have the same master and place, FIXED,
in the placed DEF, after the clock tree and in the final DEF, so no repair or
legalization resized, moved or removed one. The floorplan check compares each
spare with that list and passed on the placed and on the final DEF::

   PASS  spare grid: 84 groups of 18 cells expected, 0 misses, each whole, fixed and within its tile, as placed

Its three bad cases in ``make check-cases`` (a spare left PLACED, one of the
wrong master, one moved) each fail it on the line that names the spare.

Every repair of the placement, clock tree, route and ECO stages saw the tie
nets (31 inputs on each TIELO) and left them, as the dont_touch asks::

   [WARNING RSZ-9918] 84 constant output(s), such as spare_0_0_tielo1/L, hold too many pins or too much wire and were left so.

The groups crowd the lowest layers where they stand: the last global route
left 236 gcell edges over their adjusted capacity (8 in release 3.0), all
with free tracks, and detailed routing ended with no violation.

``make route-image`` marks each group with a yellow box at its flop, beside
the ringed bank clock gates (``runs/zrop_spares.png``, this layout).

The 84 spare flops are on the chains of their bands (chains 0 to 5 have 774
flops and chain 6 has 770, against 762 and 758) and on leaves of the
``core_clk`` tree. ``spare_0_12_flop1`` ends chain 6 and so drives
``scan_out[6]``, a port register in the functional mode. Each spare flop's SE
is on the ``scan_en`` buffer tree.

Sign-off
--------

``signoff run signoff/zrop.toml --only structure,equiv,rtl,power --out
build/signoff-spares`` at 943 ps, ``--only timing`` at 943 ps and
``-D grade=1200 --only timing,power`` at 833 ps. Every check that was run
passed::

   PASS  structure    6 of 6 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  rtl          7 of 7 items passed, 404 s
           note: not a full proof: 682 of 18408 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 464 s
   figures: power_mw=38.935
   PASS  clocks       16 of 16 items passed, 1189 s
   figures: period_ns=0.943 setup_slack_ns=0.14534 hold_slack_ns=0.011208 timed_endpoints=25732 ...
   zrop-1200:
   PASS  clocks       16 of 16 items passed, 1235 s
   figures: power_mw=43.059 period_ns=0.833 setup_slack_ns=0.035339 hold_slack_ns=0.011208 timed_endpoints=25732 ...

The timing group (parasitics, electrical, slack, corners, exceptions, clocks,
constrained, sdc) passed whole at both grades. The registers on port paths
stay within 24.2 ps of the mean arrival at SS, against 41.6 ps at 833 ps, with
``spare_0_12_flop1`` among them. The energy per cycle at 833 ps is 35.87 pJ.
``make check-scan-shift`` shifted a pattern through all eight chains of the
routed netlist, the spare flops included (PASS). ``make check-clock-tree``
counted the spare flops among the 5,414 ``core_clk`` sinks::

   PASS  ss core_clk: 5414 flops and 16 macro clock pins, insertion 247.0 ps, skew 43.9 ps, flop mean 233.0 ps

``make early`` passed on the placed DEF at both grades (placement,
constrained, exceptions and sdc), as CI runs it.

``make equivalence-final`` and ``make equivalence`` proved the routed and the
placed netlist equal to the RTL (EQUIVALENT, scan_en at 0). The combinational
spares' outputs are open, so the structure check finds no constant output. An
``[[allow]]`` entry for ``constant_output`` with the names ``spare_*`` failed
that check as a name that matches no finding (a probe configuration outside
the repository), so the sign-off configuration lists none. The spare flops
passed every check that was run. Equivalence compares them in the functional
mode, where they drive only scan inputs.

Power of the spares, from the power check's instances at the workload run
(TT, as sign-off computes power):

.. list-table::
   :header-rows: 1

   * - Group
     - 943 ps
     - 833 ps
   * - 84 spare flops, internal (their clock pins)
     - 0.112 mW
     - 0.126 mW
   * - their clock pins' load on the tree, from 0.49 fF a pin
     - 0.021 mW
     - 0.024 mW
   * - leakage of all 1,512 spares
     - 1.5 uW
     - 1.5 uW
   * - the whole macro
     - 38.94 mW
     - 43.06 mW

The gates and ties switch nothing. The kit's Liberty gives the group's
leakage averaged over input states as 10.2 nW at TT and 98.6 nW at SS, so the
spares leak about 8 uW at SS, an estimate.

Before and after
----------------

Run grade_margin is the release 3.0 layout. Slack is sign-off's at SS for
setup and at FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade_margin
     - spare_cells
   * - utilization (own check)
     - 55.60% (7,728.7 um2)
     - 56.55% (7,861.3 um2)
   * - standard cells
     - 39,304
     - 40,659
   * - SLVT share
     - 13.0%
     - 10.0%
   * - hold cells
     - 4,628, 298.4 um2
     - 4,498, 288.7 um2
   * - setup / hold at 943 ps
     - +127.2 / +11.8 ps
     - +145.3 / +11.2 ps
   * - setup / hold at 833 ps
     - +17.2 / +11.8 ps
     - +35.3 / +11.2 ps
   * - port register spread at SS
     - 19.1 ps
     - 24.2 ps
   * - insertion / skew at SS (own check)
     - 264.2 / 47.9 ps
     - 247.0 / 43.9 ps
   * - power at 943 / 833 ps (estimate)
     - 39.08 / 43.21 mW
     - 38.94 / 43.06 mW
   * - wire length (router)
     - 309,399 um
     - 317,317 um
   * - layout tool setup / hold, final
     - +34.1 / +12.4 ps
     - +47.5 / +12.0 ps

The cells grew by 132.6 um2: 154.3 um2 of spares, less 9.7 um2 of hold cells
and 12.0 um2 of other cells, which the repairs of the new placement sized
less. The
placer worked around the fixed groups, and this placement needed fewer SLVT
swaps and hold cells. Setup at 833 ps is still closest on the L2 read data
into the fill beat register.

Not met or not run
------------------

Utilization is 56.55%, over the band by 7.4 um2 (0.05 points), and the own
cell mix check fails on it. This is the spares alone: the chains along the
clock tree, measured in their own run, remove 72.9 to 145.8 um2 of scan-path
hold cells, which brings the two together to 55.66% to 56.19%. The spare count
was not changed to meet the band. Not run on this layout: the GDS, DRC, LVS,
IR drop, the bench and gate simulation, the hand-off views, and the own checks
other than the floorplan, abutment, cell mix, scan shift and clock tree
checks. The hold cells were not counted by class. The reach and grid rest on
the slack of release 3.0's layout; this layout gives ``quad_ready`` 7.1 ps
more, and the grid was not derived again from it.
