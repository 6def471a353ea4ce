Run 27: proof of the change, and the port reference shift
==========================================================

Proof
-----

Run 26 left the own proof of the changed netlist INCONCLUSIVE: with free
register matching against the patched RTL, the checker found no relation
between the registers. A first proof with registers paired by name against
the patched synthesis, the two spare flops of the new registers renamed in a
copy, also ended INCONCLUSIVE (exit 2), because 82 unused spare flops had no
partner and 25 compare points rest on them through the scan inputs::

   diagnosis: registers without partner (none found): candidate spare_0_0_flop1, ... and 74 more
   diagnosis: 25 points rest on registers without partner and were not compared in full
   INCONCLUSIVE

The checker's let-off for unread registers was refused for this design,
because it needs a reset on every register, and 5,584 of the 5,725 storage
cells have none. The reference copy now gets the 82 unused spare flops, each
with its data pin on a tie low as in the layout and with no load
(``scripts/reference_spares.py``). ``make writeback-equivalence-change`` on
the released change (final DEF ``935d64c5...``) then passes in 6.5 s::

   reference_spares: 82 unused spare flops added, each with no load
   compare points 13,072 compared, 0 differences
   EQUIVALENT, register by register
   constants: scan_en=0; control_rule: off (glitches on clocks and resets are not looked for)

With ``make writeback-equivalence-synth`` (the patched synthesis equal to the
patched RTL, EQUIVALENT) the chain from the changed layout to the patched RTL
is complete (plan, section Equivalence of the change).
``make writeback-equivalence-fault`` leaves out the eight connections of the
valid bits' shared end term (139 of 147 edits), routes that change (85 nets,
0 violations) and runs the same proof, which finds exactly the eight valid
registers::

   diagnosis: points that differ, with registers paired by name or behaviour (8):
     u_core.u_lookup.valid[0]$_DFFE_PP_:data, u_core.u_lookup.valid[1]$_DFFE_PP_:data, ... and 4 more
   NOT EQUIVALENT

Both ran on the main checkout's build of the release 3.2 layout; the release
run of 3.2.1 runs them again from a clean checkout (Run 28).

Port reference shift
--------------------

The worst setup path of the change read +0.5 ps at SS and -0.5 ps at TT
against release 3.1 (run release_3_2: +144.33 against +143.82 ps at SS,
+222.50 against +223.02 ps at TT), with no touched net on it. In both layouts
the path is the same input path (``l2_rdata[241]`` at SS, ``l2_wdata_ready``
at TT), and its data path and capture clock path have the same cells and
delays to 0.1 ps. Only the launch changed: an input delay counts from the
late clock arrival of a reference register, the register nearest the mean
clock arrival at that corner, and sign-off picked another one after the
change.

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 3.1 reference, arrival
     - Change reference, arrival
     - Slack change
   * - SS
     - ``gen_bank[4].u_slice.write_mask[11]``, 247.6 ps
     - ``u_l2_port.l2_wreq_addr[11]``, 247.1 ps
     - +0.5 ps
   * - TT
     - ``gen_bank[7].u_slice.last_row[13]``, 187.6 ps
     - ``gen_bank[1].u_slice.test_stored[54]``, 188.1 ps
     - -0.5 ps

The mean moved because the change's new wires run beside clock nets of the
east taps, which were extracted again with new coupling. No clock net was
rerouted (frozen clock_tree: 0 changes), but ``clock_tap_east_3``'s output
net reads 5.389 fF instead of 5.435 and ``clkbuf_0_clock_tap_east_3_net``'s
15.894 fF instead of 15.861 at SS. ``make writeback-reference-trace`` times
both layouts at SS and TT in a session of each corner and gives the mean
over the 5,422 core_clk registers::

   SS: mean 228.4020 ps before, 228.4119 ps after
   TT: mean 174.1881 ps before, 174.1945 ps after

The mean moves by 0.01 ps, and the registers nearest it lie within 0.01 ps of
it while their late arrivals spread over about 0.8 ps, so the reference, and
with it every input path's launch, steps by a few tenths of a ps. That
session picks other nearest registers than sign-off's own sessions do, since
the two means differ in the fourth decimal, so it shows the mechanism and
not sign-off's exact pick. The worst output paths, whose budgets count from
the mean as a number, moved by 0.01 ps (+179.50 to +179.51 ps at SS, +249.95
to +249.96 ps at TT).
