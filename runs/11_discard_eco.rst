Run 11: discard ECO on the release 1.0 layout
=============================================

Release 1.1 adds the discard broadcast as a functional ECO on the routed
release 1.0 database (final DEF ``f392920acff7888d84ccc469c29dc8ce``). This
record covers run discard_eco: ``make signoff THREADS=8`` on commit 0a49d4d's
sources in the working build, which rebuilt release 1.0, ran the ECO, and
signed off both configurations. The first trial run of the ECO, on the same
script before the constraints of run 10 were merged, gave the same cell,
move and net counts and set the bound on rerouted nets.

What the ECO found and did
--------------------------

Synthesis of the patched RTL, compared with release 1.0's synthesis register
by register, named 22 registers whose next state changed and one new register.
They are exactly those of the patch table (the Quilt-ZROP design plan, section
Release 1.1: discard by functional ECO)::

   Discard ECO: 87455 cells in the start layout
   Discard ECO: 22 registers to patch, 1 to add
   Discard ECO: pending flop stitched after u_core.u_lookup.dirty\[0\]$_DFFE_PP_
   Discard ECO: chain 5 is one flop longer
   Discard ECO: 97 nets rerouted from their pins
   Discard ECO: 52 cells added, 0 removed, 0 resized, 0 moved, 97 nets reconnected

The 52 cells are the plan's: the pending scan flop, 14 cells that decode the
seen discard and the acting condition, 18 for the Gray step and its
multiplexers, 16 AND gates at the ``valid`` and ``dirty`` D pins and 3 at
``quad_ready`` and ``busy``. Repair of the ECO's own cells found no miss and
added nothing. The new cells sit in the east strip beside the cache control,
with two at the broadcast flops in the west strip (``runs/zrop_eco.png``, the
cells ringed in white). The whole ECO stage took about 10 s at 8 threads, of which
detailed routing of the changed nets took under a second.

Setup slack at the patched D pins, in the layout tool at SS, before (release
1.0 extraction) and after (the ECO's own extraction):

.. list-table::
   :header-rows: 1

   * - Register
     - Before (ps)
     - After (ps)
   * - ``quad_ready``
     - 132.2
     - 116.4
   * - ``dirty[7:0]``, worst
     - 141.3
     - 122.3
   * - ``bcast_count_gray[3:0]``, worst
     - 257.0
     - 219.5
   * - ``valid[7:0]``, worst
     - 378.7
     - 348.7
   * - ``busy``
     - 399.2
     - 379.4
   * - ``discard_pending`` (new)
     - 
     - 558.2

Each patched path lost one gate, 15 to 38 ps, and none comes near the worst
path of the block. The hold check of the pending flop's scan paths at FF keeps
18.3 ps in the layout tool.

Sign-off
--------

``signoff run signoff/zrop_discard.toml`` gave SIGNOFF PASS, 29 checks passed,
with the patched copy's bench (12 runs), gate simulation of the patched
synthesis and the ECO netlist, coverage and mutants. Its frozen check and
goals::

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 1 changes
   cells_added=52 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=101

The 101 rerouted nets are the 97 nets whose pins changed and 4 neighbours that
the router moved. The bound of 120 was set from the trial run's 101. The
release 1.0 configuration in the same run also gave SIGNOFF PASS (29 passed).
Both runs' own checks passed 7 of 7, the floorplan check passed on the ECO
layout, and ``make discard-equivalence`` proved the patched synthesis equal to
the patched RTL and the ECO netlist equal to the patched synthesis register by
register, with the pending flop given its RTL name.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - setup slack, SS / TT / FF
     - 24.2 / 151.1 / 210.4 ps
     - 24.2 / 151.1 / 210.4 ps
   * - hold slack, FF / SS
     - 10.6 / 32.5 ps
     - 10.6 / 32.4 ps
   * - shift setup at SS
     - 660.4 ps
     - 660.4 ps
   * - insertion / skew at SS (own)
     - 264.3 / 66.9 ps
     - 264.3 / 66.9 ps
   * - port register skew
     - 42.1 ps
     - 42.1 ps
   * - broadcast legs at SS (own)
     - 169.0 / 226.1 ps
     - 169.0 / 226.1 ps
   * - Liberty against flat timing, worst of SS, TT, FF (own)
     - 1.1 ps
     - 1.1 ps
   * - placed cells
     - 39,597
     - 39,649
   * - flops
     - 5,551
     - 5,552
   * - utilization
     - 55.69%
     - 55.72%
   * - wire length
     - 314,538 um
     - 314,767 um
   * - power at the workload (estimate)
     - 65.46 mW
     - 65.47 mW
   * - IR drop, VDD (estimate)
     - 0.86%
     - 0.86%
   * - scan chain 5
     - 757 flops
     - 758 flops
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 99.7% / 99.5%
     - 99.7% / 99.5%
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

Not checked or left open
------------------------

The patched synthesis has 31,916 cells against release 1.0's 32,207, because
synthesis of the patched RTL optimizes afresh. It serves only to name the
changed registers and as the equivalence reference; the layout keeps release
1.0's cells. The trial that set the nets_rerouted bound is the only ECO run
before this one, so the bound rests on one measurement. The mutant that
survives in release 1.0 (review row R16) survives in the patched copy too.
