Run 23: release 3.1 from a clean checkout
========================================

A clean clone of commit a2f3112, with ``build/`` empty, was built and signed
off with ``make signoff THREADS=8``, the record written (1,981 s, synthesis
and every layout stage included). Its final DEF (``a28f9c74...``) equals that
of run closure_3_1 in the main checkout (Run 22), so this run is also the
closing run of the release. The seven own checks, the equivalence proof of the
routed netlist and the power by group followed in the same target. Excerpts
stand in ``runs/23_signoff_summary.txt``.

``make handoff`` on that checkout then failed at the first functional
constraint file::

   FAIL  build/handoff/zrop_func_1060_ss.sdc:53: not a plain command: proc corner_reference {clock side} { set means {} ...

The writer copied the proc that the layout stages use into the written file.
Commit 47fd762 leaves it out, as it leaves out the helper's source line, and
the release runs that had started on a2f3112 were stopped. Commit 47fd762
changes only the hand-off writer, so the release is made from it: a second
clean clone ran the whole sequence again (below).

::

   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   zrop: setup/func/SS 0.14382 ns (at least 0), l2_rdata[241] to u_core.u_l2_port.fill_beat_data[241]$_DFF_P_/D
   zrop-1200: setup/func/SS 0.033817 ns (at least 0), l2_rdata[241] to u_core.u_l2_port.fill_beat_data[241]$_DFF_P_/D
   zrop-1200: port_skew/func/SS/core_clk 0.025415 ns (at most 0.04165)
   zrop-1200: drop/VDD 0.83257 % (at most 2), 5.83 mV at clkbuf_leaf_15__06152_ (4.914, 48.87)
   check_scan_shift: PASS (chains 3 and 6 inverted by the QN outputs)
   check_abutment_budget: PASS (broadcast register to south output 213.5 ps, north input 173.5 ps)
   check_liberty_agreement: PASS (0.7 ps worst of 1,742 port paths per corner)
   make equivalence-final: EQUIVALENT

The record holds both rows of ``runs/signoff.csv`` (run release_3_1).

Port paths
----------

``make port-correlation`` against the sign-off run of ``zrop-1200``::

   port_correlation: PASS  setup ports: 100 closest endpoints (sign-off 33.8 to 56.8 ps), layout minus sign-off -3.2 to +0.6 ps, mean +0.4, worst -3.2, 0 over 5 ps
   port_correlation: NOTE  setup outputs: 100 closest endpoints (sign-off 69.5 to 103.6 ps), layout minus sign-off -8.9 to +1.7 ps, mean +1.2, worst -8.9, 4 over 5 ps
   port_correlation: NOTE  hold inputs: 100 closest endpoints (sign-off 18.9 to 24.6 ps), layout minus sign-off -8.1 to +0.0 ps, mean -0.2, worst -8.1, 1 over 5 ps
   port_correlation: NOTE  hold outputs: 100 closest endpoints (sign-off 36.2 to 43.9 ps), layout minus sign-off -8.7 to +1.5 ps, mean -1.7, worst -8.7, 47 over 5 ps

The 100 closest port endpoints at SS are all inputs, and the layout tool reads
them within 3.2 ps of sign-off. The outputs keep one reference register in
the layout stages (Run 22) and read up to 8.9 ps harsher.

Hold cells and spares
---------------------

``make hold-cells``::

   scan shift hops (SI)        212 cells     12.5 um2
   SRAM inputs                1072 cells     73.3 um2
   register data (D)          1424 cells     94.5 um2
   other pins                  333 cells     22.2 um2
   hold_cells: 3041 cells, 202.5 um2

The scan-path hold cells fell from 2,260 to 212, against the target of at
most 1,130. The other three classes grew by 461 cells and 27 um2, since the
repairs moved with the spares in place and the port paths timed as sign-off
times them. Utilization is 55.95% with the 84 spare groups (154.3 um2), SLVT
15.4%. The spare flops draw 0.11 mW at 943 ps and 0.13 mW at 833 ps, and the
spare gates and ties leak 0.001 mW at TT (``make power-groups``). The
floorplan check, run by hand on the final DEF, found every spare group whole,
fixed and within its tile::

   PASS  spare grid: 84 groups of 18 cells expected, 0 misses, each whole, fixed and within its tile

Release runs and hand-off
-------------------------

A second clean clone, of commit 47fd762, ran ``make signoff THREADS=8`` with
the record written (2,469 s): SIGNOFF PASS for ``zrop`` and ``zrop-1200``,
28 passed each, the own checks 7 of 7, EQUIVALENT, the same final DEF
(``a28f9c74...``) and a record equal to that of a2f3112. On that checkout::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (--release, 1,034 s)
   SIGNOFF PASS zrop-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release, 937 s)

``make handoff`` (about 17 minutes, beside the release runs) read back every
view. Each of the nine constraint files matched its source at its own corner
within 0.001 ps on the worst setup and hold slack and through each of the 873
ports, against 1.0 ps::

   check_handoff_sdc: ss 873 ports, setup and hold, 1743 figures timed, 0 beyond 1.0 ps, largest difference 0.0001 ps (hold from l2_rdata[101])
   check_handoff_sdc: func_1200 ss PASS
   check_same_pins: reading build/handoff/zrop.lef and flow/zrop_release_3_0_pins.lef
   PASS  877 pins with the same directions, uses and shapes
   handoff: every view read back

``make handoff-faults`` saw all nine bad inputs fail with their lines. CI
from a clean clone of 47fd762 passed 12 of 12 in 902 s.

Not run in this release: ``make model`` (no RTL change), and no DRC beyond
the sign-off command's sample of windows.
