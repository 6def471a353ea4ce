Run 05: clean rebuild and sign-off of commit 588e38d
====================================================

This run checked that the signed-off layout is rebuilt from committed files
alone. A fresh clone of commit 588e38d, with an empty ``build/``, ran
``make signoff THREADS=8``: synthesis, floorplan, power grid, scan, placement,
clock tree, routing, ECO, final and GDS, then the whole sign-off run and the
project's own checks.

Result
------

The rebuilt final DEF is identical, byte for byte, to the one of run 04, and
the sign-off run passed with the record check now comparing against
``runs/signoff.csv``::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=14354 ... setup_slack_ns=0.024315 hold_slack_ns=0.006882 ...
   own-checks: 7 passed, 0 failed

The layout stages took about two minutes and the sign-off run about ten on
this machine. The equivalence proof of the final routed netlist against the
RTL (``make equivalence-final``, added to ``make signoff`` after this commit)
was run on the same layout in the working tree and passed with ``scan_en``
held at 0.

What was not checked
--------------------

The sign-off command's notes stand as in run 04: DRC on 36 of 150 windows,
LVS by metal trace without device extraction, the SRAM as a black box, and
SRAM power and timing from a typical-only model.
