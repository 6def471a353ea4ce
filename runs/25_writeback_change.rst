Run 25: the write-back change in metal on the release 3.1 layout
=================================================================

The first routing of the release 3.2 change (run writeback_change): the
patched RTL synthesized, the change derived from that netlist and the release
3.1 routed netlist, mapped onto spares and routed on the release 3.1 final
database (DEF ``a28f9c74...``, rebuilt byte for byte by ``make final`` from
the main checkout).

Derivation and mapping
----------------------

``make writeback-edits`` (``scripts/writeback_patch.py`` on
``flow/writeback_patch.txt``)::

   writeback_patch: 13 registers changed: u_core.u_cache_ctrl.busy u_core.u_cache_ctrl.flush_pending u_core.u_cache_ctrl.flushing u_core.u_cache_ctrl.state[2] u_core.u_lookup.valid[0] ... u_core.u_lookup.valid[7] u_core.u_quad_buffer.quad_ready
   writeback_patch: 2 registers added: u_core.u_cache_ctrl.writeback_mode u_core.u_cache_ctrl.writeback_pending
   writeback_patch: 5586 register next states compared on 4096 random words, 0 differ
   writeback_patch: 30 spares in 15 groups, farthest 17.1 um, deepest 5 levels
   writeback_patch: PASS

Three first attempts failed and were changed:

* The register comparison by the equivalence checker (release 3.1 synthesis
  against the patched synthesis) stops at the first differences and left
  3,831 and then 4,049 points undecided, so its list was never complete. The
  changed registers now come from the patch script's simulation of the two
  netlists. With 1,024 random words it found only 4 of the 13 (a valid bit
  changes only when the sequence ends with no dirty slot left and the mode
  bit set), with 4,096 biased words all 13.
* The first RTL patch gated the invalidate with the mode bit. Synthesis then
  gave the dirty bits a new function too (they are no longer cleared at the
  end of a write-back), which differs from release 3.1 in states that never
  occur but which a register-by-register comparison counts. The RTL now keeps
  the end of the sequence as it was and adds ``writeback_end`` to the lookup
  for the valid bits alone, so the dirty bits need no patch.
* The patch check first read the TIEHI output as the number 1 instead of a
  word of ones, and reported the nine ``AO22x1`` patches as wrong.

Routing
-------

``make metal-change`` on that list::

   Change: 147 edits, 86 nets touched, 28 removed
   Change: every cell keeps its master, place and orientation
   Change: 93 nets rerouted, 86 of them touched by the edits and 7 others
   Change: 0 router violations, antennas not applicable

The stage's first run stopped at the first valid bit, because the database
names it ``valid\[0\]`` and the stage compared the edit list's name with the
database's. The stage now takes the database's own name of the instance that
it finds.

Sign-off and checks
-------------------

A partial sign-off of ``zrop_writeback-1200`` (frozen, equiv, structure,
placement, routing, slack, clocks, electrical, parasitics, corners) passed
all ten::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: ... setup_slack_ns=0.033525 hold_slack_ns=0.012824
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 93

``make writeback-own-checks`` passed 7 of 7 on the changed layout (scan shift
through all eight chains with the release 3.1 lengths, reset, utilization
55.95%, SLVT 15.4%, clock tree, abutment budget, Liberty agreement) and the
floorplan check. ``make writeback-equivalence-synth`` proved the patched
synthesis equal to the patched RTL. A proof of the changed netlist against the
patched synthesis with registers paired by name ended INCONCLUSIVE, because
the 82 unused spare flops have no partner. A direct proof against the patched
RTL, as release 3.1's final netlist is proved, also ended INCONCLUSIVE (no
relation between the registers found; Run 26). Sign-off's equiv proves the
netlist equal to the patched synthesis.

The whole sign-off of both change configurations then ran from the main
checkout (``make writeback-signoff`` with the record written)::

   SIGNOFF PASS zrop_writeback: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop_writeback-1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup at SS +143.5 ps (943 ps) and +33.5 ps (833 ps), hold +12.8 ps at
FF, 38.99 mW and 43.12 mW (35.92 pJ per cycle), drop 0.75% and 0.83%, the
patched bench's coverage 99.8% of lines and 99.5% of branches and its mutants
28 of 30 and 19 of 20. That run used the bench patch as it stood before its
last cases; the release run (Run 26) has the final one.

The nets_rerouted goal of the change configurations is 110: the 93 of this
run with a fifth of room for the router's neighbours.

Slack at the patch points
-------------------------

``make writeback-slacks`` at 833 ps on register paths (ps):

.. list-table::
   :header-rows: 1

   * - D pin
     - Setup SS, 3.1
     - Setup SS, change
     - Hold FF, 3.1
     - Hold FF, change
   * - ``flush_pending``
     - 332.1
     - 146.8
     - 49.8
     - 75.5
   * - ``quad_ready``
     - 148.8
     - 117.2
     - 63.5
     - 63.1
   * - ``valid[4]``, worst of eight
     - 286.8
     - 198.0
     - 51.4
     - 63.2
   * - ``flushing``
     - 413.1
     - 329.7
     - 35.5
     - 35.6
   * - ``writeback_mode`` (spare flop)
     - (D tied)
     - 229.8
     - (D tied)
     - 59.2

Port paths were first read with hold -87.3 ps at ``quad_ready`` in this
session, because it reads the constraints before the clocks are propagated and
so counts the quad port's input delay from an ideal clock. The table therefore
takes paths that start at registers, and sign-off judges the port paths
(its slack check passed).
