Run 26: release 3.2 from a clean checkout
=========================================

A clean clone of commit 855665d, with ``build/`` empty, ran ``make signoff
THREADS=8`` with the record written for all four configurations (16:57 to
18:40 on a machine shared with CI). It rebuilt release 3.1 (final DEF
``a28f9c74...``, as in Run 23), signed off ``zrop`` and ``zrop-1200``, ran the
own checks and the equivalence proof of release 3.1, and then the change:
the patched copy, its synthesis, the patch check and edit list, the metal-only
change (final DEF ``935d64c5...``, equal to the main checkout's), both change
configurations, the own checks and the floorplan check on the changed layout
and the two proofs of the change. Excerpts stand in
``runs/26_signoff_summary.txt``.

An earlier clean run of 05f1814 was stopped before its change stage: its
patch took the core reset from the reset register's own output, where the
plan asks for a buffer of the reset's tree. Commit 855665d takes the inverters
with the fewest loads for their drive. The change then touches 83 nets
instead of 86 and moves three neighbours instead of seven (none a clock
net), 86 nets rerouted in all.

::

   SIGNOFF PASS zrop: 28 passed
   SIGNOFF PASS zrop-1200: 28 passed
   writeback_patch: 30 spares in 12 groups, farthest 18.0 um, deepest 5 levels
   Change: 86 nets rerouted, 83 of them touched by the edits and 3 others
   SIGNOFF PASS zrop_writeback: 29 passed
   SIGNOFF PASS zrop_writeback-1200: 29 passed
   own-checks: 7 passed, 0 failed   (release 3.1 and the changed layout)
   writeback-equivalence-synth: EQUIVALENT
   writeback-equivalence-change: INCONCLUSIVE, no relation between the registers found

The same checkout then ran the sign-off command's release run of both change
configurations (SIGNOFF PASS, 30 passed each, the record compared) and ``make
handoff`` from the changed layout (every view read back, the nine constraint
files within 1.0 ps at their corners, all 877 LEF pins equal to release
3.0's).

The failed proof
----------------

``make writeback-equivalence-change`` proves the changed netlist against the
patched RTL with registers matched freely, as release 3.1's final netlist is
proved. The checker found no relation between the registers and suggested
naming the reset; the same proof with ``core_rst_n`` and ``ring_rst_n`` named
was stopped without an answer after 25 minutes. The first routing (Run 25)
had ended the same way, which was read as a pass at the time. The netlist is
covered by sign-off's equiv (5,627 of 5,627 next states equal to the patched
synthesis), by ``make writeback-equivalence-synth`` (patched synthesis equal
to the patched RTL) and by sign-off's rtl check (676 of 5,627 next states on
64 random runs of 20,000 cycles, no difference). The proof stays a failing
check on the pending list, and ``make signoff`` exits with an error after it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zrop_writeback`` (943 ps)
     - ``zrop_writeback-1200`` (833 ps)
   * - setup SS / TT / FF
     - +144.3 / +222.5 / +261.3 ps
     - +34.3 / +112.5 / +151.3 ps
   * - hold FF
     - +12.8 ps
     - +12.8 ps
   * - power, energy per cycle
     - 38.99 mW, 36.77 pJ
     - 43.13 mW, 35.92 pJ
   * - drop VDD / VSS
     - 0.75% / 0.71%
     - 0.83% / 0.80%
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 86
     - the same layout
   * - patched bench: coverage, mutants
     - 99.8% lines, 99.5% branches; 28 of 30, 19 of 20
     - the same bench

Release 3.1's figures in the same run equal those of Run 23.
