Run 24: metal-only change stage on trial edit lists
===================================================

Run metal_change_trial carries two trial edit lists out on the release 3.1
routed layout (final DEF ``a28f9c74...``) with ``make metal-change``, in metal
only, and checks the result with the change's sign-off configuration. Neither
list is the write-back change. Both wire spare cells to nearby nets of the
logic as extra loads and move no pin of the logic, so they measure the routing
of a change and not its function.

* ``tests/cases/metal_change_trial.txt``: 43 connections and 12 removed
  output nets on six spare groups on both sides of the SRAM column. AND2, OR2
  and BUF spares in series end on a NAND2 input, AO22 spares end on a NOR2
  input, and one AND2 drives the D pin of its group's spare flop.
* ``tests/cases/metal_change_valid_trial.txt``: 56 connections and 16
  removed output nets on the four groups nearest the eight valid registers of
  the tile slots. Each slot gets the wiring of its write-back patch, an AND2 of
  its QN and a shared term into an OR2 with its D net, and the OR2 drives a
  spare inverter in place of the D pin.

The stage
---------

The stage reads the list, checks every line against the start's cells and
pins, and refuses a list that leaves a touched net without pins or driver.
It destroys the wires of the touched nets inside an incremental global route,
routes them in detail, and compares every cell's master, place, orientation
and status with the start. It then lists the nets whose routing statements in
the written DEF differ from the start's. The first trial printed::

   Change: 55 edits, 37 nets touched, 12 removed
   Change: every cell keeps its master, place and orientation
   Change: 37 nets rerouted, 37 of them touched by the edits and 0 others
   Change: 0 router violations, antennas not applicable

The 37 nets are the six groups' tie nets, 12 new nets and the 19 nets of the
logic that gained a spare input. The stage took 25 s on four threads, of
which detailed routing took 2.3 s and writing and comparing the DEFs most of
the rest. The GDS took 46 s, and ``make metal-change-layers`` took 111 s.

Sign-off
--------

``signoff run signoff/zrop_writeback.toml --only frozen,routing,antenna``
read each trial's DEF, with the patched copy's ``design.json``::

   N/A   antenna      the kit has no antenna rules
   PASS  frozen       5 of 5 items passed, 159 s
   PASS  routing      6 of 6 items passed, 371 s

.. list-table::
   :header-rows: 1

   * - Figure
     - release 3.1
     - first trial
     - valid bits trial
   * - connections, removed nets
     -
     - 43, 12
     - 56, 16
   * - nets rerouted (stage, sign-off)
     -
     - 37, 37
     - 37, 37
   * - untouched nets rerouted
     -
     - 0
     - 0
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - base_layers, pins, pin_order, outline, clock_tree
     -
     - 0 changes each
     - 0 changes each
   * - router violations (stage, sign-off)
     - 0
     - 0, 0
     - 0, 0
   * - wire length, um
     - 310,182
     - 310,220
     - 310,392
   * - setup at SS, 833 ps, layout tool, ps
     - +33.9
     - +33.2
     - +33.2
   * - hold at FF, layout tool, ps
     - +12.9
     - +12.9
     - +12.9
   * - final DEF
     - ``a28f9c74...``
     - ``c5f4592e...``
     - ``0ccf739a...``

The layer comparison of the first trial's GDS against release 3.1's found 12
of 38 layers changed, M2 to M7 and V1 to V6, so such a change costs twelve
masks. M1 holds ten more shapes, which lie inside existing pin shapes, so its
mask is unchanged. The valid bits trial changed 10 layers, M2 to M6 and V1 to
V5 (122 s).

Neighbours and antennas
-----------------------

Within the spares' reach the router moved no untouched wire, so the
incremental route serves, and no wire of another net was held in a separate
session. A probe list of four connections of 60 to 90 um (not kept) rerouted
one untouched net (``_06918_``) beside the five touched ones, so a change
that reaches far from its groups can move neighbours. The stage names each
such net.

ASAP7 has no antenna rules, so the stage reports antennas as not applicable,
as sign-off does. On a probe copy of the kit's LEFs with an area ratio of 400
and 0.0005 um2 of gate on every input (not kept), the incremental global route
moved three of the four touched nets that broke the rule to other layers, and
one 70 um net still broke it. The router's ``repair_antennas -jumper_only``
then rerouted 2,483 nets of the start and mended nothing, so the stage does
not call it. It counts the touched nets alone and fails on any that still
breaks a rule.

Not checked
-----------

Timing at sign-off, DRC, LVS and equivalence were not run, since the lists are
not a function. The router's violation report was empty in every run, so the
stage's count of a non-empty report has not been seen. The stage fails on a
report that it cannot count.
