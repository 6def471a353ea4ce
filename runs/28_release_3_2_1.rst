Run 28: release 3.2.1 from a clean checkout
===========================================

A clean clone of commit 304d8f8, with ``build/`` empty, ran ``make signoff
THREADS=8`` with the record written for all four configurations (22:28 to
23:48, 4,791 s, on a machine that ran CI beside it). It rebuilt release 3.1
(final DEF ``a28f9c74...``) and the change (final DEF ``935d64c5...``), both
byte for byte those of run release_3_2, signed off all four configurations,
ran the own checks on both layouts, the proof of release 3.1 and the two
proofs of the change, and the proof on the change without the valid bits'
end term. It exited 0. Excerpts stand in ``runs/28_signoff_summary.txt``.

::

   SIGNOFF PASS zrop: 28 passed
   SIGNOFF PASS zrop-1200: 28 passed
   SIGNOFF PASS zrop_writeback: 29 passed
   SIGNOFF PASS zrop_writeback-1200: 29 passed
   own-checks: 7 passed, 0 failed   (release 3.1 and the changed layout)
   make writeback-equivalence-synth: EQUIVALENT
   make writeback-equivalence-change: EQUIVALENT, register by register
   make writeback-equivalence-fault: NOT EQUIVALENT; no_end_term failed as expected
   make signoff rc=0 after 4791 s

The same checkout then ran the sign-off command's release run of both change
configurations, SIGNOFF PASS with 30 passed each and the record compared
(18 and 19 items), in 923 s and 1,117 s, and ``make handoff`` from the
changed layout in 1,241 s: every view read back, the nine constraint files
within 1.0 ps at their corners, all 877 LEF pins equal to release 3.0's. ``make writeback-slacks`` and
``make metal-change-layers`` in the same checkout gave the release 3.2
figures: worst patched D pin +112.7 ps setup at SS and +35.6 ps hold at FF,
and the same 12 of 38 GDS layers differing. CI (``.ci/run``) on a clean clone of
the same commit passed 15 of 15 steps in 1,056 s.

Every figure equals run release_3_2's: setup +144.3 / +222.5 / +261.3 ps at
943 ps and +34.3 / +112.5 / +151.3 ps at 833 ps, hold +12.8 ps at FF, 38.995
and 43.126 mW, 35.92 pJ per cycle at 833 ps, drop 0.75% and 0.83%, frozen
items 0 changes, 86 nets rerouted. The patched bench gave 99.8% lines and
99.5% branches, 28 of 30 and 19 of 20 mutants, with the three new cases in
its ``discard`` run.

What was not run
----------------

``make writeback-faults`` and the patched copy's gating runs and pulse count
ran in the CI run of the same commit (10 passed, 0 failed; gating runs and
pulse count PASS), not in this run, because ``make signoff`` does not call
them. ``make model-writeback`` was not run
again: the message model did not change.
