Run 19: port paths in the layout stages against sign-off
=======================================================

At 833 ps the layout tool read the closest port path of run grade_margin at
+34.1 ps and sign-off at +17.2 ps (``l2_rdata[152]`` into the fill beat
register). A repair cannot mend a miss that its timer does not see, so the
layout stages must time port paths as sign-off does.

The release 3.0 layout (final DEF ``26375e44...``) was timed again with the
layout tool, slow and fast corners loaded as in the routed stages
(``scripts/port_slacks.tcl``), and compared endpoint by endpoint with the
sign-off run of ``zrop-1200`` on the same layout (``make port-correlation``,
which reads sign-off's timing facts of the functional mode at SS and FF).
Each row covers the 100 closest endpoints of its kind.

Three terms
-----------

1. Port reference chosen without wires. The routed stages read the
   constraints before any parasitics, so ``at_mean_arrival`` ranked the
   registers by arrivals without wire delay, and picked
   ``gen_bank[6].u_slice.write_mask[14]``. With the parasitics loaded it
   picks a register whose late arrival at SS is 6.8 ps later, as sign-off's
   ``tag_x[60]`` is. Every input path read 6.8 ps kinder.
2. Extraction. The router's own extractor gave the net of the
   ``l2_rdata[152]`` input buffer 7.83 fF, and sign-off's extraction (OpenROAD,
   from the DEF) 8.44 fF. The hold cells on that path are slow HB cells, so
   the path read 9 ps kinder. Over the 100 closest inputs this term spread
   from -9.7 to +10.0 ps.
3. Output references. With several corners loaded the outputs were given a
   reference pin, which the layout tool counts from its early arrival on
   setup, while a one-corner session counts the outputs from the corner's
   mean. Outputs read 9 to 12 ps harsher on setup.

.. list-table:: Release 3.0 layout, layout tool minus sign-off, 100 closest endpoints
   :header-rows: 1

   * - Session of the layout tool
     - Setup inputs, SS (ps)
     - Setup outputs, SS (ps)
     - Hold inputs, FF (ps)
     - Hold outputs, FF (ps)
   * - release 3.0 stages: constraints before parasitics, own extraction
     - +5.8 mean, -2.7 to +16.9, 78 over 5
     - -11.8 mean, -20.2 to -4.9
     - not measured
     - not measured
   * - constraints after the parasitics, own extraction
     - -0.2 mean, -8.7 to +10.9, 9 over 5
     - -11.9 mean, -17.3 to +2.2, 89 over 5
     - +1.6 mean, -2.4 to +6.5, 2 over 5
     - -1.2 mean, -7.9 to +1.6, 1 over 5
   * - constraints after the parasitics, OpenROAD extraction
     - +0.2 mean, -1.9 to +0.5
     - -8.9 mean, -14.2 to +0.3, 89 over 5
     - +0.5 mean, -3.2 to +0.6
     - -1.9 mean, -8.5 to +0.6, 31 over 5
   * - the same with the corner convention for inputs and outputs (first version)
     - -0.3 mean, -2.5 to -0.1
     - -0.1 mean, -0.1 to +0.0
     - -0.1 mean, -3.1 to +0.1
     - +0.0 mean, -0.0 to +0.0

Fix
---

The cts, route, eco and final stages load or estimate the parasitics before
they read the constraints. ``flow/extract_def.tcl`` extracts ``6_route.def``
and ``final.def`` in OpenROAD, as sign-off does, and the timing ECO, the own
checks and the views read those SPEF files. With several corners loaded and
the tree built, ``constraints/zrop_func.sdc`` gives each input a ``-max``
delay from the register that a slow-corner session picks and a ``-min`` delay
from the one that a fast-corner session picks, the convention of the
per-corner hand-off constraints. One-corner sessions read the constraints as
before.

The first version also gave the outputs their budget from the slow corner's
mean on setup and the fast corner's mean on hold, as numbers, which matched
sign-off to 0.1 ps (last row above). On the closing layout (run
spares_and_chains) the own abutment check then failed: ``bcast_out_op[0]``
reached its pin 369 ps after the mean clock arrival, against the 330 ps that
the seam leaves a south output. A number leaves the launch clock of an output
path with no path in common with its capture, and the timing ECO pads every
output that meets hold by less than its estimate of clock variation, here
with four delay cells after the output register. The outputs therefore keep
the reference register in the layout stages, as in release 3.0, and read a
few ps harsher than sign-off on setup (-8.9 ps on average over the 100
closest outputs of the release 3.0 layout). Those outputs are at +88 ps or
more, so they are not among the closest port endpoints, on which the target
is judged.

The first layout with the change kept a plain ``-min`` input delay from the
clock tree stage's first reading of the constraints, because the ``-min``
line was given with ``-add_delay``. The stage then read hold at -213 ps on the
write queue and put in delay cells. The line now replaces the earlier delay.

Layout with the first version
-----------------------------

The flow was run again with only the first version (run port_correlation, final
DEF ``4a44222a...``). The repairs now see the port paths as they are, and the
layout tool reads +32.1 ps setup at SS and +12.2 ps hold at the end. The
sign-off timing of ``zrop-1200`` on it (``--only timing``) read +32.9 ps setup
at SS and +11.7 ps hold at FF, all 36 slack items passing, and
``make port-correlation`` gave::

   port_correlation: PASS  setup inputs: 100 closest endpoints (sign-off 32.9 to 62.0 ps), layout minus sign-off -1.5 to -0.6 ps, mean -0.8, worst -1.5, 0 over 5 ps
   port_correlation: PASS  setup outputs: 100 closest endpoints (sign-off 33.8 to 114.6 ps), layout minus sign-off -0.2 to +0.0 ps, mean -0.1, worst -0.2, 0 over 5 ps
   port_correlation: NOTE  hold inputs: 100 closest endpoints (sign-off 13.8 to 25.8 ps), layout minus sign-off -5.9 to +0.2 ps, mean -1.0, worst -5.9, 3 over 5 ps
   port_correlation: NOTE  hold outputs: 100 closest endpoints (sign-off 36.1 to 41.7 ps), layout minus sign-off -0.0 to +0.0 ps, mean +0.0, worst +0.0, 0 over 5 ps

The target holds setup at SS. On hold at FF three inputs of the write queue
(``l2_wdata_ready`` fan-out) read up to 5.9 ps harsher in the layout tool
than in sign-off, on the safe side, so the hold repair pads them a little
more than sign-off needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade_margin
     - port_correlation
   * - Utilization
     - 55.60%
     - 55.71%
   * - Standard cells
     - 39,304
     - 39,225
   * - SLVT share
     - 13.0%
     - 12.8%
   * - Hold cells
     - 4,628, 298.4 um2
     - 4,577, 296.4 um2
   * - Setup at SS, 833 ps, layout tool
     - +34.1 ps
     - +32.1 ps
   * - Setup at SS, 833 ps, sign-off
     - +17.2 ps
     - +32.9 ps
   * - Hold at FF, sign-off
     - +11.8 ps
     - +11.7 ps

Not run on this layout: the rest of sign-off, the own checks and the
hand-off. It is a step towards release 3.1, not a release.
