Quilt-ZROP release 4.0
======================

Release 4.0 gives the ``zrop`` hard macro a memory test of its eight tile
cache banks, started with a ring write to BIST_CTRL and read in BIST_RESULT,
and run at the functional clock of each speed grade. The banks sit inside the
macro, where the chip's memory test cannot reach them and scan does not test
their bit cells, so every instance now tests its own. Release 3.2's
write-back is part of the sources. Ports, pins, outline, SRAMs, both speed
grades and every limit stay, and every LEF pin equals release 3.0's, so a
chip can take release 4.0 in place of release 3.2 without changing its
column, its grid or its ring packets. Release 4.0 is a new base layout, so
every mask changes. The release is built from commit 16abc22, and its
figures come from run release_4_0, which rebuilt that commit from a clean
checkout.

What changed
------------

* Function: two ring registers, BIST_CTRL (0x0C) and BIST_RESULT (0x0D),
  which read 0 in earlier releases. A test runs March C- over a solid and a
  checkerboard background and one mask element on all eight banks, compares
  64 bits of every bank at every read, and takes exactly 3,077 ``core_clk``
  cycles from the quad boundary at which it starts to done, at both grades
  (Quilt-ZROP interface, section Memory test). The tiles are lost, as by a
  discard.
* Write-back: release 3.2's patches are in the RTL, reference model, bench,
  vectors and message model. ``make fold-equivalence`` proved the synthesis
  of the folded sources equal to release 3.2's patched synthesis register by
  register (run fold), and the two netlists were identical byte for byte.
* RTL: the test drives the banks through the fill and evict paths, ahead of
  their registers, and compares from the L2 write data head register four
  banks a cycle. The bank clock gates take the test's enables, so a bank
  pulses only at a test operation (1,408 reads and 1,408 writes a test).
  ``zrop_bist_ctrl``, ``zrop_bist_compare`` and ``zrop_bist_ring`` are new.
* Layout: the test's core registers stand in a placement region over the east
  strip, beside the fill and evict engine. The hold repairs keep nothing in
  hand at ends that meet the 10 ps hold margin, where the layout tool used to
  pad every narrow end against coupling (run hold_padding), which recovered
  111 um2 of hold cells and pays for the test.
* Bench: the SRAM model takes one fault a run in one bank, of eight kinds, by
  plusargs. Two of the twelve runs end with a test, and the full fault list,
  the exact count at both periods and every case of the specification stand
  in the memory test runs beside the gating runs (Quilt-ZROP memory test
  bench).

Before and after
----------------

Release 3.2 is run release_3_2_1 (commit 304d8f8, the write-back change on
the release 3.1 layout). Power, drop and every path that touches the SRAM
are estimates on the typical-only SRAM model. Insertion, skew, hold cells and
the area breakdown come from the project's own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 4.0
   * - setup slack SS / TT / FF at 943 ps (``zrop``)
     - +144.3 / +222.5 / +261.3 ps
     - +159.4 / +234.2 / +267.7 ps
   * - setup slack SS / TT / FF at 833 ps (``zrop-1200``)
     - +34.3 / +112.5 / +151.3 ps
     - +49.4 / +124.2 / +157.7 ps
   * - hold slack FF / TT / SS, both grades
     - +12.8 / +19.9 / +36.7 ps
     - +10.2 / +16.6 / +23.2 ps
   * - shift mode setup at SS, hold at FF
     - +657.1 ps, +12.8 ps
     - +609.1 ps, +10.2 ps
   * - closest path at 833 ps, SS
     - ``l2_rdata[241]`` into ``fill_beat_data``
     - ``l2_rdata[223]`` into ``fill_beat_data``, through the test's
       background gate
   * - port registers from the mean, SS / TT / FF
     - 25.4 / 19.9 / 17.5 ps
     - 20.5 / 16.5 / 14.7 ps (limit 41.6 ps at 833 ps)
   * - insertion / skew, SRAM pins counted, SS / TT / FF
     - 250.0 / 45.8, 193.3 / 39.3, 163.7 / 36.8 ps
     - 239.3 / 46.8, 184.2 / 36.9, 155.9 / 32.7 ps
   * - utilization (56% +- 0.5)
     - 55.95%
     - 56.38%
   * - placed standard cells
     - 39,249
     - 39,096
   * - memory test, registers and gates
     - none
     - 91 registers (33.0 um2) and 585 gates (53.3 um2), 86.3 um2
   * - hold cells: scan hops, SRAM inputs, register data, other
     - 212, 1,072, 1,424, 333
     - 101, 360, 470, 286
   * - all hold cells
     - 3,041, 202.5 um2
     - 1,217, 91.2 um2
   * - spare cells
     - 1,512, 154.3 um2
     - 1,512, 154.3 um2
   * - SLVT share (limit 32%)
     - 15.4%
     - 19.5%
   * - static drop at 943 / 833 ps, worst rail
     - 0.75% / 0.83%
     - 0.71% / 0.78%
   * - power at 943 ps, energy per cycle, test idle
     - 38.99 mW, 36.77 pJ
     - 39.60 mW, 37.35 pJ
   * - power at 833 ps, energy per cycle, test idle
     - 43.13 mW, 35.92 pJ
     - 43.80 mW, 36.49 pJ (goal 40.5 pJ)
   * - memory test registers' power at 943 ps, test idle
     - none
     - 0.06 mW
   * - memory test, cycles from the boundary to done
     - none
     - 3,077 (2.90 us at 943 ps, 2.56 us at 833 ps)
   * - scan chains 0 to 6, chain 7
     - 772, 778, 770, 769, 776, 774, 775, 254
     - 786, 780, 782, 782, 782, 786, 780, 281 (chain 7 inverted)
   * - bench coverage, lines and branches; mutants
     - 99.8%, 99.5%; 28 of 30, 19 of 20
     - 99.8%, 99.6%; 28 of 30, 20 of 20
   * - hit latency, throughput
     - 4 cycles, 1 quad per cycle
     - 4 cycles, 1 quad per cycle

The setup slack grew at both grades although the test put a background gate
into every ``l2_rdata`` path, because that gate gives those paths the delay
that hold cells used to give: the hold cells on register data pins fell from
1,424 to 470. Hold slack is closer to its margin than before, since nothing is
padded beyond the 10 ps the repair aims for. The SLVT share rose from 15.4% to
19.5%, within its limit of 32%. A first layout of the same RTL without the
test's region had 13.8%, so the rise comes from the repairs of the paths that
the region lengthened.

Area
----

The plan counted 76.4 um2 for the test before the RTL. Synthesis of the test's
modules with the hierarchy kept gave 31.3 um2 for the controller, 16.7 for the
compare and 10.9 for the ring side, and the flat synthesis about 90 um2 in all
with the background gates, synchronizers and control terms. The controller
has 60 flops where the count had about 32, because 27 of them carry each
read's enables, row and expected word over the five edges from issue to its
compare. In the layout the test's registers and the gates that feed only them
take 86.3 um2 (``make area-breakdown``), which leaves out the few gates that the
test shares with the fill and evict paths. The hold repair gave back 111.3 um2
against release 3.2, well over the 20 um2 that the plan asked for, and the
utilization of 56.38% leaves 16.2 um2 below the bound.

Hand-off files
--------------

``make handoff`` writes the same files as release 3.1 from the release 4.0
layout: ``zrop.gds``, ``zrop.lef``, ``zrop.v``, ``zrop.spef``, ``zrop.pins``,
``zrop_ss.lib``, ``zrop_tt.lib``, ``zrop_ff.lib`` and the nine constraint
files, each read back, and every LEF pin compared with release 3.0's. The
integration notes give the chip's test sequence, the test's time at both
grades and how to read the result, and say that both resets follow scan
before functional use.

Not changed, and limits that stay
---------------------------------

The earlier limits stay: DRC on a sample of windows, LVS as a metal trace,
the typical-only SRAM model, the empty SRAM GDS, no antenna figures in the
LEF, and no structure allow entry for the spares. The README lists what is
open.
