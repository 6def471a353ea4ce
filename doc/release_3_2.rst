Quilt-ZROP release 3.2
======================

Release 3.2 makes broadcast op 3 of the ``zrop`` hard macro a write-back:
every valid dirty slot is written to L2 and marked clean, and every slot
keeps its tile (Quilt-ZROP interface, section Flush and clear). The change is
made in metal only, on the routed database of release 3.1, with the spare
cells that release 3.1 placed for it. No cell is added, removed, moved or
resized, filler cells included. Ports, pins, outline, SRAMs, both speed grades
and every limit of release 3.1 stay. The release is built from commit
855665d, and its figures come from run release_3_2, which rebuilt that
commit from a clean checkout.

What changed
------------

* Function: op 3 writes back every valid dirty slot in slot order, marks it
  clean and keeps every slot valid, and the broadcast count moves when it is
  complete. Waiting broadcasts act in the order flush, clear, discard,
  write-back. Releases 1.0 to 3.1 pass op 3 south and ignore it.
* RTL: a pending bit and a mode bit in the cache controller, and the lookup
  keeps its valid bits at the end of a write-back. The release 3.1 RTL stays
  in ``rtl/``; the change is ``eco/01_writeback_rtl.patch``, with the
  reference model, bench and message model patches beside it, and ``make
  writeback-tree`` applies them to a copy.
* Layout: 30 spare cells of release 3.1 are wired into the logic (28 gates
  and two spare flops, which hold the new registers and keep their places on
  the scan chains and clock leaves). 83 nets are touched, 28 spare output
  nets removed, and the router rerouted 86 nets, three of them neighbours
  that it moved. Every other wire of release 3.1 stays.
* Views: every view is written from the changed layout. Every LEF pin equals
  release 3.0's, shape by shape, and the timing models have the same pins.

Before and after
----------------

Release 3.1 is run release_3_1 (commit 47fd762). Power, drop and every path
that touches the SRAM are estimates on the typical-only SRAM model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - setup slack SS / TT / FF at 943 ps (``zrop``, ``zrop_writeback``)
     - +143.8 / +223.0 / +261.2 ps
     - +144.3 / +222.5 / +261.3 ps
   * - setup slack SS / TT / FF at 833 ps (``zrop-1200``,
       ``zrop_writeback-1200``)
     - +33.8 / +113.0 / +151.2 ps
     - +34.3 / +112.5 / +151.3 ps
   * - hold slack FF / TT / SS, both grades
     - +12.8 / +19.9 / +36.7 ps
     - +12.8 / +19.9 / +36.7 ps
   * - shift mode setup at SS, hold at FF
     - +657.1 ps, +12.8 ps
     - +657.1 ps, +12.8 ps
   * - worst setup at a patched D pin, 833 ps, SS, register paths
     - +148.8 ps (``quad_ready``)
     - +112.7 ps (``quad_ready``)
   * - power at 943 ps, energy per cycle
     - 38.99 mW, 36.77 pJ
     - 38.99 mW, 36.77 pJ
   * - power at 833 ps, energy per cycle
     - 43.12 mW, 35.92 pJ
     - 43.13 mW, 35.92 pJ (goal 40.5 pJ)
   * - static drop VDD / VSS at 943 ps
     - 0.75% / 0.71%
     - 0.75% / 0.71%
   * - static drop VDD / VSS at 833 ps
     - 0.83% / 0.80%
     - 0.83% / 0.80%
   * - port registers from the mean, SS / TT / FF
     - 25.4 / 19.9 / 17.5 ps
     - 25.4 / 19.9 / 17.5 ps
   * - insertion / skew at SS, SRAM pins counted
     - 250.0 / 45.9 ps
     - 250.0 / 45.8 ps
   * - placed standard cells, utilization, SLVT share
     - 39,249, 55.95%, 15.4%
     - 39,249, 55.95%, 15.4%
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 110)
     -
     - 86
   * - spare cells used
     -
     - 30 of 1,512, in 12 of 84 groups
   * - scan chains 0 to 6, chain 7
     - 772, 778, 770, 769, 776, 774, 775, 254
     - the same
   * - hit latency, throughput
     - 4 cycles, 1 quad per cycle
     - 4 cycles, 1 quad per cycle

The closest paths of both grades are the same as in release 3.1 (an
``l2_rdata`` input into the fill beat register). The worst paths at SS read 0.5 ps more than in
release 3.1 at both grades, and those at TT (``l2_wdata_ready`` into the
write data buffer) 0.5 ps less. None of them has a touched net. The input
delays count from a reference register nearest the mean clock arrival of
each corner, the new wires beside the east clock taps moved that mean by
0.01 ps, and another register became the nearest, with a late arrival 0.5 ps
earlier at SS and 0.5 ps later at TT (run record Run 27). The power figures differ from release
3.1 by less than 0.01 mW, because the workload sends no write-back and the
two spare flops were already clocked.

Masks
-----

``make metal-change-layers`` compares the GDS of release 3.1 and of the
change layer by layer (``scripts/gds_layers_diff.py``). Twelve layers differ,
so the revision costs twelve masks:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, release 3.1
     - Shapes, release 3.2
     - Differences
   * - M2 (20/0)
     - 526,218
     - 526,485
     - 325
   * - V1 (21/0)
     - 1,369,385
     - 1,369,421
     - 286
   * - V2 (25/0)
     - 186,173
     - 186,321
     - 444
   * - M3 (30/0)
     - 376,044
     - 376,559
     - 346
   * - V3 (35/0)
     - 74,475
     - 74,657
     - 288
   * - M4 (40/0)
     - 159,427
     - 159,970
     - 247
   * - V4 (45/0)
     - 49,968
     - 50,131
     - 231
   * - M5 (50/0)
     - 92,637
     - 93,123
     - 182
   * - V5 (55/0)
     - 17,895
     - 17,988
     - 145
   * - M6 (60/0)
     - 37,724
     - 37,900
     - 88
   * - V6 (65/0)
     - 22,911
     - 22,934
     - 41
   * - M7 (70/0)
     - 13,639
     - 13,673
     - 18

The other 26 layers, the base layers, the pin and label layers and M1
included, are identical. M1 holds 36 more shapes in the change's GDS, all
inside M1 shapes that were already there, so its geometry and mask are
unchanged.

Spare cells used and left
-------------------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
     - Left
   * - ``AO22x1``
     - 9
     - 75
   * - ``AOI22x1``
     - 1
     - 83
   * - ``OR2x2``
     - 7
     - 161
   * - ``AND2x2``
     - 5
     - 163
   * - ``NOR2x1``
     - 4
     - 164
   * - ``NAND2x1``
     - 2
     - 166
   * - ``SDFHx1`` (spare flop)
     - 2
     - 82
   * - ``INVx1``, ``BUFx2``
     - 0
     - 168 each
   * - ``XOR2x1``
     - 0
     - 84

By group (column_row): 2_11 two ``OR2x2``; 2_12 two ``OR2x2``, two
``AND2x2``, one ``NOR2x1`` and one ``NAND2x1``; 3_11 the ``AOI22x1`` and the
``AO22x1``; 3_12 one ``OR2x2`` and one ``AND2x2``; 4_10 one ``NAND2x1`` and
the ``AO22x1``; 4_11 the flop (``writeback_pending``), two ``NOR2x1``, one
``OR2x2`` and the ``AO22x1``; 4_12 the flop (``writeback_mode``), two
``AND2x2``, one ``OR2x2``, one ``NOR2x1`` and the ``AO22x1``; 4_13 and 5_10
to 5_13 the ``AO22x1`` each. The other 72 groups are untouched. The Quilt-ZROP
design plan (section Release 3.2) lists each gate with its spare.

Hand-off files
--------------

``make handoff`` writes the same files as release 3.1 from the changed
layout: ``zrop.gds``, ``zrop.lef``, ``zrop.v``, ``zrop.spef``, ``zrop.pins``,
``zrop_ss.lib``, ``zrop_tt.lib``, ``zrop_ff.lib`` and the nine constraint
files ``zrop_func_1060_<corner>.sdc``, ``zrop_func_1200_<corner>.sdc`` and
``zrop_shift_<corner>.sdc``. Every view is read back, and every LEF pin is
compared with release 3.0's. ``make handoff HANDOFF_RELEASE=3.1`` writes
release 3.1's views from its own layout.

Limitations
-----------

The limits of release 3.1 stay: DRC on a sample of windows, LVS by a trace of
the metal, a typical-only SRAM model for every SRAM figure, an empty SRAM
cell in the GDS and no antenna figures in the LEF. ASAP7 has no antenna
rules, so no antenna check or repair applies to the new wires. The bench in
``tb/`` is release 3.1's and does not send a write-back; the write-back's
bench is the patched copy, which sign-off of ``zrop_writeback`` runs.

Release 3.2.1
-------------

Release 3.2.1 is the layout of release 3.2, byte for byte (final DEF
``935d64c5...``), with the proof and bench cases that release 3.2 lacked. Its
commit is 304d8f8, and run release_3_2_1 rebuilt it from a clean checkout.
Every figure of release 3.2 above stands.

* Proof: release 3.2's own proof of the changed netlist against the patched
  RTL ended INCONCLUSIVE. Release 3.2.1 proves the changed netlist equal to
  the patched synthesis register by register, with the two spare flops that
  hold new registers renamed in a copy and the unused spare flops added to
  the reference (``make writeback-equivalence-change``), and the patched
  synthesis equal to the patched RTL (``make writeback-equivalence-synth``).
  Both end EQUIVALENT, and ``make writeback-equivalence-fault`` shows the
  first failing on a change without the valid bits' end term. ``make
  signoff`` exits 0.
* Bench: the patched copy's ``discard`` run gains a second op 3 at the start
  edge of the first one's sequence, the exact edge of the count of a
  write-back of no tile, and STATUS bit 0 for a pending write-back alone.
  Four more fault copies fail on them (10 of 10).
* Documents: the specification states that the synchronizers of STATUS
  sample core registers directly, and the 0.5 ps shift of the worst paths
  against release 3.1 is traced to the port reference register (run record
  Run 27).

Earlier releases
----------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Rebuild
   * - 1.0
     - 0ae5e49
     - ``make signoff THREADS=8`` and ``make handoff`` in a clean checkout
   * - 1.1
     - 0a49d4d
     - the same
   * - 2.0
     - 681ffab
     - the same
   * - 3.0
     - 2810331
     - the same
   * - 3.1
     - 47fd762
     - the same, or ``make signoff`` and ``make handoff HANDOFF_RELEASE=3.1``
       in a checkout of this release
