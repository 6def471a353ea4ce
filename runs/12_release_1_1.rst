Run 12: release 1.1 from a clean checkout
=========================================

This run is release 1.1. A fresh clone of commit 0a49d4d, with an empty
``build/``, ran four commands one after another on this machine:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8``
     - 1,223 s
     - SIGNOFF PASS for ``signoff/zrop.toml`` and ``signoff/zrop_discard.toml``,
       own checks 7 of 7 on each layout, floorplan check and equivalence
       proofs pass on both
   * - ``signoff run signoff/zrop.toml -j 8 --release``
     - 554 s
     - SIGNOFF PASS
   * - ``signoff run signoff/zrop_discard.toml -j 8 --release``
     - 528 s
     - SIGNOFF PASS
   * - ``make handoff``
     - 301 s
     - every release 1.1 view written and read back

``make signoff`` rebuilt synthesis and every layout stage of release 1.0, the
patched copy, its synthesis and register difference, the ECO and both GDS,
then ran each whole sign-off run with the own checks and proofs::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   EQUIVALENT
   SIGNOFF PASS zrop_discard: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 7 passed, 0 failed
   check_floorplan: PASS
   EQUIVALENT
   EQUIVALENT, register by register

Both release runs gave the same verdicts, with the record checks passing
against ``runs/signoff.csv`` of run discard_eco. The rebuilt final DEFs are
those of run discard_eco byte for byte: release 1.0
``f392920acff7888d84ccc469c29dc8ce`` (also that of release 1.0) and the ECO
``435bb2075971b5677af7e3e23a7813c5``, so every figure of run record Run 11
holds for this run.

``make handoff`` wrote the release 1.1 views from the ECO layout and read each
back: both constraint files in OpenSTA at SS, TT and FF, the abstract and each
timing model in OpenROAD, the LEF against the ECO DEF, the GDS in KLayout,
the north and south pins of the LEF, and every LEF pin against release 1.0's
(877 pins, the same shapes). The excerpts are ``runs/12_handoff.txt`` and ``runs/12_signoff_summary.txt``.

A second clean clone of the same commit ran the CI command (``.ci/run``) in
390 s: model tests of both releases, the bench with mutants and coverage of
both, flow through placement, floorplan checks and their bad cases,
equivalence of the placed netlist and early sign-off, 8 of 8 passed.

``make handoff-faults`` ran afterwards in the working build of the same
sources: all 6 read-backs failed on their bad inputs as expected, the new one
(a south pin moved one track from where release 1.0 has it) among them.

Not run here: ``make model`` (the Murphi models, outside CI; 4 min 9 s when
the models were written) and ``make check-faults``.
