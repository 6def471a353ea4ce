Quilt-ZROP memory test bench
============================

Release 4.0 gives the slice a memory test of its eight tile cache banks,
requested with BIST_CTRL and read in BIST_RESULT (Quilt-ZROP interface,
section Memory test). The bench follows every test at the pins of the banks,
so it sees each of the 3,072 operation slots, and judges every read of
BIST_RESULT by where the result stands in its crossing to ``ring_clk``. Two
of the twelve runs of design.json end with a test, which the sign-off also
simulates on both netlists. The fault list and the cases stand in a second
bench of the same top.

How a test is followed
----------------------

The bench may not look inside the design, so the SRAM model
(``tb/models/fakeregfile_128x64.sv``) records each read and write operation
at its pins in the package ``sram_model_pkg``: a count for each bank, and the
row, data and mask of the last one. The model takes its bank number from the
last index of its instance path, which reads ``gen_bank[b]`` in the RTL and in
the escaped names of the synthesized and routed netlists. The bench reads the
record after every ``core_clk`` edge.

A request arms the follower. The first edge after it at which all eight banks
write row 0 with the solid background and every mask bit set is taken as
B + 2, and from there the bench checks:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - Slots
     - At B + 2 + k each bank has exactly the operation of slot k in the
       element table, and nothing else: the row, the word D(r) or its inverse
       and a full mask for a March write, the inverse checkerboard with every
       mask bit clear for the mask element, the row of a read.
   * - Counts
     - 3,072 slots, and 1,408 writes and 1,408 reads in every bank.
   * - Empty edges
     - No operation at B, B + 1 and B + 3,074 to B + 3,077.
   * - ``quad_ready``
     - 0 at every edge from B to B + 3,077. Where nothing else waits, 1 at
       B + 3,078. Otherwise the run prints the edge at which it rises.
   * - L2
     - No valid output of the L2 port from B + 2 to B + 3,077.
   * - Result
     - BIST_RESULT is read until done is 1, and the fields must be those
       that the plusargs give.
   * - Reads during a test
     - Where a run asks, STATUS reads busy with the count and commit bit
       that the run gives, and BIST_RESULT reads running and not done.

The expected result comes from ``+bist_expect_fail`` (the fail field in hex),
``+bist_expect_row`` and ``+bist_expect_bank``. Without them a test must pass
with all three fields 0, and a run that gives ``+sram_fault`` without
``+bist_expect_fail`` fails. A core reset ends a test: the banks may still
take the operation of the edge at which the reset takes effect, and nothing
after it until the reset ends.

Every BIST_RESULT read in every run is judged, whatever the script expects of
it. Its undefined bits must be 0, a read with done = 1 must carry every field
of the expected result, and done must read as follows. R is the first ring
edge at or after the core edge at which done rises. The synchronizer takes
done at R and R + 1, and the ring side copies the fields at R + 2, the first
edge that sees the synchronized bit at 1, so the read served at R + 3 is the
first that can show them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Done in the reads served after it
   * - Done rises
     - 0 up to R + 2 and 1 from R + 3 on. Where R falls exactly on the core
       edge, the synchronizer may take the old level there, so both move one
       ring edge later.
   * - A request is written at a ring edge, before or after done
     - 0 from that edge on, until the next test's done has crossed
   * - A core reset takes effect
     - 0 from the third ring edge after it
   * - A ring reset
     - either value, because the synchronizer follows the core again

Probes inside the RTL
---------------------

Two cases can only be judged from inside the design: a load of the ring
side's copy of the result, and whether the ring side still holds a request
when the core leaves reset. ``tb/zrop_tb_probes.sv`` binds small probe
modules into the RTL modules ``zrop_bist_ring``, ``zrop_bist_ctrl``,
``zrop_ring`` and ``zrop_cache_ctrl``, and they publish what they see in the
package of ``tb/zrop_tb_probe_pkg.sv``, which every bench compiles.
design.json's bench may not reach inside the design, and the sign-off's
design check fails on a bind there, so the probe file stands only in the
extra bench of ``signoff/zrop.toml`` and in ``BENCH_FILES`` of the Makefile,
which every simulation that make runs on the RTL uses. A netlist holds none
of these modules, so a bind finds no target there and the probes are absent.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Probe
     - What it does
   * - Result copy
     - At every ``ring_clk`` edge at which the ring side's request is 1 and
       the ring is out of reset, the copy must not load. A load is the copy's
       enable, a rise of its valid bit or a change of a field, because a
       load of equal fields changes nothing. A load under the request prints
       a ``BENCH FAIL`` line at once and fails the run at its end. Every run
       prints how many edges and loads the probe saw, or that it was not
       bound. The probe also keeps the time of each load for
       ``bist_crossing``.
   * - Handshake levels
     - The request, the core's acknowledge and the acknowledge as the ring
       side sees it, of the memory test and of the commit, each with the time
       of its last change and last rise. The handshake runs below judge
       their outcome from them.

The result copy is therefore checked in every run of design.json that make
simulates on the RTL (``make pulse-count`` in CI runs all twelve, and the
fault copies run ``ring`` and ``boundary``), and in every run of the extra
bench, both in ``make bist-runs`` and in the sign-off's coverage. It is
not checked by the sign-off's bench check of design.json's runs, nor in its
gatesim on the two netlists, which keep the same bench without probes, nor
in its mutants, which simulate a flat netlist of the mutated RTL.

Without the probes the handshake runs below judge only what the ports show
and take either outcome where the rule needs the ring side's state, and
``bist_crossing`` takes the copy edge as R + 2. Each such run prints that no
probe is bound. ``make bist-runs`` fails unless the probes judged every
handshake run.

SRAM faults
-----------

The model holds one fault in one bank, chosen by plusargs, and a defined
start content, all zero unless ``+sram_start=ones`` or
``+sram_start=random`` (random by ``+seed``). An unknown kind, a missing or
out-of-range plusarg, or a bank number that the instance path does not give
ends the run.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - ``+sram_fault``
     - Also needs
     - Effect in bank ``+sram_fault_bank``
   * - ``stuck0``, ``stuck1``
     - ``_row``, ``_bit``
     - The cell holds 0 (1). Reads return it and writes do not change it.
   * - ``transition``
     - ``_row``, ``_bit``
     - A write that would raise the cell from 0 leaves 0. It can fall.
   * - ``coupling``
     - ``_row``, ``_row2`` (next to it), ``_bit``
     - A write that raises the aggressor (row, bit) inverts the victim
       (row2, bit) at the same write.
   * - ``decoder``
     - ``_row``, ``_row2``
     - Every read and write of row2 reaches row instead.
   * - ``mask_never``
     - ``_bit``
     - The bit of every row keeps its value on every write.
   * - ``mask_always``
     - ``_bit``
     - The bit is written even where its mask bit is 0.
   * - ``read_stuck``
     - ``_bit``, ``_value``
     - Read data bit ``_bit`` always returns ``_value``.

Runs of design.json
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Test at its end
   * - ``boundary``
     - Fault-free, on a cache with dirty tiles. The staging registers and
       COMMIT are written at slot 300, after the request's acknowledge has
       fallen, and a flush is sent at slot 1,200 with L2 writes forbidden.
       During the test STATUS shows the count unchanged and the commit
       pending. After it the count moves by one, the commit completes, no
       L2 write is made, and the first quads miss and read their tiles
       again under the committed state.
   * - ``ring``
     - Bit 37 of row 100 of bank 5 stuck at 1 (``+sram_fault=stuck1``), with
       ``+bist_expect_fail=20 +bist_expect_row=100 +bist_expect_bank=5``.
       The run's quads use slots 0 to 3 alone, rows 0 to 63, so the fault
       changes nothing else. BIST_CTRL reads 0 before and after, quad_ready
       rises at B + 3,078, and the first quads after the test miss.

No other run of design.json changes what it expects.

Memory test runs
----------------

``tests/gen_bist_cases.py`` writes the vectors from the reference model,
which loses every slot at a test as it does at a discard and counts nothing
(``make bist-cases``). ``tests/bist_runs.txt`` lists the case runs, and
``tests/bist_faults.txt`` the fault list. ``scripts/bist_runs.py`` writes the
gating runs, the case runs and a run of ``bist_fault`` for each line of the
fault list (seeds 101 on) into the extra bench of ``signoff/zrop.toml``, and
fails where the configuration differs from the lists. ``make bist-runs`` runs
the case runs in the simulator from the same vectors with the pulse count;
CI runs it, and the sign-off runs every run of the extra bench in coverage
and mutants.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``bist_count``, seed 31
     - A test with eight dirty tiles at 943 ps, the exact count of the table
       above, the count unchanged, BIST_CTRL reading 0, and the tiles read
       again from L2 as it held them.
   * - ``bist_count``, seeds 30 and 32
     - The same at 833 ps from a start content of all ones, and at 943 ps
       from random content.
   * - ``bist_meet``
     - A test requested during traffic, with the results given for every
       split of the quads; during an eviction and during a fill with L2
       slowed; behind a flush, a clear, a discard, a write-back, a clear with
       a flush and a write-back with a discard, each held back by six quads
       whose results wait at the port, with L2 idle at the first write and
       the count already moved during the test; and a flush, clear,
       write-back and discard arriving during one test.
   * - ``bist_requests``
     - COMMIT and a staging register written while a test is pending; a test
       requested while a commit is pending, with no bank operation for 4,000
       cycles after; a second request while the first is pending, with
       nothing for 800 cycles after the first; BIST_CTRL written with bit 0
       clear and BIST_RESULT written; a flush and a second request during a
       test, with COMMIT refused while the second is pending and the count
       moved during the second; a commit written during a test.
   * - ``bist_held``
     - Six quads accepted with ``res_ready`` at 0, then a request. No test
       starts in 2,000 cycles; ``res_ready`` then rises at a rate of 1 in 16,
       and the first write must find results still waiting at the port.
   * - ``bist_scan_start``, seeds 36 to 38
     - The design starts from the simulator's random two-state values
       (``+verilator+rand+reset+2``), with both reset pins low. The ring
       reset is released after its 8 cycles and the core reset 0.4 cycle
       later. BIST_RESULT reads 0 at the first ring edge that acts and three
       times after, no bank moves for 3,500 cycles, and ``quad_ready`` rises
       within 1,000 cycles. Then a test runs, both resets are applied with
       its result held, and again with a request written at the second ring
       edge of the ring reset while the core is already in reset. After each,
       BIST_RESULT reads 0 and no bank moves for 4,000 or 5,000 cycles.
   * - ``bist_crossing``
     - Bit 12 of row 90 of bank 6 stuck at 0. Sixteen BIST_RESULT reads,
       one at each ring edge from several edges before done to ten after,
       with a core reset that acts in the core cycle before ring edge R + j,
       and in a second set a second request written at R + j, for j = 0 to
       4, where R is the first ring edge at or after done. Each trial prints
       what each edge read. A further trial with neither finds the edge C at
       which the result copy probe sees the copy load (R + 2 in every run so
       far), and three more write the second request at C - 1, C and C + 1.
       The probe must see no copy of the first test's result before the
       write at C - 1, and the copy at C in the other two. Three last trials
       write the second request at R, R + 1 and R + 2 at the third ring edge
       after a ring reset of minimum length, the first edge that acts.
   * - ``bist_handshake_core``, seeds 43 and 46
     - A core reset that acts at every core edge from W to W + 56 of a
       test's request, twice each, see Resets across the request handshake.
   * - ``bist_handshake_ring``, seeds 44 and 47
     - A ring reset alone, and both resets, acting at ring edges W + 1 to
       W + 7, twice each.
   * - ``commit_handshake``, seeds 45 and 48
     - The same three sweeps over the handshake of a commit.
   * - ``bist_resets``
     - A core reset at slots 5, 1,500 and 3,060, with a BIST_RESULT read and a
       quad in the first cycle after release; a request written during a core
       reset, carried out after it; a core reset with a result held; a ring
       reset at slot 1,000 with a read in the first ring cycle after it and
       BIST_RESULT reading 0 at the fourth edge, then running, then done; a
       ring reset with a result held.
   * - ``bist_fault``, seeds 41 and 42
     - A coupling fault from random start content and a transition fault
       from all ones.
   * - ``bist_fault``, seeds 101 to 126
     - The 26 lines of the fault list (the first with no fault), with no
       quad, because the fault would change their results.

Fault list
~~~~~~~~~~

Each line of ``tests/bist_faults.txt`` is a whole plusarg list: the fault and
its expected result, for example ``+sram_fault=stuck0 +sram_fault_bank=3
+sram_fault_row=17 +sram_fault_bit=5 +bist_expect_fail=08 +bist_expect_row=17
+bist_expect_bank=3``. There are two faults of each kind in different banks,
rows and bits, rows 0 and 127 among them, and one fault-free line. The present
lines are written by hand in the format of the reference model's fault
generator, with the first failing row worked out from the element table, and
the generator's file takes their place when it is written.

The first failing row of ``mask_never`` depends on the start content. With
all zeros the first failing read is M2 at row 0, with all ones M1 at row 0,
but with random content it is M1 at the first row whose bit starts at 1. The
fault list's ``mask_never`` lines therefore run from zero content, and the
random start is used only for faults whose first row does not depend on it.

Resets across the request handshake
-----------------------------------

The handshake runs place each reset, at its minimum length, in every cycle
from the ring edge W that writes a request to past the end of its pending,
and make an access in the first cycle after the reset ends. They serve the
rule that each reset is tested at its minimum length, alone and together, in
each cycle of a transfer between clocks, with an access in the first cycle
after it ends. Each position is one request on an idle slice, with a fresh
tile and a render state that tests depth but writes nothing, so that a quad
gives the same result on either side of a test.

The bench lines the request up three ring edges ahead and drops the pins so
that the reset takes effect at the chosen edge. Positions are counted in
core edges from the first core edge after W for a core reset, and in ring
edges from W for a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Takes effect at
     - Length and release
   * - Core alone
     - core edges W + 0 to W + 56
     - 40 core edges sampled low, released clear of both clocks' edges
   * - Ring alone
     - ring edges W + 1 to W + 7
     - 8 ring edges, released between a rising and a falling edge
   * - Both
     - ring edges W + 1 to W + 7 for the ring, with the core pin falling
       with the ring pin, so the core reset acts about two ring cycles
       earlier
     - the ring as above, the core pin released 0.4 core cycle after the
       ring pin (about 85 core cycles), so the core is never released first

Every position runs twice, once with each ring access, and a quad on a fresh
tile is offered in the first core cycle after release in both passes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - First pass
     - Second pass
   * - Core alone
     - BIST_RESULT read at the first ring edge after release, done and
       running 0
     - BIST_CTRL written at the first ring edge after release
   * - Ring alone, both
     - BIST_RESULT read at the first ring edge after release, passed on
       unchanged, and at the third, reading 0
     - BIST_CTRL written at the first ring edge after release, which is not
       acted on, and at the third, which is accepted

Which outcome the specification gives depends on the ring side's state,
which the ports do not show, so the bench takes it from the handshake
probes and holds it to the specification's rule (Quilt-ZROP interface,
section Where requests meet). After a core reset alone, the request must
still be pending on the ring side as the core leaves reset exactly when no
ring edge fell between the core's acknowledge and the reset. From that the
bench expects the tests that the rule gives: one carried out where the
request was still pending, and one more where a BIST_CTRL write after the
reset found nothing pending and was accepted. Each test that starts is
followed slot by slot with its exact count and read until done with its
result. Where none is expected, no test may start for 1,500 cycles and
BIST_RESULT must read done = 0 and running = 0. STATUS must then show
bit 2 exactly where the write was refused and bits 1 and 3 at 0. After a
ring reset alone the test that the core had started must run to its end,
and the run fails where the core acknowledged but no test started, or the
reverse. The quad must give its result, and the handshake checks, the
follower and the L2 model check every port as in the other runs.

The commit run places the resets in the same way. A probe quad offered in
the first cycle after release must see the old or the new state in full, and
a second one after STATUS bit 1 reads 0 as well, or only the new state
where COMMIT was written again after the reset. After a core reset the core
must copy again exactly where the commit was still pending or COMMIT was
written again and accepted, and the rule on ring edges between the
acknowledge and the reset holds as for the test.

Each run first measures one request with no reset. Staging writes at ring
edges W + 1 to W + 8 are refused while the request is pending and taken
after it, which shows at the ports where pending ends, and the probes give B
and the edge at which request and acknowledge are both low again. The run
fails where that handshake reaches past the sweeps. ``+ring_phase`` puts W
at 4/16 or 12/16 of a core cycle after a core edge by stretching one low
phase of ``ring_clk``, so the two seeds of each run see two phases. The
figures of the runs are below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``bist_handshake_core``)
     - W at 4/16, seed 43
     - W at 12/16, seed 46
   * - B
     - W + 3
     - W + 3
   * - Request and acknowledge both low
     - core edge W + 34, 3.3 ring cycles after W
     - core edge W + 34, 3.2 ring cycles after W
   * - Pending at the ports, last ring edge
     - W + 5
     - W + 5
   * - Core resets after which the test is carried out
     - W + 0 to W + 9
     - W + 0 to W + 10
   * - Core resets after which it is lost
     - W + 10 to W + 56
     - W + 11 to W + 56

The first ring edge after B is 9.8 core cycles after W + 0 at the first phase
and 10.3 at the second, which is where the outcome changes. A ring reset
alone at any of its positions found the test already started at B, so every
test ran to its end. Both resets lost the test at every position. The commit
run measured the same handshake (idle at W + 34, pending to W + 5).

Existing resets across the commit handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit sweeps of ``reset_core``, ``reset_ring`` and ``reset_both``
(``commit_sweep`` in ``tb/gen_cases.py``) place their resets from the
trigger ``TRIGGER_COMMIT_CORE`` or ``TRIGGER_COMMIT_RING`` with a random
phase inside the cycle. A probe of the reset and COMMIT edges, bound into
the RTL for one run of each (and not kept), found the edges below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Reset takes effect at
     - Access after release
   * - ``reset_core``
     - 64 resets of 40 cycles at core edges W + 3 to W + 65, missing W + 0
       to W + 2, 10, 12, 19, 38, 47, 58, 61 and 64, because a phase late in
       the cycle moves the pin past the next edge
     - the probe quad in the first core cycle, and STATUS reads that start
       at the first or second ring edge
   * - ``reset_ring``
     - 29 resets of 8 cycles at ring edges W + 3 to W + 10, missing W + 1 and
       W + 2
     - a read at the first ring edge (passed on), STATUS at the second and
       third, and the probe quad about five ring cycles after release
   * - ``reset_both``
     - 12 resets with both pins falling together, the ring's at ring edges
       W + 3 to W + 8 and the core's spread from W + 3 to W + 60
     - as ``reset_ring``. The core pin is held 40 core cycles and so is
       released about four ring cycles before the ring pin.

So no run of design.json covers every cycle of the commit handshake for
each reset alone and for both, nor has the ring access in the first cycle
after a core reset. ``reset_core`` comes closest. ``commit_handshake`` in
the extra bench covers every position of the table above, with the
accesses of the handshake runs.

Where requests meet
-------------------

Every row of the specification's table for the memory test, with the run and
the section note that the run prints as it reaches the case.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Case
     - Run and section
     - Checked by
   * - Requested during quad traffic
     - ``bist_meet``, ``memory test during quad traffic``
     - the split (the first stall after the ring write), each result, the
       tiles missing afterwards
   * - Requested during a miss, fill or eviction
     - ``bist_meet``, ``memory test during an eviction``, ``during a fill``
     - the L2 order, the quad's result, the filled tile missing afterwards
   * - Requested while a broadcast is pending or in progress
     - ``bist_meet``, ``memory test behind`` each
     - L2 idle at the first write, the count during and after, the tiles
       read again from what the flush or write-back wrote
   * - A broadcast arriving during a test
     - ``bist_meet``, ``broadcasts during a memory test``; ``boundary``
     - the pass-through at the next edge, the count unchanged during and
       moved by each after, no L2 write
   * - A commit while a test is pending
     - ``bist_requests``, ``commit and staging write refused``
     - STATUS bit 2, the staging value read back, no commit pending
   * - A commit during a test after its acknowledge fell
     - ``bist_requests``, ``commit during a test``; ``boundary``
     - STATUS bit 1 at 1 through the test and 0 after, the quads' results
       under the new state
   * - A test while a commit is pending
     - ``bist_requests``, ``memory test refused in a commit``
     - STATUS bit 2, no bank operation for 4,000 cycles
   * - A second test while one is pending
     - ``bist_requests``, ``second memory test refused``
     - STATUS bit 2, one test only
   * - A second test while one runs
     - ``bist_requests``, ``flush and a second test``; ``bist_crossing``
     - the second test's exact count after the flush, done 0 from the write
       until the second result has crossed, that result's fields
   * - Requested while the output buffer is full
     - ``bist_held``
     - no test while ``res_ready`` is 0, results waiting at the first write,
       the exact count
   * - A core reset during a test
     - ``bist_resets``, ``core reset at test slot`` each
     - no bank operation from two slots after the reset, done never read,
       running 0 after release, the first quad missing
   * - A ring reset during a test
     - ``bist_resets``, ``ring reset in mid-test``
     - the exact count, BIST_RESULT 0 after the reset, then running, then
       done with the result
   * - BIST_RESULT read at each ring edge of the crossing, with a core reset
       or a second request at that edge
     - ``bist_crossing``
     - the judgement of every read above
   * - A BIST_CTRL write at the edge at which the ring side copies the
       result, and at the edges before and after it
     - ``bist_crossing``, ``second request at copy edge`` each
     - the copy edge found by the probe, no copy before a write at C - 1 and
       the copy at C otherwise, done 0 from the write, the second test's
       fields, the result copy probe
   * - A core reset between a BIST_CTRL write and the end of its handshake
     - ``bist_handshake_core``, ``core reset at W + k`` each
     - the rule on ring edges between B and the reset, the tests carried out
       or lost, the write refused or accepted, BIST_RESULT and STATUS in the
       first ring cycle and after, the quad
   * - A ring reset, and both resets, between a BIST_CTRL write and the end
       of its handshake
     - ``bist_handshake_ring``, ``ring resets at W + k`` and ``both resets
       at W + k``
     - the test run in full or lost, the accesses at the first and third ring
       edge, BIST_RESULT 0 at the third, the write accepted there

Counterexamples of the message model
------------------------------------

Two traces of the message model needed more than the ports show (Quilt-ZROP
model checking, section Counterexamples of release 4.0 as tests). Both are
now bench cases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trace
     - Bench case
   * - ``messages_test_copy_request``: the ring side's copy loads while its
       own request is 1
     - The result copy probe in every run that binds it (see Probes inside
       the RTL). ``bist_crossing`` writes the second request at R to R + 4,
       within two ring edges of done reaching the ring side, and again at R
       to R + 2 at the third edge after a ring reset of minimum length, and
       ``bist_requests`` writes one during a test. Fault copy
       ``bist_copy_under_request`` fails the probe.
   * - The one-edge window in which a BIST_CTRL write and the copy meet,
       which the model takes in either order
     - ``bist_crossing`` finds the copy edge C from the probe and writes
       BIST_CTRL at C - 1, C and C + 1. At C the copy loads the first test's
       fields with done held at 0, so BIST_RESULT reads done = 0 from the
       write on, and later the second test's fields, never a mix. Fault copy
       ``bist_copy_wins_write`` fails it.

Pulse count
-----------

``scripts/count_bank_pulses.py`` follows a test by the design's running bit,
from B + 1 to done at B + 3,077. At each of those edges a bank's read or
write clock may pulse only for the operation of its slot, and slot 0 must be
the write of row 0 with the solid background. Pulses outside a test keep the
rules of the design plan. A core reset ends the window at the edge at which it
takes effect. The count runs over every run of design.json and the gating
runs (``make pulse-count``) and over the memory test case runs (``make
bist-runs``). The bench itself checks operations and leaves the pulses to
the count, because a pulse without an operation changes nothing that a bank
stores or returns.

Fault copies
------------

``make bist-faults`` applies each ``tests/cases/bist_*.patch`` to a copy of
``rtl/`` and runs the run on its ``Run:`` line, which must fail with the line
on its ``Expect:`` line. ``make pulse-faults`` does the same for the pulse
count.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Patch
     - Change to the copy
     - Run and failing line
   * - ``bist_bank3_never_fails``
     - bank 3's fail bit is never set
     - ``bist_fault`` seed 102: ``BIST_RESULT 03110001 reads done with fail
       00, row 17, bank 3; expected fail 08``
   * - ``bist_mask_element_dropped``
     - the test ends after the checkerboard's M5
     - ``boundary``: ``memory test slot 2816 (B + 2818) bank 0: 0 writes,
       0 reads, expected a write``
   * - ``bist_done_late``
     - done rises at B + 3,078
     - ``ring``: ``memory test 1: quad_ready 0 at B + 3078, expected to rise
       there``
   * - ``bist_copy_under_request``
     - the ring side takes the result while its request is 1
     - ``bist_requests``: ``copy of the memory test result loaded while the
       request is 1``
   * - ``bist_copy_wins_write``
     - a copy at the edge of a BIST_CTRL write sets the copy's valid bit
       over the write
     - ``bist_crossing``: ``BIST_RESULT 065a4001 reads done with no test
       ended since the last request or core reset`` at the write at R + 2,
       and again at the write at the copy edge
   * - ``bist_ack_kept_in_reset``
     - a core reset leaves the test's acknowledge high
     - ``bist_handshake_core`` seed 43: ``core reset at core edge W + 4 of
       the memory test, BIST_RESULT read after: no ring edge between the
       acknowledge and the reset, so the request must still be pending``
   * - ``bist_commit_ack_kept_in_reset``
     - a core reset leaves the commit's acknowledge high
     - ``commit_handshake`` seed 45: the same line for the commit
   * - ``pulse_bist_read_idle``
     - every read clock runs through the test
     - ``boundary`` in the count: ``bank 0 read clock pulsed at B + 1, which
       has no operation``, while the bench passes

Results
-------

On the RTL of release 4.0 and the bench of commit 0028351:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Sign-off bench, design.json's twelve runs
     - pass, 2.5 s of simulation
   * - Coverage, both benches
     - 99.8% of lines and 99.6% of branches (99.5% and 99.3% by
       design.json's bench alone); only ``zrop_ring.sv`` line 100 not reached
   * - Mutants, default draw
     - 28 of 30 and 20 of 20 caught, every one in the memory test's modules
       among them
   * - Mutants, seeds 2 and 3
     - 29 of 30 and 20 of 20 with 1 more proved equivalent; 29 of 30 and 19
       of 20 with 1 more proved equivalent
   * - ``make bist-runs``
     - 13 runs pass, pulses as the rules give, 40 to 62 s
   * - ``make pulse-count``, ``make pulse-faults``
     - pass, 5 of 5
   * - ``make bist-faults``, ``make writeback-faults``, ``make
       gating-faults``
     - 3 of 3, 10 of 10, 4 of 4
   * - Fault list
     - 19 of 19 runs give exactly the expected fail bits, row and bank
   * - ``make bench-ci THREADS=4``
     - 316 to 367 s in four runs, against 217 s at commit 704fa1b, before
       the memory test

Seed 2 first left two control mutants of the memory test alive: the reset of
the registers that issue each slot lost, so that a core reset let one more
slot reach the banks, and the ring side's edge detect of done inverted, so
that it took the fields one ring edge late. The bench then allowed two slots
after a core reset and any edge from R + 2 on for done, which the
specification does not. With the rules above both fail (``bist_resets``, and
``ring`` with every memory test run). The survivors left are those of release
3.2 and are explained in the Quilt-ZROP write-back tests: ``write_mask[20]``
of bank 0 stuck at 1 in ``write_nonzero`` and ``filled[2]`` stuck at 0 in the
stall of ``read_valid`` (default draw), ``bank_read[3]`` stuck at 1 (seed 2),
``valid[4]`` stuck at 1 in ``any_invalid`` and ``filled[0]`` stuck at 1 in
the output buffer's pop (seed 3).

The memory test runs and both runs of design.json that end with a test also
passed in the simulator on a routed netlist with the memory test (four
states, cell models without delays). That is not the sign-off's gatesim,
which was not run.

Handshake and copy runs
~~~~~~~~~~~~~~~~~~~~~~~

On the same RTL and the bench of commit 3490aef, at a machine load of 9 to
13. The times of single runs are the simulator's with two threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - ``core_clk`` cycles
     - Time
     - Result
   * - ``bist_handshake_core``, seeds 43 and 46
     - 305,694 and 307,284
     - 3.4 s and 3.2 s
     - pass
   * - ``bist_handshake_ring``, seeds 44 and 47
     - 106,013 and 106,035
     - 2.1 s and 2.3 s
     - pass
   * - ``commit_handshake``, seeds 45 and 48
     - 56,301 and 56,344
     - 1.2 s and 1.3 s
     - pass
   * - ``bist_crossing`` (before the new trials 48,991 cycles)
     - 89,638
     - 1.7 s
     - pass

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make bist-runs``, on three cores
     - 19 runs pass with pulses as the rules give, and the six handshake runs
       judged by the probes, in 4 minutes 23 s. Most of the added time goes
       to the pulse count reading the traces of the handshake runs (1.3 GB
       for a core run).
   * - ``make bist-faults``
     - 7 of 7 fail with their expected lines, 8.8 s
   * - ``make bench THREADS=3``
     - pass, design.json's twelve runs in 2.7 s of simulation
   * - ``make bench-ci THREADS=3``
     - pass in 7 minutes 41 s. Coverage 99.8% of lines and 99.6% of
       branches, only ``zrop_ring.sv`` line 100 not reached. Mutants 28 of
       30 and 20 of 20, with the two survivors of release 3.2 above.
   * - ``make cases-check``, ``make bist-faults-check``
     - pass, and ``make bist-runs`` found the memory test vectors equal to the
       generator's
   * - ``make pulse-count``, ``gating-runs``, ``gating-faults``,
       ``writeback-faults``, ``pulse-faults``, with the probes bound
     - pass (59 s, 9 s, 4 of 4, 10 of 10, 5 of 5). All twelve runs of
       design.json and the four gating runs checked the result copy, with
       no load under the request.

Not checked
-----------

- The edge at which done rises is not seen at the ports. The bench pins it
  between the last slot at B + 3,073 and ``quad_ready`` at B + 3,078, and a
  done one edge late fails (``bist_done_late``). The edges at which each
  compare is written (t + 3 and t + 4) are not seen.
- After a test every slot is invalid, so the order of a commit's copy and a
  waiting broadcast after it cannot be seen: both complete before the next
  quad, which the runs check.
- The handshake runs judge which outcome applies from probes inside the
  RTL, so they cannot run on a netlist, and the sign-off runs them only in
  coverage and mutants. The result copy probe is likewise absent from the
  sign-off's bench check and gatesim.
- The handshake runs request on an idle slice only. A ring reset while quads,
  a miss or a broadcast hold the test back before B is not run, so the case
  in which a ring reset loses the test is seen only with both resets.
- The random start of ``bist_scan_start`` is drawn by the simulator, so the
  bench cannot tell whether the ring side's request started at 1 in any of
  the three seeds. The run with a request written in the ring reset sets it
  for certain.
- STATUS bit 0 for a test that is pending before B is not read apart from
  the quads that make it wait.
- The sign-off simulates only design.json's runs on the netlists, so there
  the test runs twice (``boundary`` and ``ring``) and the fault list and the
  cases run on the RTL alone.
- ``mask_never`` from random start content, for the reason above.
