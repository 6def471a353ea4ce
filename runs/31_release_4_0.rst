Run 31: release 4.0 (run release_4_0)
=====================================

A clean checkout of commit 16abc22, with ``build/`` empty, ran ``make signoff
THREADS=8`` with the record written, then the sign-off command's release run
of both grades and ``make handoff``. Synthesis gave 32,392 cells, 5,675 of them
registers, 6,653.2 um2 with the SRAMs (release 3.2's patched synthesis: 31,272
cells, 6,525.6 um2). The final DEF (MD5 c5f5d3f6...) equals the one that the
working build of the same sources wrote.

::

   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff rc=0 after 2405 s

The record item wrote the figures of each grade to ``runs/signoff.csv``. The
release runs then compared them:

::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 943 rc=0 after 943 s
   SIGNOFF PASS zrop-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release 833 rc=0 after 886 s
   handoff rc=0 after 899 s

``make handoff`` read every view back: the LEF's 875 signal pins match the
layout, the GDS labels all 877 LEF pins, all 877 equal release 3.0's, and the
nine constraint files time every port within 0.001 ps of the source. The
own checks passed 7 of 7, ``make equivalence-final`` proved the routed netlist
equal to the RTL (EQUIVALENT, registers free, ``scan_en`` held at 0), and the
ten write-back fault copies failed as required. Excerpts are in
``31_signoff_summary.txt``.

How the layout got there
------------------------

The first layout with the memory test (same RTL, hold repairs without
padding, run hold_padding) met every limit, but its placer spread the test's
core registers from x 20 um (the result and row registers, pulled toward the
ring that copies them) to x 89 um, and put the sequencer in the east band.
The plan puts the test in the east strip, so its core registers now stand in
a placement region of x 86.0 to 98.6 um and y 40 to 110 um, which admits other
cells too. With the region the utilization rose from 56.22% to 56.38% and the
SLVT share from 13.8% to 19.5%, from the repairs of the paths that it
lengthened, and the layout tool's setup after the ECO rose from 13.7 to
34.5 ps at 833 ps. A sign-off check of the first layout at 833 ps (slack,
clocks, electrical, crossings and the structural items) passed with +18.1 ps
of setup, and this one reads +49.4 ps.

Area breakdown
--------------

``make area-breakdown`` and ``make hold-cells`` on the final layout:

::

   memory test, registers       91 cells      33.0 um2
   memory test, gates          585 cells      53.3 um2
   hold cells                 1217 cells      91.2 um2
   spares                     1512 cells     154.3 um2
   other cells               35691 cells    5182.0 um2
   all standard cells        39096 cells    5513.9 um2
   scan shift hops (SI)        101 cells       6.1 um2
   SRAM inputs                 360 cells      28.2 um2
   register data (D)           470 cells      32.4 um2
   other pins                  286 cells      24.5 um2

The test's gates are those whose every load is a test register or gate, and
the 256 background gates on the fill beat register, so the gates that the test
shares with the fill and evict paths are not counted. The write-back is not
split out, because its logic shares the cache controller's gates; the plan
estimates it at about 3 um2. The hold cells fell by 111.3 um2 against release
3.2.

Power by group at 943 ps with the test idle: the test's 89 registers take
0.06 mW of 39.60 mW, and the hold buffers 0.27 mW.

Not run here
------------

``make model`` (4 min 24 s on the merged sources, run by the model's own
commits) and the mutant draws of other seeds. The fault copies of the memory
test (``make bist-faults``, 3 of 3) ran in CI on 16abc22.
