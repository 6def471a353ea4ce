Quilt-ZROP release 1.0
======================

Release 1.0 is the first hand-off of the ``zrop`` hard macro to chip
integration. It is built from commit 0ae5e49, and its figures come
from run release_1_0, which rebuilt that commit from a clean checkout. The
run passed ``make signoff`` (SIGNOFF PASS, the seven own checks and the
equivalence of the routed netlist with the RTL), the sign-off command's
release run, and ``make handoff`` with every read-back. You rebuild it from a
clean checkout of that commit with ``make signoff THREADS=8`` and ``make
handoff``.

Contents
--------

The repository holds the design and everything that rebuilds it:

* the RTL (``rtl/``, top ``zrop``, 16 test lanes) and the self-checking bench
  (``tb/``) with its vectors from the bit-exact reference model (``model/``)
* the Murphi models of the message protocol and the pipeline (``formal/``)
* the constraints of the functional and scan shift modes (``constraints/``)
* synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO
  and final stages (``flow/``, with the tool command lines in ``tools/``)
* the sign-off configuration and the specification's limits (``signoff/``)
* the project's own checks and their bad inputs (``scripts/``,
  ``tests/cases/``)
* the specification, plan, design review and integration notes (``doc/``)
  and the run records (``runs/``)

Hand-off files
--------------

``make handoff`` writes them into ``build/handoff``. The Quilt-ZROP integration
notes, section Hand-off views, say how each is built and read back.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``zrop.gds``
     - Layout on M1 to M7, SRAM cells empty
   * - ``zrop.lef``
     - Abstract with pins, M7 supply pins and obstructions
   * - ``zrop_ss.lib``, ``zrop_tt.lib``, ``zrop_ff.lib``
     - Timing models at SS, TT and FF
   * - ``zrop.v``
     - Routed netlist with scan
   * - ``zrop.spef``
     - Parasitics of the routed macro
   * - ``zrop_func.sdc``, ``zrop_shift.sdc``
     - Standalone constraints of both modes
   * - ``zrop.pins``
     - Pin order file

Known limitations
-----------------

* The SRAM (``fakeregfile_128x64``) has a typical Liberty view only and no
  layout. Its timing at SS and FF is the typical view with a 10% derate, and
  every power and drop figure rests on it, so these figures are estimates.
  The GDS holds the SRAM as an empty cell.
* The sign-off command runs the kit's DRC deck on 36 of the die's 165 windows
  of 10 um. LVS traces metal and vias to the cells' pins and extracts no
  devices, because the kit has no LVS deck. The SRAM is a black box in both.
* In the comparison of the routed netlist with the RTL, 668 of 18,218
  compare points rest on 20,000 random cycles instead of a proof. The
  project's own equivalence proof of the same netlist holds ``scan_en`` at 0.
* The message model checks quads that only test with commits left out,
  because with both it ran past five minutes (Quilt-ZROP model checking).
* One mutant survives the bench, ``valid[5]`` stuck at 1 where a clear sets
  the flags. No port can see it (the Quilt-ZROP design review, row R16).
* The timing models leave out the derates, which the chip applies, and the
  exceptions between ``core_clk`` and ``ring_clk``, which no port path
  crosses.
