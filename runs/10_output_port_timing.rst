Run 10: output port timing in the two timers
============================================

On the release 1.0 layout the layout tool read every path to an output port
about 34 ps worse than OpenSTA, and its final report gave a worst setup slack
of 12.5 ps at SS where sign-off gave 24.2 ps. This run traces both gaps. The
two timers read the same inputs in the same order: the routed netlist
``final.v`` and its parasitics ``final.spef`` of release 1.0 (final DEF
``f392920acff7888d84ccc469c29dc8ce``), the slow cell libraries with the SRAM's
typical view, and ``constraints/zrop_func.sdc`` with the tree built and the
clocks propagated. OpenSTA is ``sta`` 3.1.0, and the layout tool runs a
one-corner session like the own checks' timing sessions. The session scripts
were scratch files in the build folder.

Paths to the output ports
-------------------------

The worst output paths at SS are the same in both timers: ``l2_wdata[10]``
for setup and ``l2_rreq_addr[2]`` for hold. Every line of the launch side
agrees within 0.03 ps. This covers the clock latency (266.25 ps at the
launching register), the cell delays, the 5% derates, the port net (4.471 fF
with the 4 fF set_load, 0.645 ps of wire) and the data arrival. At the
``core_clk`` pin, OpenSTA books the driver's 8.33 ps as a cell delay and the
layout tool books it as 7.59 ps of cell and 0.75 ps of wire. Only the capture
side differs. For setup, OpenSTA gives::

   525.247 ^ l2_wdata[10] (out)
  1197.369 ^ u_core.u_interp.x_term_held[198]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -28.000   clock uncertainty
     0.000   clock reconvergence pessimism
  -510.000   output external delay
   134.122   slack (MET)

The layout tool gives::

   525.234 ^ l2_wdata[10] (out)
  1157.648 ^ u_core.u_interp.x_term_held[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -28.000   clock uncertainty
     5.343   clock reconvergence pessimism
  -510.000   output external delay
    99.757   slack (MET)

For hold, the reference pin arrives at 214.598 ps in OpenSTA and at
254.291 ps in the layout tool, with -5.343 ps of reconvergence credit, so the
slacks are 114.412 and 80.036 ps.

Each timer's helper picks a different register, but both sit at the mean
arrival. Their midpoints of early and late arrival are 234.48 and 234.47 ps.
The gap comes from the clock path to the reference pin. OpenSTA takes the
reference pin's arrival on the data path's own side, late on setup and early
on hold, and gives no reconvergence credit. Its output delay end looks up the
reference path at the data path's analysis point, where register and clock
gating checks take the capture clock's. The layout tool times the reference
pin as a capture clock: early on setup, late on hold, with 5.343 ps of credit
for the clock root that it shares with the launch. At SS the early and late
arrivals are 39.7 ps apart, so the two timers differ by 39.7 - 5.3 = 34.4 ps,
on setup and hold alike. At FF they differ by 20.0 ps.

Swapping one input at a time on these two paths gives the following (OpenSTA
slack less the layout tool's, at SS):

.. list-table::
   :header-rows: 1

   * - inputs
     - setup to l2_wdata[10]
     - hold to l2_rreq_addr[2]
   * - as released
     - 34.37 ps
     - 34.38 ps
   * - set_load left out
     - 34.36 ps
     - 34.38 ps
   * - sign-off's SPEF in place of the flow's
     - 33.83 ps
     - 33.85 ps
   * - no SPEF
     - 25.34 ps
     - 25.34 ps
   * - derates left out
     - 12.65 ps
     - 12.66 ps
   * - output delays from the mean as a number
     - 0.00 ps
     - 0.01 ps

The load and the port nets' parasitics play no part. The gap scales with the
clock path's early-to-late spread, which the derates set and the tree's own
early and late delays widen. It closes only when the output delays have no
clock path of their own.

Neither timer counts from the mean, which the constraints intend. The sign-off
helper ranks registers by the midpoint of their early and late arrivals. On
the mean itself, the worst output setup slack at SS is 114.2 ps. OpenSTA,
which sign-off runs, reads 19.9 ps more than that, and the layout tool 14.5 ps
less.

Fix
---

``constraints/zrop_func.sdc`` now gives the output delays ``-clock`` alone
and the budget less the mean arrival (``mean_clock_arrival``) wherever the
session times one corner. This covers sign-off, the read-back sessions and
one-corner timing sessions. With several corners loaded, as in the layout
stages and the hand-off writer, it keeps the reference pin, because one number
cannot hold the mean of every corner. Before the tree both forms give
``-clock`` and the bare budget. Input delays keep the reference pin. The
timers agree on them within 0.1 ps, because an input delay's reference is
launch-side in both.

The release 1.0 database does not change. A copy of the tree with the new
constraints was built from synthesis to the final layout and gave the same
synthesized netlist, final DEF, final netlist and SPEF, byte for byte, as
release 1.0. A two-corner session on the release layout writes the same
constraints (``write_sdc``) and gives the same slacks with either file.
``make handoff`` in that copy passed every read-back. Its hand-off
constraints hold the same commands as before, and its Liberty models and
abstract equal those that the release constraints give for the same layout.
An earlier form of the change, which set the values inside an ``if`` block,
failed the hand-off writer (``variable core_external is used before the
constraints set it``), so each value is now set by a ``set`` of its own.

Both timers on the flow's SPEF, and ``signoff run signoff/zrop.toml --only
sdc,slack`` on the release 1.0 final DEF with its own extraction, before and
after:

.. list-table::
   :header-rows: 1

   * - figure
     - OpenSTA before
     - layout tool before
     - OpenSTA after
     - layout tool after
   * - worst setup to outputs, SS
     - 134.12 ps
     - 99.76 ps
     - 114.24 ps
     - 114.24 ps
   * - worst hold to outputs, SS
     - 114.41 ps
     - 80.04 ps
     - 94.52 ps
     - 94.51 ps
   * - worst setup to outputs, FF
     - 270.66 ps
     - 250.70 ps
     - 259.64 ps
     - 259.65 ps
   * - worst hold to outputs, FF
     - 42.42 ps
     - 31.06 ps
     - 37.91 ps
     - 37.94 ps
   * - worst setup from inputs, SS
     - 34.45 ps
     - 34.52 ps
     - 34.45 ps
     - 34.52 ps

.. list-table::
   :header-rows: 1

   * - sign-off item (func)
     - release 1.0
     - with the fix
   * - output_setup SS, TT, FF
     - 137.7, 221.8, 269.8 ps
     - 118.2, 208.4, 258.7 ps
   * - output_hold SS, TT, FF
     - 112.0, 72.1, 41.7 ps
     - 92.5, 58.7, 37.3 ps
   * - setup SS, hold FF
     - 24.2, 10.6 ps
     - 24.2, 10.6 ps
   * - sdc check
     - PASS
     - PASS, output_delay holds at 3 corners

Sign-off's ``constrained``, ``exceptions`` and ``clocks`` checks also pass on
the new constraints, with the same figures as ``runs/signoff.csv``
(25,400 timed endpoints, 18 exceptions, 804 excepted endpoints).

Worst setup slack
-----------------

The 4 ps between the layout tool's 12.5 ps and OpenSTA's 16.6 ps, on the same
SPEF, is a separate cause. Both worst paths end at
``u_core.gen_bank[4].u_slice.test_src_depth[15]``. Timed through the same
pins (from ``payload_held[3]`` through ``rebuffer4507``), they differ on one
arc::

   OpenSTA       40.789  582.204 ^ _49662_/Y (AO331x1_ASAP7_75t_L)
   layout tool   45.701  587.108 ^ _49662_/Y (AO331x1_ASAP7_75t_L)

Inputs A2 and A3 of ``_49662_`` share the net ``_21325_``. The layout tool
times inputs that share a net as switching together, and OpenSTA times them
one at a time. With that setting of the layout tool off, in a scratch session,
it gives 16.7 ps against OpenSTA's 16.6 ps. With sign-off's SPEF it gives
24.1 ps against 24.2 ps. The setting was left as it is. It belongs to the
layout tool, it errs on the safe side, and changing it would change the
repairs and so the database.

The rest of the gap to sign-off's 24.2 ps is extraction. OpenSTA gives 16.6 ps
on the flow's SPEF and 24.2 ps on sign-off's own, on the same path.

What was not checked
--------------------

- TT was compared in sign-off alone, not in both timers side by side.
- The shift mode's constraints build their output delays the same way (4 ns
  budgets) and were left as they are.
- The hand-off constraints still name one reference pin for all three corners.
  A chip timer that reads them as OpenSTA does will see the output paths about
  20 ps above the mean at SS.
- Sign-off ran only ``sdc``, ``slack``, ``constrained``, ``exceptions`` and
  ``clocks`` on the new constraints, not the whole run.
- The own checks were not run again. The layout and the views they read are
  byte for byte those of release 1.0.
- The own checks' timing sessions do not set the tree flag, so their port
  delays count from the ideal clock edge. The Liberty agreement check compares
  two such sessions, so this was left as it is.
- Why the early and late searches already differ by 12.7 ps without derates
  was not traced further.
- OpenSTA's handling was read in its source, not raised with its maintainers.
