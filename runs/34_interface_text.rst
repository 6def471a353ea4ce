Run 34: interface corrections (run interface_text)
==================================================

Commit b46b9f0 corrected seven statements of the Quilt-ZROP interface
against the RTL (the write-back count with dirty slots, the merge rule for a
second broadcast of the same op, STATUS after a ring reset, ring packets at a
ring reset's fall, the hop of idle ring slots, the memory test's boundary on
an idle slice, and a count read just after a core reset). It changed no RTL,
constraint or flow file. It also changed the reason text of the broadcast
count's ``[[crossing]]`` entry in the sign-off configuration, which the
crossings check reads, so the whole sign-off was run again on that commit.

A clean checkout of b46b9f0, with ``build/`` empty, ran ``make signoff
THREADS=8`` without ``--record``. The flow rebuilt release 4.0's final DEF
byte for byte (MD5 c5f5d3f6...).

::

   PASS  crossings    10 of 10 items passed, 126 s
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  crossings    10 of 10 items passed, 205 s
   SIGNOFF PASS zrop-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: 8 passed, 0 failed
   check-faults: scan_reset_request_kept failed as expected
   writeback-faults: 10 passed, 0 failed
   make signoff exit 0 after 1569 s

``make equivalence-final`` proved the routed netlist equal to the RTL
(EQUIVALENT). Both grades passed the record item against the committed
record (18 of 18 and 19 of 19 items). Every figure equals run release_4_0's:
setup slack at SS +159.4 ps (943 ps) and +49.4 ps (833 ps), hold +10.2 ps at
FF, power 39.60 mW and 43.80 mW, utilization 56.38%, coverage 99.8% of lines
and 99.6% of branches, mutants 28 of 30 and control mutants 20 of 20.

The release runs of both grades and ``make handoff`` were not run again,
because the views come from the same final DEF and constraints as run
release_4_0_1's.
