Quilt-ZROP release 4.0.1
========================

Release 4.0.1 is release 4.0 with the memory test's open cases run and the
bench completed. The RTL, the constraints and the layout scripts are those
of release 4.0, and the final layout is the same file, byte for byte (final
DEF ``c5f5d3f6``), so the GDS, LEF, Liberty models, netlist and every figure
of the macro equal release 4.0's. A chip that holds release 4.0 needs no
change. What is new is in the bench, the models, the project's own checks and
the specification's text, and the release commit holds its own sign-off
record, so a plain ``make signoff`` of it passes without ``--record``.

What changed
------------

* Specification: the Quilt-ZROP interface, section Where requests meet, gives
  the outcome of a core reset, a ring reset and both resets between a
  BIST_CTRL write and the end of its handshake, with a BIST_RESULT read, a
  BIST_CTRL write and a quad in the first cycle after release. A test is
  carried out again after a core reset only if the reset takes effect before
  the first ``ring_clk`` edge after B. The section Memory test now says that
  ``quad_ready`` is already 0 in the cycle that ends at B.
* Bench: resets at every edge of the memory test and commit handshakes, each
  alone and both together at their minimum length, at two ring phases
  (``bist_handshake_core``, ``bist_handshake_ring``, ``commit_handshake``).
  A check through probes bound into the memory test modules that the ring
  side's copy of the result never loads while its request is 1, and BIST_CTRL
  writes at the copy's edge and the edges beside it (``bist_crossing``). The
  ring clock now starts at an offset that follows each run's seed, because
  until this release every run had the same ring phase. Edge case runs of the
  depth bounds, rounding ties and the commit's pending bit, a fault list line
  for bank 3's even bits, and the check that ``quad_ready`` was 0 in the cycle
  before B at every test (Quilt-ZROP memory test bench, Quilt-ZROP bank clock
  gating tests).
* Models: the pipeline model on the release 4.0 sources, with the dirty bit,
  the write-back and the test's boundary, and the message model's test with
  quads and commits. ``make model`` stays within five minutes (Quilt-ZROP
  model checking).
* Own checks: ``make check-scan-reset`` loads every flop of the routed
  netlist through the chains and then applies both resets, or the core reset
  alone, at 943 and 833 ps (Quilt-ZROP design plan, section Test and scan).
  ``make fault-scan-reset`` shows it failing on a netlist copy whose memory
  test request takes no ring reset. ``make signoff`` runs both.
* DRC: 19 further draws of the sign-off DRC check on the release layout
  checked 141 of the die's 165 windows (run drc_windows).
* Records: the README names each release's record commit.

Runs of this release
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Result
   * - Core reset at every core edge of the test's handshake, with a read or
       write and a quad after
     - ``bist_handshake_core``, seeds 43 and 46 (ring phases 4/16 and 12/16)
     - pass; the test runs again after a reset that takes effect at W to
       W + 9 (phase 4) or W + 10 (phase 12), and is lost after a later one
   * - Ring reset and both resets at every ring edge of the test's handshake
     - ``bist_handshake_ring``, seeds 44 and 47
     - pass; a ring reset alone never stops a started test, both resets
       always lose it
   * - The same over the commit handshake
     - ``commit_handshake``, seeds 45 and 48
     - pass
   * - Copy loading under the request, write at the copy edge
     - every simulation of ``make``, ``bist_crossing``
     - pass; fault copies ``bist_copy_under_request`` and
       ``bist_copy_wins_write`` fail
   * - Scan, then both resets, on the routed netlist
     - ``make check-scan-reset``, 20 runs (four loads, two reset sequences,
       the core reset alone, two periods)
     - pass; ``make fault-scan-reset`` fails both runs of its case
   * - Pipeline model with the write-back and the test
     - ``make model`` (pipeline, 1,155,907 states)
     - pass; six rejected rules fail, and each is a section of
       ``gating_test`` (``make test-faults`` 6 of 6)
   * - Test with quads and commits in the message model
     - ``messages_tests_quads`` (4,940,256 states)
     - pass
   * - Mutants of seeds 2 to 5
     - sign-off mutants with ``--seed``
     - 29, 29, 29 and 30 of 30; 20, 19, 18 and 19 of 20 (see below)
   * - DRC over the die
     - 20 draws (run drc_windows)
     - 141 of 165 windows, no judged marker

On an idle slice the memory test's handshake took 3.2 to 3.3 ring cycles, with
B at core edge W + 3 and both levels low at W + 34, where W is the core edge
of the BIST_CTRL write (runs ``bist_handshake_core`` and
``bist_handshake_ring``).

Scan followed by a core reset alone: a load of all ones also sets the ring
side's synchronized acknowledge, which clears the request at the first
``ring_clk`` edge, so no test runs. A load that leaves the request at 1 and
that synchronizer at 0 runs a test that nobody wrote, exactly on the
specification's edges (B at the sixth core edge after release, done at
B + 3,077, ``quad_ready`` at B + 3,078), and for one ``ring_clk`` cycle
before the result is copied BIST_RESULT reads done with the fields that scan
left in the copy. Both resets after scan leave no test and BIST_RESULT at 0
for every load (design review R41 and R50).

Mutant draws
------------

Seed 5 left four mutants that reach the ports alive, each now killed by a new
run. The other survivors of seeds 2 to 5 are equivalent, reach no port, or
only add clock pulses, which the pulse count fails (Quilt-ZROP bank clock
gating tests, section Draws of seeds 2 to 5 on release 4.0). One of them,
the ring reset held on the ring side's done-seen register, is judged
equivalent by reasoning, because the sign-off's proof of it did not finish.

Not changed, and limits that stay
---------------------------------

The layout, its figures and the hand-off files are release 4.0's, and so are
its limits: the typical-only SRAM model, the empty SRAM GDS, LVS as a metal
trace, no antenna figures in the LEF, and no structure allow entry for the
spares. DRC has now checked 141 of the 165 windows. The probes' check of the
copy runs in the project's simulations and the sign-off's extra bench, not in
the sign-off's acceptance bench, whose design check refuses a bound module.
The README lists what is open.
