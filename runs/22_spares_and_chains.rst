Run 22: spare cells and chains along the tree in one layout
==========================================================

The first layout with every step of release 3.1: the port paths timed as
sign-off times them (Run 19), the 84 spare groups placed before global
placement (Run 20) and the chains stitched again along the clock tree
(Run 21). It was built from the main checkout with the spares' outputs on
nets of their own and an allow entry for them in the sign-off configuration
(run spares_and_chains, final DEF ``b6569d8a...``). A clean checkout of the
same commits rebuilt that DEF byte for byte.

Sign-off
--------

``make signoff THREADS=8`` gave, for both grades::

   FAIL  structure    6 of 7 items passed
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_*
   SIGNOFF FAIL zrop (not signed off): 28 passed; failed: structure
   SIGNOFF FAIL zrop-1200 (not signed off): 28 passed; failed: structure

Every other check passed: setup at SS +140.2 ps at 943 ps and +30.2 ps at
833 ps, hold +12.8 ps at FF, the port registers within 25.7 ps of the mean at
SS (limit 41.65 ps at 833 ps), 38.88 and 43.00 mW (35.82 pJ per cycle), drop
0.74% and 0.82%. The structure check reports no constant output among the
spares, whose inputs are tied and whose outputs drive nets that nothing reads,
and fails an allow entry that names them as matching nothing. The entry was
removed, and the reason stands as a comment in the sign-off configuration.

The own checks then stopped at the abutment budget::

   FAIL  slow bcast register to south output: worst 369.0 ps at bcast_out_op[0], budget 330 ps, counted from the mean flop arrival 237.1 ps
   check_abutment_budget: FAIL (bcast register to south output)

Cause and fix
-------------

``bcast_out_op[0]`` carried four delay cells and its output buffer had been
sized to a delay cell. Before the timing ECO the path met hold at FF by
33.8 ps and reached its pin 239 ps after the mean. The ECO pads every
endpoint that meets hold by less than its estimate of clock variation (844
endpoints, 763 cells in this run), and the first version of the port
convention gave the outputs a number from the mean in the layout stages, so
the launch clock of an output path shared no path with its capture. The ECO
then padded the broadcast outputs. Keeping the ECO off those nets alone moved
the padding onto the output register's own net (354.3 ps).

The outputs now keep the reference register in the layout stages, as in
release 3.0, and the inputs keep the slow and fast corners' registers. The
layout with this change (run closure_3_1, final DEF ``a28f9c74...``) gave
213.5 ps for ``bcast_out_op[0]`` and 173.5 ps for the broadcast inputs, and
is the layout of release 3.1 (Run 23).

.. list-table::
   :header-rows: 1

   * - Figure
     - spares_and_chains
     - closure_3_1
   * - Broadcast register to south output, SS
     - 369.0 ps (fails 330 ps)
     - 213.5 ps
   * - Utilization
     - 55.96%
     - 55.95%
   * - SLVT share
     - 11.7%
     - 15.4%
   * - Hold cells
     - 3,083, 204.1 um2 (scan hops 215)
     - 3,041, 202.5 um2 (scan hops 212)
   * - Setup at SS, 833 ps, layout tool
     - +22.1 ps
     - +33.9 ps
