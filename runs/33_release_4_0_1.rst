Run 33: release 4.0.1 (run release_4_0_1)
=========================================

A clean checkout of commit c756d47, with ``build/`` empty, ran ``make signoff
THREADS=8`` without ``--record``, then the sign-off command's release run of
both grades and ``make handoff``. The commit holds its own record: its
``runs/signoff.csv`` is release 4.0's, since the RTL, constraints and layout
scripts did not change. The flow rebuilt release 4.0's final DEF byte for byte
(MD5 c5f5d3f6...) in under four minutes of layout stages.

::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zrop-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   own-checks: 8 passed, 0 failed
   check-faults: scan_reset_request_kept failed as expected
   make signoff exit 0 after 2970 s

Both grades passed the record item against the committed record, which a
plain run of release 4.0's commit 16abc22 had failed (design review R52). The
own checks now include ``check-scan-reset`` (20 of 20 runs) and ``make
signoff`` runs its fault copy. ``make equivalence-final`` proved the routed
netlist equal to the RTL (EQUIVALENT, registers free, ``scan_en`` held at 0),
and the ten write-back fault copies failed as required. The release runs:

::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 1060 exit 0 after 1329 s
   SIGNOFF PASS zrop-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 1200 exit 0 after 1110 s
   handoff exit 0 after 1006 s

``make handoff`` read every view back: the LEF's 875 signal pins match the
layout, the GDS labels all 877 LEF pins, all 877 equal release 3.0's, and the
nine constraint files time every port within 0.001 ps of the source.

Every figure equals run release_4_0's: setup slack at SS +159.4 ps (943 ps)
and +49.4 ps (833 ps), hold +10.2 ps at FF and +23.2 ps at SS, port registers
20.5 ps from the mean, power 39.60 mW and 43.80 mW (36.49 pJ a cycle), drop
0.71% and 0.78%, coverage 99.8% of lines and 99.6% of branches, mutants 28 of
30 and 20 of 20. The bench had changed (the handshake runs, the copy check,
the ring phase by seed, the check of ``quad_ready`` before B and the edge case
runs), and the sign-off's bench, coverage and mutants passed with it.
Excerpts are in ``33_signoff_summary.txt``.

Other runs of this release
--------------------------

* CI from clean clones: 20 of 20 steps in 1,436 s with the steps one after
  another (commit 69f14f6), then 20 of 20 in 938 s with the simulation and
  layout lanes side by side (commit 524adcb).
* Mutants of seeds 2 to 5 on the final bench (``--only mutants --seed N``,
  three threads, 293 to 391 s each): 29 of 30 and 20 of 20, 29 of 30 and 19
  of 20, 29 of 30 and 18 of 20, 30 of 30 and 19 of 20, the same counts as
  before the bench changed.
* DRC over the die: run drc_windows (Run 32).
* ``make model`` took 3 min 54 s on the model's own commit af92adf, at a load
  of 10 to 12, and was not run again here.

What failed on the way
----------------------

No sign-off run of this release failed. Two bench weaknesses were found and
fixed before the release commit: every run had the same ring clock phase
(R48), and the pipeline model's rule that starts a test with ``quad_ready``
still high passed the bench until the bench checked the cycle before B
(R49). The first version of the scan and reset check accepted either outcome
after the core reset alone, and now requires no test after a load of all
ones and exactly one after the load with the request pending.
