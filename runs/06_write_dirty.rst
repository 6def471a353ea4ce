Run 06: dirty on write, frozen outline
======================================

This run is the signed-off layout of the design as it now stands (commit
b113b0c). It follows one RTL change after the freeze and the fixing of the
outline.

Cause
-----

Every quad that hit a slot used to mark it dirty, so a tile that was only
tested, as in a depth-test pass with writes off, was written back to L2 in
full (8 KB) when it was evicted. The reason for the change came from a review
of the cache rules, not from a report. The write stage now marks the slot
dirty only when the quad writes at least one bit. The reference model, its
tests, the bench vectors and the message model follow the same rule, and the
previous RTL fails the bench's miss and ready runs on the new vectors.

The floorplan used to size the width from the synthesized area at every
run, so an RTL change moved the outline. The width is now a setting fixed at
the value that the rule gave for the frozen RTL, 100.224 um, and the
floorplan check holds the die to it.

Result
------

A clean clone of commit edacf99 (the same layout, byte for byte, as b113b0c)
ran ``make signoff``. Everything passed except the record check, because the
wire length moved by 2.5% against the figures recorded for run 04::

   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 3.1371e+05, recorded as 3.0606e+05 (within 6.12e+03)

The sign-off run was then repeated on the same layout with ``--record``, and
passed (``runs/06_signoff_summary.txt`` keeps its summary lines)::

   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 06
   * - synthesized cells
     - 31,905
     - 32,207
   * - placed cells
     - 39,647
     - 40,151
   * - die
     - 99.684 x 144.000 um
     - 100.224 x 144.000 um
   * - utilization
     - 55.94%
     - 55.97%
   * - setup slack at SS
     - +24.3 ps
     - +31.7 ps
   * - hold slack at FF
     - +6.9 ps
     - +11.6 ps
   * - insertion and skew at SS (own check)
     - 270.3 and 62.5 ps
     - 255.0 and 58.0 ps
   * - north input to register at SS (own check)
     - 277.4 ps
     - 328.1 ps
   * - static drop
     - 0.90%
     - 0.96%
   * - SLVT share
     - 4.5%
     - 7.2%
   * - wire length
     - 306,060 um
     - 313,708 um

The north-input path now uses all but 1.9 ps of its 330 ps. Its hold repair
against the -40 ps minimum input delay adds delay at the fast corner, and the
same cells are slower at SS. The path passes its budget, with little margin.
The final routed netlist is proved equal to the RTL, and all seven own
checks pass on this layout.

Clean rebuild
-------------

With the recorded figures committed, a fresh clone of commit e331343 ran
``make signoff`` from an empty ``build/``. It rebuilt the same layout and
passed every check, the record included, then the own checks and the
equivalence proof of the final netlist::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   EQUIVALENT
