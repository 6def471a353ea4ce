Quilt-ZROP release 1.1
======================

Release 1.1 adds the discard broadcast to release 1.0 of the ``zrop`` hard
macro. Broadcast op 2 now drops every tile of the slice without writing it
back, at the end of a render pass whose depth and stencil are not needed
afterwards. The change was made as a functional ECO on the routed release 1.0
database, so floorplan, pins, outline, macro placement, power grid and clock
tree are those of release 1.0. Release 1.0 still builds and signs off from the
same repository.

What changed
------------

* Function: op 2 (discard) as the Quilt-ZROP interface, sections Flush and
  clear and Where requests meet, specifies it. It is counted in STATUS bits
  7:4 like a flush or clear. Op 3 is still ignored and not counted.
* Layout: 52 cells added by the ECO, every one named ``eco_discard_*``, none
  removed, resized or moved, and 101 nets rerouted (run record Run 11).
* Scan: chain 5 has 758 flops instead of 757, and its output is no longer
  inverted. The other chains are unchanged.
* Views: the GDS, timing models, netlist, SPEF and constraints are written from
  the ECO layout. The LEF pins equal release 1.0's shape by shape, and the
  timing models have the same pins and arcs.
* Constraints: output delays count from the mean clock arrival itself in
  sessions that time one corner, so that OpenSTA reads the port budgets as
  they are meant (run record Run 10). The layouts of both releases are
  unchanged by it. The handed-off constraints are written as before.

How it is built
---------------

Release 1.1 is built from commit 0a49d4d. In a clean checkout of that commit,
``make signoff THREADS=8`` rebuilds and signs off release 1.0 and the ECO on
it, and ``make handoff`` writes the release 1.1 views, both byte for byte as
released. Later commits hold the release 1.1 RTL, bench and models as the
sources themselves, and no longer carry the ECO below.

The release 1.0 RTL and flow scripts are unchanged. The RTL change and the
changes of the reference model, bench, vectors and Murphi models are patches
in ``eco/``, which ``make discard-tree`` applies to a copy under
``build/discard/tree``. ``make discard-eco`` runs the ECO script
(``flow/discard_eco.tcl``) on the release 1.0 final database, and
``signoff/zrop_discard.toml`` signs it off with the same limits as release
1.0, a frozen table against the release 1.0 final DEF, and goals on the ECO's
size. ``make signoff`` builds and signs off both releases, with the own checks
and equivalence proofs on each layout, and ``make handoff`` writes the release
1.1 views (``make handoff HANDOFF_RELEASE=1.0`` those of release 1.0).

Hand-off files
--------------

``make handoff`` writes them into ``build/handoff``, with the same names and
contents as in release 1.0 (Quilt-ZROP release 1.0, section Hand-off files).
Each is read back as there, and the LEF is also compared pin by pin with
release 1.0's.

Known limitations
-----------------

Every limitation of release 1.0 stays (Quilt-ZROP release 1.0, section Known
limitations): the typical-only SRAM model and its empty GDS cell, DRC on a
sample of windows, LVS by metal trace, no antenna figures in the LEF. In the
sign-off comparison of the ECO netlist with the patched RTL, 661 of 18,221
compare points rest on random cycles; the project's own proofs (patched RTL
to patched synthesis, patched synthesis to ECO netlist register by register)
are complete. The mutant that survives in release 1.0 (design review, row
R16) survives in the patched copy. The Murphi message model leaves out runs
with commits and second broadcasts together (Quilt-ZROP model checking). The
bound on rerouted nets rests on one trial run.
