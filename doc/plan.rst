Quilt-ZROP design plan
======================

Quilt-ZROP is the depth and stencil test slice of the render backend, hardened
once as an ASAP7 macro (top module ``zrop``) at 1.06 GHz and placed 24 times on
the chip in columns of six abutted instances. This plan is the specification of
its structure, floorplan and clocking. What can be seen at the ports and
registers is specified in the Quilt-ZROP interface, and the chip's side is in
the Quilt-ZROP integration notes.

Design
------

Data flows from west to east. Quads arrive on the west edge, pass a two-entry
skid buffer, look up their tile in eight tags and read one row from each of
eight SRAM banks. The sixteen test lanes, one per sample, test the row against
the quad's depths and write the new row back. The mask of passing samples
leaves on the east edge, where the L2 fill and evict port also sits. The
register ring and its staging registers run on ``ring_clk`` in the west of the
macro, and everything else runs on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``zrop``
     - Reset synchronizers, clock domain crossings, register ring, broadcast
       pass-through flops and the core
   * - ``zrop_core``
     - The ``core_clk`` pipeline, tags, flags, L2 engine and active registers
   * - ``zrop_ring``
     - Ring stage, staging registers, STATUS and the ring side of the commit
       handshake
   * - ``zrop_sram``
     - One bank, a wrapper around ``fakeregfile_128x64``
   * - ``zrop_interp_term``, ``zrop_interp_round``
     - Gradient times offset, and the sum, rounding and clamp of one sample
   * - ``zrop_test_lane``
     - Bounds, stencil and depth test and update of one sample
   * - ``zrop_clock_gate``, ``zrop_sync``, ``zrop_reset_sync``
     - Clock gate, two-flop level synchronizer and reset synchronizer

``LANES`` is a package parameter. Only 16 is implemented, and elaboration stops
for any other value (see Size).

Pipeline
--------

A quad accepted at edge 0 has its result presented after edge 4, so the hit
latency is four cycles against the limit of eight. The four spare cycles are
kept for splitting a stage that the trial netlist shows to be long.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Stage
     - Work
     - Registered at its end
   * - Q
     - Two-entry input skid buffer. ``quad_ready`` comes from its registered
       fill state.
     - Quad fields
   * - S1
     - Compare the tile with eight tags, form the row address, read the quad's
       fast-clear flag, match the row against S2, S3 and S4, and form the
       gradient terms of the interpolation
     - SRAM read address (sampled by the SRAM at this edge), slot, flag, match
       bits, gradient terms
   * - S2
     - SRAM data (218 ps typical), clear value in place of a flagged row, then
       the forwarded row of the quad two or three ahead. Sum, round and clamp
       the 16 depths.
     - 512-bit row, 16 depths
   * - S3
     - Take the S4 row if the quad just ahead matched, then the 16 test lanes
     - S4 register: new row, 512-bit write mask, pass mask, row address
   * - S4
     - SRAM write with the bit mask. The result enters the three-entry output
       buffer and the row enters the last-written register.
     - Output buffer, last-written register

Forwarding
~~~~~~~~~~

The read at the end of S1 cannot see the writes of the three quads ahead. S1
compares its row address with the valid quads in S2, S3 and S4 and registers
the three match bits with the quad. Each forwarded row is the full new row of
that quad, so the newest matching source replaces the row and no bit-wise merge
is needed.

.. list-table::
   :header-rows: 1

   * - Quad ahead
     - Where its row is
     - Used
   * - 1
     - S4 register
     - Inside S3, ahead of the lanes
   * - 2
     - S4 register
     - End of S2, wins over distance 3
   * - 3
     - Last-written register (written at the edge of the read)
     - End of S2

The clear value replaces only SRAM data, before any forwarding, so a forwarded
row is never overwritten by it. The write in S4 looks at the quad's flag as it
stands at its own edge. If the flag is still set, the whole row is written (all
64 bits of every bank) and the flag is cleared. The loop from the S4 register
through the forward mux and the lanes back to the S4 register is the critical
path and closes in one cycle.

Stalls
~~~~~~

``res_ready`` drives only the output buffer's pop. The back of the pipeline
(S2 to S4) advances when the buffer's registered count is below three. The
front (Q and S1) advances, and issues its SRAM read, only when the count plus
the result pushed at this edge is below three. The back is then certain to
advance at the next edge, so read data is never left waiting in the SRAM. With
``res_ready`` at 1 the count settles at one and the pipeline runs at full
rate. The S2 register loads only when S2 advances, and the SRAM is read or
written only at edges where its stage advances. Each stage's registers sit
behind a clock gate whose enable is that stage's advance.

A miss in S1 stops the front while S2 to S4 drain and write. Every forwarding
source, the last-written register included, is then invalid. The victim is
written back by reading its 16 rows (two beats each), the new tile is written
four banks per beat with full masks, and the quad is retried and hits.

Tile cache and memories
-----------------------

Each bank is a ``fakeregfile_128x64`` (8.36 x 33.6 um, 128 rows of 64 bits, one
read and one write port, 64-bit write mask, every pin on its west edge on M4,
typical Liberty only). Both clock pins run on ``core_clk``. A read of the row
written at the same edge returns the old row. The wrapper keeps this behaviour,
and the last-written register covers it. Bank b holds samples 2b and 2b+1 of
every quad, and the row is ``{slot, quad in tile}``, so one read returns a whole
quad.

Tags (11-bit tile x and y), valid and dirty bits, the 128 fast-clear flags, the
LRU ranks (3 bits per slot), the active registers and the 32-bit fast-clear
value are flip-flops. The write mask of each sample has its depth bits set when
the depth is written, and its stencil bits equal to the stencil write mask when
stencil is enabled and the covered sample passed bounds.

Clocks, resets and crossings
----------------------------

``core_clk`` (943 ps) and ``ring_clk`` (10 ns) are asynchronous. In the scan
shift mode both run at 10 ns. Every control signal that crosses goes through
``zrop_sync``, two plain flops.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Method
   * - Commit request
     - ring to core
     - Level, two-flop synchronizer, four-phase handshake
   * - Commit acknowledge, busy, core in reset
     - core to ring
     - Levels, two-flop synchronizers
   * - Broadcast count
     - core to ring
     - 4-bit Gray code, two-flop synchronizers, converted to binary on the
       ring side
   * - Staging registers (191 bits)
     - ring to core
     - No synchronizer. See below.

The staging registers cannot change while a commit is pending, because writes
are refused, and the core copies them only while its synchronized request is
1, which is at least one ``ring_clk`` period plus two ``core_clk`` edges after
their last write. Their paths are bounded with a data-path-only maximum delay
of one ``core_clk`` period (943 ps) instead of being timed as synchronous
paths. The Gray count bits get the same bound, so their skew stays far below
the many cycles between two increments.

Each reset pin passes through ``zrop_reset_sync`` in its own domain. Every
other flop uses a synchronous reset from it, because ASAP7 has no scan flop with
an asynchronous reset. Flops without a reset are the staging registers, the
ring and broadcast pass-through flops, and datapath registers whose valid bit is
reset. The minimum lengths cover what each reset must clear.

* ``core_rst_n``, 40 ``core_clk`` cycles (37.7 ns). The slice itself needs
  three edges (two synchronizer stages and the edge at which the reset takes
  hold), but a reset that ends while a commit is being acknowledged must also
  outlast the ring side's reaction. The ring drops its request up to three
  ``ring_clk`` edges after the acknowledge rises, and the core's request
  synchronizer needs two ``core_clk`` edges to follow, so the reset must last
  at least 3 x 10 ns + 2 x 0.943 ns, or 34 cycles. Otherwise the core leaves
  reset while it still sees the old request, and copies the staging registers
  a second time after software was told that the commit had ended. The message
  model of the model-checking page found this case. The length also shows every
  core reset in STATUS bit 3 and gives the chip time to reset its end of the L2
  port.
* ``ring_rst_n``, 8 ``ring_clk`` cycles. The slice needs three edges, and the
  pass-through flops of a column of six empty in six cycles while the north
  end is held idle during the reset.

Timing budget
-------------

A stage that crosses the die at the slow corner (SS, 0.63 V, 100 C) has the
following time for logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - -28
   * - Skew, at most
     - -80
   * - 5% derate on about 250 ps of unshared clock path, launch and capture
     - -25
   * - Left, divided by 1.05 for the 5% late derate on the data path
     - 771
   * - LVT scan flop clock to output (about 70) and setup (about 26)
     - -100
   * - Logic and wire
     - 670

RVT flops would take about 135 ps. SLVT flops would use 5,000 of the roughly
12,800 SLVT cells that the 32% limit allows at 40,000 cells, which are better
spent on the S3 loop. Flops are therefore LVT. A clock gate sees its clock
about 100 ps before its flops do and needs about 45 ps of enable setup, so a
stall or enable path has 771 - 70 - 100 - 45, about 550 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Estimate
     - Budget
   * - S3 loop: S4 register, forward mux, 24-bit compares, stencil operation,
       merge, local to a bank slice
     - 500 to 600 ps
     - 670 ps
   * - S1: tag compare, slot encode, address mux, 110 um to the east column,
       SRAM setup (50 ps, 55 with 10% added)
     - about 400 ps
     - 670 ps
   * - S2: SRAM clock to data (218 ps typical, 240 with 10% added for the slow
       corner), clear mux, forward mux
     - about 400 ps
     - 670 ps
   * - Stall: output buffer count to about 50 clock-gate enables
     - under 550 ps
     - 550 ps

The SRAM figures rest on a typical-only model and are estimates. Each SRAM
input needs 50 ps of hold (55 ps with the same 10%) at every corner, so the
address and write registers stand beside each bank, and hold buffers are
counted in the cell estimate. Every port is registered near its pin. The north
input to its register (setup included) and the register to the south output
must each fit in 330 ps at the slow corner, because the neighbour's
constraints assume that much outside its own pins. With at most 40 ps of clock
difference between neighbours the seam path then needs 330 + 330 + 40 = 700 ps
of the 915 ps left after uncertainty. Hold is met at SS and FF with 8 ps of hold
uncertainty.

Floorplan
---------

The outline follows the data flow. The SRAMs stand in two columns of four in
the middle of the macro, back to back. The west column (banks 0 to 3, south to
north) is unflipped, so its pins face west. The east column (banks 4 to 7, bank
b+4 beside bank b) is mirrored, so its pins face east. Each bank's logic, its
two test lanes, its share of the interpolator and forward muxes, and its address
and write registers, sits in the band in front of that bank's pins. The critical
loop therefore stays inside one bank slice.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - x (um), about
     - Contents
   * - West strip
     - 0 to 16
     - Quad skid buffer, tags, hazard compare, control, register ring,
       staging registers and the broadcast flops near their pins
   * - West band
     - 16 to 46
     - Bank slices 0 to 3
   * - SRAM pair
     - 46 to 62
     - Two columns of four SRAMs
   * - East band
     - 62 to 92
     - Bank slices 4 to 7
   * - East strip
     - 92 to 108
     - Output buffer, L2 registers, miss, evict, fill and flush engine

The height is set by the SRAM columns and the chip's power straps. Four SRAMs
are 134.4 um, and three channels of 2.4 um between them carry M2 and M4 routing
and hold no cells. With 1.2 um at each end the column is 144 um, six times the
chip's 24 um M8 pitch, so every instance of a column sees the same strap
offsets. Because the end margins add up to one channel at every seam, the six
SRAM stacks of a column continue with even spacing. The area follows from the
estimate at 56% utilization, counting cells, taps and macros over the core.
(6,400 + 2,250) / 0.56 = 15,450 um2 gives a width of about 108 um and an aspect
ratio of 1.33, within the 2:1 limit. The outline is fixed at RTL freeze
from the trial netlist's area, keeping the height of 144 um.

Only M6 runs east to west over the SRAM pair, because M4 and below are blocked
by the SRAMs and M5 and M7 are vertical. The M6 pitch of 64 nm gives 2,100
tracks over the 134.4 um stack. The thin M6 straps over the pair and their via
landings take about 400, which leaves about 1,700. About 850 signals must
cross.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Signals crossing the SRAM pair
     - Count
   * - Fill data to banks 0 to 3 and evict data from them
     - 512
   * - Plane, coverage and face for the east slices
     - about 115
   * - Render state for the east slices
     - about 190
   * - Addresses, selects and the west slices' pass bits
     - about 40

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 10 42

   * - Edge
     - Pins
     - Count
     - Layers
     - Placement
   * - West
     - ``core_clk``, ``ring_clk``, resets, scan
     - 21
     - M4
     - ``core_clk`` at mid-height, the others beside it
   * - West
     - Quad port
     - 148
     - M4, M6
     - Spread over the height, in front of the skid buffer
   * - East
     - Result port
     - 44
     - M4, M6
     - Near the output buffer at mid-height
   * - East
     - L2 port
     - 566
     - M4, M6
     - Data bits [64j+63:64j] at the height of banks j and j+4 (j = 0 to 3),
       control and addresses at mid-height
   * - North
     - ``bcast_in_*``, ``ring_in_*``
     - 48
     - M5
     - Over the west strip
   * - South
     - ``bcast_out_*``, ``ring_out_*``
     - 48
     - M5
     - Same offsets, layer and width as the north pins

Only the ring and broadcast pins go on the north and south edges, since these
edges are abutted and the chip cannot route to them. Each of these pins passes
through exactly one flop inside the macro. The pin order file lists every pin
with its edge, layer and offset, and a project script checks that the north and
south pins match in position, layer and width.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use
   * - M1, M2
     - Rails along the cell rows
   * - M5
     - Vertical straps of 0.12 um at 5.4 um pitch, and straps over each SRAM
       that connect its M4 supply pins
   * - M6
     - Horizontal straps of 0.288 um at 5.4 um pitch over the logic, and of
       0.16 um over the SRAM pair to keep the crossing tracks free
   * - M7
     - Vertical straps of 0.544 um over the full height, which are the
       macro's supply pins. Over the logic one VDD and one VSS every 10.8 um,
       over each SRAM column four of each.
   * - M8, M9
     - Nothing of the macro. They belong to the chip's grid.

The chip's M8 straps cross the M7 pins every 24 um per net, and static drop is
judged with feed points at those crossings. The rail limit of 2% is shared
between the levels, because their drops add. The macro takes 1% (7 mV at the
0.7 V power corner) from the feed points to the cells, and the chip keeps 1%
from its bumps to the feed points.

The estimate below is worked for two SRAM figures. The SRAM Liberty charges
1.345 pJ on each edge of each of its two clock pins, which is 5.38 pJ per cycle
and about 5.7 mW at 1.06 GHz. The requirement assumes 2 mW. Sign-off computes
power from the Liberty, so the grid is sized for the larger figure. The logic,
flops and clock tree add about 15 mW (5,000 flops with their tree about 7 mW
and 22,000 cells at an average activity of 0.2 about 7 mW, from the kit's
typical Liberty). The layer resistances are the kit's (M7 0.40 ohm per square,
via stacks from M7 to M5 about 4 ohm).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 5.7 mW per SRAM
     - 2 mW per SRAM
   * - Total power, supply current at 0.7 V
     - 61 mW, 87 mA
     - 31 mW, 44 mA
   * - Current of one SRAM column
     - 32.6 mA
     - 11.4 mA
   * - M7 over the column, 24 um between feed points, 2.18 um of VDD width
       (5.8 and 2.0 mA x 4.4 ohm / 8)
     - 3.2 mV
     - 1.1 mV
   * - Via stacks, 100 per net and column
     - 1.3 mV
     - 0.5 mV
   * - M5 and the SRAM's M4 pins
     - 0.2 mV
     - 0.1 mV
   * - Worst point, over an SRAM column
     - 4.7 mV, 0.67%
     - 1.7 mV, 0.24%
   * - Worst point in the logic
     - 1.7 mV, 0.25%
     - 1.7 mV, 0.25%

Both sets of figures are estimates from a typical-only SRAM model. The same figures
apply to VSS. Sign-off measures the drop with the feed points above.

Clock tree
----------

``core_clk`` enters at the middle of the west edge. A root buffer drives a trunk
on M5 and M6 with double width and double spacing to a spine on each face of
the SRAM pair, crossing the pair on M6, because no buffer can stand on the
SRAMs. Each spine has four taps, one at the height of each bank. The tree
builder works below the taps, and the SRAM clock pins hang on this register
tree. Clock buffers and clock gates are LVT. With RVT cells the insertion at
SS is about 410 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Level
     - Insertion
     - Skew
   * - Pin to root buffer
     - 30 ps
     - 0 ps
   * - Trunk to the spines, one repeater, west side padded to match
     - 70 ps
     - 10 ps
   * - Spine and tap buffers
     - 50 ps
     - 10 ps
   * - Tree builder below the taps, two buffer levels
     - 80 ps
     - 30 ps
   * - Clock gate
     - 40 ps
     - 10 ps
   * - Leaf buffer and wire to the registers
     - 60 ps
     - 15 ps
   * - Total at SS, against 350 and 80 ps
     - 330 ps
     - 75 ps

``ring_clk`` enters on the west edge beside ``core_clk`` and drives only the
ring flops in the west strip, through the tree builder. Both clocks are held to
the same limits.

Insertion is the propagated arrival at a sink's clock pin minus the arrival at
the macro's clock pin, with extracted parasitics. The sinks are every flop and
every SRAM clock pin of that clock. The insertion of a clock is its largest
value over the sinks, and its skew is the largest minus the smallest. A project
script measures both at SS, TT and FF from the routed database.

Test and scan
-------------

Every flop is a scan flop, swapped in after the floorplan and stitched by
location after global placement. Chains 0 to 6 hold the ``core_clk`` flops
(about 4,750, so about 680 each) and chain 7 the ``ring_clk`` flops (about 260),
so no chain crosses a domain. No chain ends on the first stage of a
synchronizer. Every clock gate takes ``scan_en`` on its test enable, so every
clock runs during shift, and ``scan_en`` gets its own buffer tree. Shift runs at
100 MHz, so the longest chain loads in about 6.8 us. A project script
simulates a shift through every chain.

Verification
------------

The Python reference model is functional and bit exact. It gives the result
mask of each quad, the stored samples and the order and content of every L2
transfer. The self-checking SystemVerilog testbench is written from this plan
and the Quilt-ZROP interface by someone other than the RTL's author. It drives
quads, the ring, broadcasts and resets, models L2 with random readies, and
compares every result and L2 transfer with the model. The R numbers below are
the rows of the Quilt-ZROP design review.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Bench run
     - Covers
   * - Sustained hit traffic with overlapping quads, printing
       ``FIGURE hit_quads_per_cycle`` and ``FIGURE hit_latency_cycles`` and
       giving the activity for power
     - Throughput and latency targets, R2
   * - Result backpressure in every stage of a hazard chain at distances 1
       to 3, with stalls of one and of many cycles
     - R1
   * - ``res_ready`` and every L2 ready random in every cycle
     - R2
   * - A clear followed by overlapping quads at distances 1 to 4
     - R3
   * - A commit, a flush and a clear arriving during traffic
     - R4
   * - A clear, a commit of new clear values, then quads of cleared tiles
     - R11
   * - Each reset alone and both together, at minimum length, from a random
       start state, in mid-commit, mid-packet, mid-broadcast, mid-fill and
       mid-eviction, in each cycle of a crossing, with an access in the first
       cycle after release
     - R6, R12
   * - A broadcast sent and its completion found by the count
     - R13
   * - Plane corner cases: the worked example, ties, negative gradients and
       both clamps
     - R15
   * - Random traffic with misses, evictions and both payloads
     - Everything against the model

The bench and the model fill L2 alike. Word w (bits [32w+31:32w]) of beat n of
a tile at address A that was never written is ``hash32(A * 256 + n * 8 + w)``::

    hash32(x): x = x & 0xFFFFFFFF
               x = ((x ^ (x >> 16)) * 0x045D9F3B) & 0xFFFFFFFF
               x = ((x ^ (x >> 16)) * 0x045D9F3B) & 0xFFFFFFFF
               return x ^ (x >> 16)

A tile that was written reads back as written.

Model checking
~~~~~~~~~~~~~~

The forwarding pipeline and the cache protocol are model-checked in Murphi
before their RTL, and ``make model`` runs the models outside CI. The page
Quilt-ZROP model checking gives their sizes, run times, findings and the
decisions that they settled.

The pipeline model steps the pipeline one edge at a time with the skid
buffer, S2 to S4, the last-written register, the three-entry output buffer,
the fast-clear flags and the stall rules above, and an SRAM that returns old
data on a same-row write. Its quads carry a row and a mask, and each result is
checked against sequential read, modify and write. It also checks that every
result is delivered once and in order, and that every accepted quad is
delivered. Each of the two rejected plans of R1 and R3 is kept as a switch and
must give a counterexample. To stay within five minutes it uses two rows, two
sample fields and two data levels, starts after a clear, and leaves out tags,
misses, L2, commits and the real tests.

The message model covers the commit handshake across the crossing with a reset
of either domain, flush and clear against an L2 with one request outstanding,
the fast-clear value, the broadcast count and the L2 port reset rule. An
unexpected message in any state is an error. It leaves out the datapath.

Size
----

A first count gives about 5,000 flops and 22,000 logic cells, about a third of
the logic in the interpolators and a third in the test lanes. Placement, hold
buffers and the clock tree bring this to about 36,000 to 40,000 placed cells,
below the stated 50,000. Cell area is estimated at 6,400 um2 and the eight
SRAMs take 2,250 um2. Because 16 lanes already stay below 50,000 cells, 8 lanes
would move the count further from it and halve the throughput. ``LANES`` = 16
is therefore the only value implemented. The trial synthesis confirmed the
count with 31,856 cells, of which 5,551 are flops, and the signed-off layout
holds 39,647 placed cells.

RTL freeze
----------

The RTL is frozen from the first full pass on. From then on an RTL change needs
a reason from a report, a review or a failing test, and the run record that
follows it names that reason. The outline is fixed with it at 99.684 x
144.000 um (14,354 um2 of die, aspect 1.44), the width that gives 56%
utilization of the routed design at the height of 144 um.
