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
register ring and its staging registers run on ``ring_clk``, and everything
else runs on ``core_clk``.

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
latency is four cycles against the limit of eight. The four spare cycles were
kept for splitting a stage that turned out too long, and the trial netlist
(run trial_netlist) showed no such stage, so none was split.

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
     - S4 register with the new row, 512-bit write mask, pass mask and row
       address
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
typical Liberty only). Both clock pins run on ``core_clk``, each behind a clock
gate of its own (see Release 2.0). A read of the row
written at the same edge returns the old row. The wrapper keeps this behaviour,
and the last-written register covers it. Bank b holds samples 2b and 2b+1 of
every quad, and the row is ``{slot, quad in tile}``, so one read returns a whole
quad.

Tags (11-bit tile x and y), valid and dirty bits, the 128 fast-clear flags, the
LRU ranks (3 bits per slot), the active registers and the 32-bit fast-clear
value are flip-flops. The write mask of each sample has its depth bits set when
the depth is written, and its stencil bits equal to the stencil write mask when
stencil is enabled and the covered sample passed bounds.

A clear sets the flags of valid slots only. A flush invalidates its slots
without clearing their flags, and a fill clears all 16 flags of its slot at
the edge at which the slot becomes valid. The flags of an invalid slot are
therefore never read, and no port shows whether they are set.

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
their last write. Every path between the two clocks is therefore bounded with a
data-path-only maximum delay of one ``core_clk`` period (943 ps) and has no
hold check. The staging registers are not timed as synchronous paths. Each
increment of the Gray count changes one bit, and the skew between the count
bits stays far below the many cycles between two increments. A core reset
clears the count at one edge from any value, so a read just after it can
return any count (Quilt-ZROP interface, section STATUS). The integration
notes tell you to ignore a count across a core reset.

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
  model found this case (the Quilt-ZROP model checking, section Findings). The
  length also shows every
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
   * - Stall, from the output buffer count to about 50 clock-gate enables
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

Hold across a seam is split between the two legs by their minimum delays.
Let S be the clock difference between neighbours (40 ps), u the hold
uncertainty (8 ps), Din the minimum input delay of a north input and
-Dout the minimum output delay of a south output, both counted from the
mean register arrival M. The output check makes the south leg at least
Dout + u long after M. The input check makes the north leg at least as
long as the capturing flop's hold, its clock offset from M and u, less
Din. The seam itself needs the sum of both legs to cover S, the
capturing flop's hold, its offset and u. Both checks together therefore hold
the seam when Dout + u - Din >= S, that is
Dout >= 32 ps with Din = 0.

The constraints use Din = 0 ps and Dout = 40 ps, which leaves
8 ps to spare. The 40 ps go on the south leg because it has the setup room. The
north leg stays short, so it holds no delay cells, and its length no longer
depends on hold repair. An earlier split put -40 ps on the north inputs instead.
Hold repair then added delay cells between each broadcast input and its
register, and the broadcast north leg took 328.1 ps of its 330 ps at SS in run
write_dirty.

In run release_1_0 the north leg of the broadcast took 169.0 ps and its south
leg 226.1 ps at SS, and the ring legs took 839.1 ps and 296.7 ps of their
4 ns. The worst seam hold sum was 116.8 ps at FF against the 48 ps that S and u
take.

Floorplan
---------

The outline follows the data flow. The SRAMs stand in two columns of four in
the middle of the macro, back to back. The west column (banks 0 to 3, north to
south) is unflipped, so its pins face west. The east column (banks 4 to 7, bank
b+4 beside bank b) is mirrored, so its pins face east. Each bank's logic, its
two test lanes, its share of the interpolator and forward muxes, and its address
and write registers, sits in the band in front of that bank's pins. The critical
loop therefore stays inside one bank slice.

The regions below were planned for the estimated width of 108 um.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - Planned x (um), about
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
ratio of 1.33, within the 2:1 limit.

The built width follows from the synthesized area instead of the estimate. The
rule multiplies the synthesized area, SRAMs included, by 1.17, the growth to
the routed area over five routed runs, and divides it by 56% and by the core
height. For the frozen RTL (6,646 um2) the core is 98.064 x 141.750 um (525
rows of 0.27 um) inside a margin of 1.08 um, and the die is 100.224 x 144.000
um with an aspect ratio of 1.44 (55.69% utilization after routing in run
release_1_0). That width is now a fixed setting, and the floorplan only prints
what the rule would give.

In the built layout the SRAM pair stands at x 41.47 to 58.23 um, centred on
the die, and the stack at y 1.2 to 142.8 um, bank 0 and bank 4 at the north
end. The two columns are 44 nm apart, because each column stands where its M4
pins lie on M3 tracks. The rows stop 2 um from the SRAMs on every side, so
cells stand at x 1.08 to 39.47 um in the west and 60.23 to 98.60 um in the
east, and none stand in the channels. The strips and bands of the table are
not fenced, and the placer puts each cell by timing and wire length. A band of
0.3 um along the pin edge of each SRAM is blocked on M5 and V4. The SRAM's M4
supply stripes lie 24 nm beside its signal pins, so a via dropped onto a pin
from M5 would short them, and the pins are reached on M4 from outside.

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

The global route of the trial netlist (run trial_netlist) counted 1,138 nets
crossing the pair on M6 against 2,217 tracks. The estimate was low, but half of
the tracks over the pair stayed free.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 10 42

   * - Edge
     - Pins
     - Count
     - Layer
     - Placement (um from the south-west corner)
   * - West
     - ``core_clk``, ``ring_clk``, resets, scan
     - 21
     - M4
     - Scan pins at y 1.5 to 15.4. Resets and clocks at y 96.8 to 101.4,
       between the payload and the other quad pins, ``core_clk`` at 101.4.
   * - West
     - Quad port
     - 148
     - M4
     - ``quad_payload`` at y 17.0 to 95.2, the other quad pins at y 103.0
       to 142.5
   * - East
     - Result port
     - 44
     - M4
     - North end, y 132.2 to 142.8
   * - East
     - L2 port
     - 566
     - M4
     - Write channel in the south half (``l2_wdata`` at y 1.6 to 59.2),
       read channel above it (``l2_rdata`` at y 67.2 to 124.7)
   * - North
     - ``bcast_in_*``, ``ring_in_*``
     - 48
     - M5
     - x 4.7 to 40.0, over the west logic
   * - South
     - ``bcast_out_*``, ``ring_out_*``
     - 48
     - M5
     - Same offsets, layer and width as the north pins

Only the ring and broadcast pins go on the north and south edges, since these
edges are abutted and the chip cannot route to them. Each of these pins passes
through exactly one flop inside the macro. Every side pin is on M4, which
leaves M6 to the signals that cross the SRAM pair. The pin order file lists
every pin with its edge and layer, in order from the south-west corner, with
one empty slot between port groups. The floorplan spreads the slots evenly over
the edge (the core height on the west and east edges) and snaps each pin to a
track of its layer, so the offsets follow from the order. Each pin has its
layer's minimum width and reaches 0.24 um into the die.
``make check-abutment-pins`` checks that the north and south pins match in
position, layer and width.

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
     - Vertical straps of 0.12 um at 5.4 um pitch, counted from the west face
       of the SRAM pair, one more VSS strap over the row ends at each face of
       the pair, and straps over each SRAM that connect its M4 supply pins
   * - M6
     - Horizontal straps of 0.288 um at 5.4 um pitch over the logic, and of
       0.16 um over the SRAM pair to keep the crossing tracks free
   * - M7
     - Vertical straps of 0.544 um over the full height, which are the
       macro's supply pins, 14 for each net. Over the logic one VDD and one
       VSS every 10.8 um, three pairs on each side counted outward from the
       SRAM pair, and over each SRAM column four of each. The outer 9 to 10 um
       of each side has no M7 pin.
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

The layout before the M5 pattern was counted from the west face of the SRAM
pair (run hold_cells_width) reached 1.13%, because the row ends there had no
strap. With the pattern counted from that face a VDD strap stands over the
row ends, but the nearest VSS strap was 2.9 um from the ends of the VSS rails,
and run seam_split reached 1.06% there. One VSS strap now stands over the row
ends at each face of the pair, 0.54 um from the VDD strap.

Sign-off measured a worst drop of 0.86% (6.0 mV, VDD) and 0.80% on VSS at the
SRAM Liberty power in run release_1_0, against the macro's 1% share and the
estimate of 0.67%. It rests on the same typical-only SRAM model and is an
estimate too.

Clock tree
----------

``core_clk`` enters on the west edge at y 101.4 um. A root buffer beside the
pin drives a trunk with double width and double spacing, mostly on M6, to a
spine driver on each face of the SRAM pair at the same height. The trunk
crosses the pair on M6 without a buffer, because no buffer can stand on the
SRAMs. Each spine drives four tap buffers, one at the height of each bank, and
every sink hangs on the nearest tap of its side. Clock buffers and clock gates
are LVT. With RVT cells the insertion at SS is about 410 ps.

Each of the 16 SRAM clock pins (``rclk`` and ``wclk`` of every bank) is driven
by a clock gate of its own beside the SRAM, placed there before global
placement, so that the tree builder balances the SRAMs with the registers
instead of building them an early tree of their own. The ungated flops of each tap stand behind one buffer placed
among them, because the tree builder clocked flops that hang directly on a tap
about 40 ps ahead of the gated ones. The trees are then built from the bottom
up (gated and grouped nets, then the taps and ``ring_clk``, then the spines,
then the root), each for skew alone with an aim of 40 ps and each balanced
against the trees below it. The root's tree put one buffer in front of the west
spine, which is the padding of the table below. Run 02 (runs corners_draft_tree
to trunk_spines_taps) found these rules.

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

The table is the estimate made before the layout. The routed layout of run
release_1_0 measured an insertion of 264.3 ps and a skew of 66.9 ps at SS,
SRAM clock pins included, with 203.6 and 55.2 ps at TT and 171.9 and 50.6 ps
at FF.

``ring_clk`` enters on the west edge beside ``core_clk`` and drives the ring
flops through the tree builder. The placer put 126 of the 191 staging
registers east of the SRAM pair in that layout, so the ``ring_clk`` tree
crosses the pair as well. Both clocks are held to the same limits.

Insertion is the propagated arrival at a sink's clock pin minus the arrival at
the macro's clock pin, with extracted parasitics. The sinks are every flop and
every SRAM clock pin of that clock. The insertion of a clock is its largest
value over the sinks, and its skew is the largest minus the smallest.
``make check-clock-tree`` measures both at SS, TT and FF from the routed
database.

Test and scan
-------------

Every flop is a scan flop, swapped in after the floorplan and stitched by
location after global placement. Chains 0 to 6 hold the ``core_clk`` flops
and chain 7 the ``ring_clk`` flops, so no chain crosses a domain. In the layout
of run release_1_0 chains 0 to 6 hold 5,297 flops (755 to 757 each) and
chain 7 holds 254. No chain ends on the first stage of a synchronizer. Every
clock gate takes ``scan_en`` on its test enable, so every clock runs during
shift, and ``scan_en`` gets its own buffer tree. Shift runs at 100 MHz, so the
longest chain loads in 7.6 us. ``make check-scan-shift`` simulates a shift
through every chain of the routed netlist.

Scan can leave the ring side's memory test request and its copy of the result
at any value, so both resets must follow scan (design review R41).
``make check-scan-reset`` loads every flop of the routed netlist through the
chains, reads every flop back by name, and then applies the resets, at 943
and 833 ps. From the edge after the core reset takes effect no bank clock
pulses and no valid output rises. After both resets BIST_RESULT reads 0 and
STATUS idle at every second ``ring_clk`` edge, and ``quad_ready`` rises no
earlier than the third edge and stays 1 for 4,000 cycles, longer than a
memory test. After the core reset alone, the load that leaves the request
pending must run exactly one test on the edges of the Quilt-ZROP interface,
section Memory test, counted from B, and a load of all ones must run none. A load of all ones does not leave the request pending,
because it also sets the ring side's synchronized acknowledge, which clears
the request at the first ``ring_clk`` edge. The check therefore also loads all
ones with that synchronizer at 0. Each load is followed by both resets
asserted together at the end of shift and, in a second run, by each reset at
exactly its minimum length. In the second run the core runs on the shifted
state for 49 to 60 cycles before its reset falls and can take the request in
that time, so only the first run shows a request flop without its ring reset
(``make fault-scan-reset``).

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
   :widths: 14 56 30

   * - Bench run
     - Stimulus
     - Covers
   * - ``workload``
     - Sustained hit traffic with overlapping quads, printing
       ``FIGURE hit_quads_per_cycle`` and ``FIGURE hit_latency_cycles`` and
       giving the activity for power
     - Throughput and latency targets, R2
   * - ``hazard``
     - Result backpressure in every stage of a hazard chain at distances 1
       to 4, with stalls of one and of many cycles
     - R1
   * - ``ready``
     - ``res_ready`` and every L2 ready random in every cycle
     - R2
   * - ``clear``
     - A clear followed by overlapping quads at distances 1 to 4, then a
       commit of new clear values and quads of cleared tiles
     - R3, R11
   * - ``boundary``
     - A commit, a flush and a clear arriving during traffic
     - R4
   * - ``miss``
     - Misses, evictions, the LRU order and flushes with the L2 write
       request or data held back
     - R4
   * - ``ring``
     - The register map, refused writes, hop counts, broadcast writes and
       commits
     - Register ring
   * - ``random``
     - Random traffic with misses, evictions and both payloads, and the plane
       corner cases (the worked example, ties, negative gradients and both
       clamps)
     - R15, everything against the model
   * - ``reset_core``, ``reset_ring``, ``reset_both``
     - Each reset alone and both together, at minimum length, from a random
       start state, in mid-commit, mid-packet, mid-broadcast, mid-fill and
       mid-eviction, at many but not all cycles of the commit handshake, with
       a quad in the first cycle after release. The extra bench's
       ``commit_handshake``, ``bist_handshake_core`` and
       ``bist_handshake_ring`` runs place each reset at every cycle of the
       commit and memory test handshakes, with a ring access and a quad in
       the first cycle after release
     - R6, R12, R13
   * - ``discard``
     - Discards during traffic, after writes and misses, with a second
       broadcast waiting
     - R20
   * - ``gating_hazard``, ``gating_flags``, ``gating_stall``,
       ``gating_model``
     - Forwarding sources that hold a bank or lack it at distances 1 to 3, a
       repeat at distance four after one at distance three on another row,
       zero and single-sample coverage, flagged quads with partial coverage,
       evicts of partly flagged tiles, backpressure at each stage of a chain,
       and the four counterexamples of the pipeline model
     - R22 to R24

The gating runs are a second bench of the same top, because the acceptance
bench holds the twelve runs that the sign-off command takes (Quilt-ZROP bank
clock gating tests). A pulse count compares each bank's read and write clock
pulses in every run with the counts that the rules of section Release 2.0
give, because a lost skip changes nothing at the ports.

Every run waits for its broadcasts by the completion count (R13). The workload
run measured one quad per cycle and a hit latency of four cycles in run
release_1_0.

The bench and the model fill L2 alike. Word w (bits [32w+31:32w]) of beat n of
a tile at address A that was never written is ``hash32(A * 256 + n * 8 + w)``::

    hash32(x): x = x & 0xFFFFFFFF
               x = ((x ^ (x >> 16)) * 0x045D9F3B) & 0xFFFFFFFF
               x = ((x ^ (x >> 16)) * 0x045D9F3B) & 0xFFFFFFFF
               return x ^ (x >> 16)

A tile that was written reads back as written.

Model checking
~~~~~~~~~~~~~~

The forwarding pipeline and the cache protocol were model-checked in Murphi
before their RTL was written, and ``make model`` runs the models outside CI.
The Quilt-ZROP model checking gives their sizes, run times, findings and the
decisions that they settled, and each counterexample is a directed bench case.

The pipeline model steps the pipeline one edge at a time with the skid
buffer, S2 to S4, the last-written register, the three-entry output buffer,
the fast-clear flags and the stall rules above, and an SRAM that returns old
data on a same-row write. Its quads carry a row and a mask, and each result is
checked against sequential read, modify and write. It also checks that every
result is delivered once and in order, and that every accepted quad is
delivered. Since release 2.0 each sample field is a bank with an output that
changes only when the bank is read, every row in S2, S3, S4 and the
last-written register carries held bits, reads follow the skip of section
Release 2.0, and a flush evicts the tile through the bank outputs. Each
rejected plan (R1, R3, the skip on the last-written register of R24, the
evict of one beat's banks of R23, forwarding without held bits) is kept as a
switch and must give a counterexample. Since release 4.0 it also has the
dirty bit, the write-back and the memory test's boundary, captures and mask
clear. To stay within five minutes it uses two rows, two banks and two data
levels, one tile, and leaves out tags, L2 beyond the evictions and the
drops, commits and the real tests.

The message model covers the commit handshake across the crossing with a reset
of either domain, flush and clear against an L2 with one request outstanding,
the fast-clear value, the broadcast count and the L2 port reset rule. An
unexpected message in any state is an error. It leaves out the datapath.

Sign-off
--------

The sign-off command checks the macro with the configuration in ``signoff/``
against the specification's limits. The macro is one flat level with no
hardened block inside it, so flat timing across a hierarchy does not apply.
Where the command does not measure a target, a project check stands in for it.
``make own-checks`` runs these checks on the routed layout, and
``make check-faults`` runs each of them on a bad input, on which it must fail.
``make signoff`` runs the whole sign-off run of each speed grade, the
project's checks and ``make equivalence-final``. The own checks time the
layout with the constraints it was built to, 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Target
     - What the check reads
     - Make target
   * - Clock insertion at most 350 ps and skew at most 80 ps at SS, TT and
       FF
     - Arrival at every flop and SRAM clock pin, with extracted parasitics
     - ``check-clock-tree``
   * - North and south pins identical in offset, layer and width
     - Final DEF and the LEF
     - ``check-abutment-pins``
   * - Seam paths within 330 ps at SS, and seam hold with 40 ps of neighbour
       difference at SS and FF
     - Liberty models at SS and FF
     - ``check-abutment-budget``
   * - Liberty models within 10 ps of flat extracted timing on every port
       path
     - Each model and the routed macro at SS, TT and FF
     - ``check-liberty-agreement``
   * - SLVT at most 32% of the cells, utilization 56%, with the hold repair's
       cells and their area reported
     - Cells of the final DEF
     - ``check-cell-mix``
   * - Scan shift through every chain
     - Simulation of the routed netlist
     - ``check-scan-shift``
   * - No control output unknown after reset
     - Four-state simulation of the RTL and the routed netlist
     - ``check-reset-x``
   * - No memory test and BIST_RESULT at 0 after scan and both resets, and
       the test's own edges after the core reset alone
     - Simulation of the routed netlist from every flop loaded by scan, at
       943 and 833 ps
     - ``check-scan-reset``
   * - Routed netlist equal to the RTL
     - Equivalence with ``scan_en`` held at 0
     - ``equivalence-final``
   * - Utilization, keep-outs, pin sides, SRAM orientation, scan chains and
       routing layers of the placed design
     - Placed DEF and the flow's settings, in CI
     - ``check-floorplan``, ``check-cases``

Every own check fails, naming the input, on an entry, section, table or line
that it cannot read, and each bad case of ``make check-faults`` and
``make check-cases`` must print the line that names its miss. ``make handoff``
reads each hand-off view back with a tool other than the one that wrote it
(the Quilt-ZROP integration notes, section Hand-off views), and
``make handoff-faults`` runs those read-backs on their bad inputs.

The seven checks of ``make own-checks`` passed on the layout of run
release_1_0, and ``make equivalence-final`` proved the same layout's netlist
equal to the RTL.

Size
----

A first count gives about 5,000 flops and 22,000 logic cells, about a third of
the logic in the interpolators and a third in the test lanes. Placement, hold
buffers and the clock tree bring this to about 36,000 to 40,000 placed cells,
below the stated 50,000. Cell area is estimated at 6,400 um2 and the eight
SRAMs take 2,250 um2. Because 16 lanes already stay below 50,000 cells, 8 lanes
would move the count further from it and halve the throughput. ``LANES`` = 16
is therefore the only value implemented. The trial synthesis confirmed the
count with 31,856 cells, of which 5,551 are flops (run trial_netlist), and the
signed-off layout holds 39,597 placed cells (run release_1_0).

RTL freeze
----------

The RTL is frozen from the sign-off pass of run m5_at_sram_faces (commit
588e38d) on. From then on an RTL change needs a reason from a report, a review
or a failing test, and the run record that follows it names that reason. One
such change followed, for a reason from review of the cache rules: a slot is
marked dirty only when a quad writes it (run write_dirty). The outline is fixed
at 100.224 x 144.000 um (14,432 um2 of die), the size derived under Floorplan
for the RTL as frozen after that change.

Release 1.1: discard by functional ECO
--------------------------------------

Release 1.1 added the discard broadcast (op 2) to the signed-off release 1.0
as a functional ECO on the release 1.0 routed database: 52 cells added, none
removed or moved, and the new scan flop stitched into chain 5. The RTL, bench,
model and Murphi changes were patches applied to a copy of the sources, and
the ECO took the changed registers from a register-paired comparison of the two
syntheses and patched each at its D pin. That machinery stays in the release
1.1 commit. The sources now hold the release 1.1 RTL, bench, vectors and
models themselves, and every later release is built from them.

You rebuild each earlier release from its own commit:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command in a clean checkout of that commit
   * - 1.0
     - 0ae5e49
     - ``make signoff THREADS=8`` and ``make handoff``
   * - 1.1
     - 0a49d4d
     - ``make signoff THREADS=8`` (release 1.0 and the ECO) and ``make handoff``

Both rebuild their final databases byte for byte. The sign-off command
compares a checkout with the locked acceptance bench, which is now the release
1.1 bench as the sources hold it. A checkout of either commit keeps the release
1.0 bench in ``tb/``, so its sign-off now fails the lock item, while every other
item stands as released.

Release 2.0: bank clock gating
------------------------------

Release 2.0 lowers the power at the same function, ports, pins, pin order,
outline, floorplan, clocks, modes and limits as release 1.1. The change
reaches the cache read path and the clock tree, so the release is a new
implementation from RTL. The release 1.1 bench, every file of ``tb/`` and the
vectors in ``tests/cases/`` that it reads, is the acceptance test and stays as
it is. Tests of the new logic are added beside it as runs of their own.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The SRAM's Liberty charges 1.345 pJ on each edge of ``rclk`` and ``wclk``,
rising and falling, whatever ``ren_in`` and ``wen_in`` say. With both pins of
every bank on the ungated tree, the eight banks take 45.6 mW at 1.06 GHz,
busy or idle. In run fold_1_1 (release 1.1 from its RTL) the block takes
65.2 mW at the ``workload`` run (4,404 cycles at 0.944 ns), of which the banks
take 46.8 mW, the clock tree 4.1 mW, the registers 6.1 mW and the rest of the
logic 8.2 mW. A bank is read in about 2,460 of those cycles and written in
about as many.

Reads
~~~~~

Bank b holds coverage bits 2b and 2b+1. A quad reads bank b at the edge that
ends S1 only if S1 advances, one of the bank's two samples is covered, the
quad's fast-clear flag is clear, and no quad in S2, S3 or S4 on the same row
holds the bank. An evict reads all eight banks of a row whose flag is clear,
because one read feeds both beats of the quad, and no bank of a flagged row,
whose beats carry the clear value. A bank that is not read keeps the output of
its last read, and that output is used only where the quad has no covered
sample in the bank and so never tests or writes it.

Held banks and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

Every row in S2, S3, S4 and the last-written register carries eight held
bits, one per bank, which say whether the row holds the quad's current data for
that bank. A quad holds bank b when one of its samples there is covered (it
reads the bank or takes it from a source), when its flag is set (clear values
or a source for every bank), or when it takes the bank from a source that
holds it. The skip and the per-bank selects consider only the quads in S2, S3
and S4 at the quad's S1. The quad in the last-written register at that time
has already been written, so the bank returns its data, and the register is
overwritten at the read edge.

Forwarding selects, bank by bank, the newest matching source that holds the
bank, and otherwise the bank data with the clear value substituted where the
flag is set. That is exact, because a newer quad that does not hold a bank has
no covered sample there and never writes it.

.. list-table::
   :header-rows: 1

   * - Quad ahead at S1
     - Select for bank b
     - Where it is made
   * - 1 (S2)
     - one-ahead match and that quad's held bit b
     - registered at the end of S2 from the S3 held bits, used inside S3
   * - 2 (S3)
     - two-ahead match and the S4 held bit b
     - end of S2, ahead of distance 3
   * - 3 (S4)
     - three-ahead match and the last-written held bit b
     - end of S2

The S3 select is a register, so the loop from the S4 register through the
forward mux and the lanes back to the S4 register gains no gate.

Writes
~~~~~~

A bank's write clock runs only at an edge where the bank is written: a quad
write with any bit of the bank's mask set, a whole-row write of a quad whose
flag is still set at S4 (all eight banks), or a fill beat (the four banks that
the beat carries). The enables come from the S4
registers and the fill control, so they are short. ``ren_in`` and ``wen_in``
stay driven as in release 1.1.

Clock gates and the tree
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank wrapper holds two clock gates, one for ``rclk`` and one for
``wclk``, with ``scan_en`` on the test enable, so both clocks run during
shift. Placement finds the 16 gates by the SRAM pins that they drive, puts
each beside its pin outside the SRAM's pin halo, holds it there through global
placement and legalizes it afterwards. The gates take the place of the pin
buffers of release 1.1, so the tree reaches an SRAM pin through the same
number of levels as before, the gate standing where the buffer stood.

Timing
~~~~~~

The read-gate enables are the one new long path. They start at the head of
the input buffer, run through the tag compare, the row match against S2, S3
and S4, the held bits and the coverage, and end at a gate whose clock arrives
about 120 ps before the registers' clock. In the first routed layout the
layout tool gave them 79 ps of slack at SS, so the row match is made on the
row address as before. A match on the quad position, which the head register
holds at the start of the cycle, would remove the tag compare from this path
if it were needed.

Power and the goal
~~~~~~~~~~~~~~~~~~

Each clock pulse on a bank pin costs 2.69 pJ, so one pulse per cycle on both
pins of a bank is 5.7 mW at the workload run, and 8,808 pin-cycles per bank
are charged without gating. Gating reads by coverage and flags and writes by
mask leaves about 4,920 pulses per bank: about 26.6 mW in the banks and
45.3 mW in the block. About 60% of the workload's quads repeat a position at a
distance of one to four, three quarters of those are still in flight at the
repeat's S1, and the source holds the bank in about four cases of five, which
skips about another 850 reads per bank and gives about 41.0 mW. The sign-off
configuration therefore holds ``power_mw`` to at most 43.0 mW. The 2 mW above
the estimate cover the estimate's error and the new logic. A design whose skip
works only for the quad in S2 reaches about 43.9 mW and misses the goal.
Because lost skips change nothing at the ports, a script also counts each
bank's read and write clock pulses in the ``workload`` run and compares them
with the counts that these rules give for the run's quads.

Release 3.0: 1.20 GHz speed grade
---------------------------------

Release 3.0 closes the block at 833 ps (1.20 GHz) for a faster part of the
GPU. The function, ports, pins, outline, floorplan, SRAMs, modes and every
other limit of release 2.0 stay, and one layout (one GDS, LEF, netlist and set
of timing models) serves both parts. The layout is built to the 833 ps
constraints and signed off twice: as ``zrop`` at 943 ps and as ``zrop-1200``
at 833 ps. Every budget given in picoseconds stays as it is, so the seam still
fits: 330 + 330 + 40 = 700 ps of the 805 ps left after uncertainty. The RTL is
release 2.0's, unchanged, so the release 1.1 acceptance bench, the release 2.0
gating runs and the pulse count pass as they are.

Speed grades
~~~~~~~~~~~~

The functional constraints take the ``core_clk`` period from ``CORE_PERIOD``
(ps), and every bound that follows the period (the reset and crossing maximum
delays) is taken from it. Each grade has a small sign-off file that the
configuration includes:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.06 GHz (``grade_1060``)
     - 1.20 GHz (``grade_1200``)
   * - Run name
     - ``zrop``
     - ``zrop-1200``
   * - ``CORE_PERIOD`` of the functional mode
     - 943
     - 833
   * - Power workload
     - ``workload`` at 0.943 ns
     - ``workload`` at 0.833 ns
   * - Goals
     - ``power_mw`` at most 43.0
     - ``period_core_clk_ns`` at most 0.833, energy per cycle
       (``power_mw * period_ns``) at most 40.5 pJ

The locked period of ``core_clk`` is a longest period, which a grade
constraint of 900 ps would also meet, so the 1.20 GHz file states its period
as a goal. The shift mode is shared. ``make signoff`` runs both grades, one
after the other, and records both rows of ``runs/signoff.csv``.

Timing budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

A stage that crosses the die at SS has (833 - 28 - 80 - 25) / 1.05 = 667 ps,
less about 100 ps for an LVT scan flop, so 567 ps of logic and wire instead of
670. The bank clock gates see their clock about 120 ps ahead of the registers
(run bank_gating), so a read-gate enable has about 667 - 70 - 120 - 45 =
432 ps.

Timed at 833 ps without repair, the routed layout of release 2.0 missed on
1,542 endpoints, worst -87.1 ps, in the S3 loop (578 endpoints, -87.1 ps), the
interpolator (608, -86.0 ps), the ports (321, -70.7 ps), the read-gate enables
(7, -29.5 ps) and the SRAM setup (4, -30.5 ps). Synthesis at 833 ps and the
layout's repair closed every class without an RTL change (run record Run 16):
synthesis chooses the cells and their threshold voltage for the grade's
clock, and the repairs swap threshold voltage before they size. Flops stay
LVT. The SLVT share is held by the 32% limit, which the own check
``check-cell-mix`` reads on every layout. The match of rows on the quad
position was therefore not built, and the S3 loop keeps its form.

The repairs of the clock tree and route stages keep 40 ps of setup slack in
hand, about 5% of the period. That covers what detailed routing and
sign-off's extraction take, and the paths that touch the SRAMs, whose timing
rests on the typical-only model.

Port registers
~~~~~~~~~~~~~~

Sign-off holds every register on a port path within 5% of the period of the
mean clock arrival: 47.2 ps at 943 ps and 41.6 ps at 833 ps. In the baseline
one small leaf behind tap west 3 (the broadcast, commit request and
quad-valid flops, ten in all) arrived 40.9 ps ahead of the mean at SS. After
the trees are built, the clock tree stage times the arrivals with placement
parasitics, and every leaf that drives a port register more than 30 ps ahead
of the mean gets one buffer in front of all its sinks, placed amid them.

Rail drop at 833 ps
~~~~~~~~~~~~~~~~~~~

Release 2.0 read 0.90% (6.3 mV) at 943 ps, and its drop did not fall when the
banks' power fell, so the logic feeds its worst point. The logic's dynamic
current grows by 943/833 = 1.13, which gives about 1.02% at 833 ps before any
new cell. The baseline read 0.95% on VDD and 0.63% on VSS. The worst point was
not over the SRAM pair but at the west core edge, beside the clock root and
the quad port's buffers. The M5 pattern is counted from the west face of the
SRAM pair and puts the first VDD strap 6 um in from the west edge, so the cells
there hung on 6 um of 18 nm M1 and M2 rails, and the drop along that row fell
from 6.7 mV at the edge to 3.2 mV at the strap. One VDD M5 strap now stands
over the row ends at the west edge, and the M6 straps reach it. No M6 track
over the SRAM pair is taken. Sign-off then read 0.85% on VDD (5.97 mV, at a
clock buffer 3.9 um from the west edge) and 0.63% on VSS at 833 ps, and 0.77%
and 0.57% at 943 ps (run grade_margin). The figures rest on the typical-only
SRAM model and are estimates.

Area
~~~~

The core is 13,900.6 um2, and utilization must stay within 56% +- 0.5 points.
Release 2.0 used 7,809.5 um2, 44 um2 below 56.5%. Synthesis at 833 ps with
the medium effort of release 2.0 took 2% more area (6,659.9 against
6,603.0 um2 at 943 ps, SRAMs included) and the routed layout reached 56.54%.
The high-effort build took 6,528.8 um2 and the layout 55.35%, under the band.
The 40 ps of setup slack in hand are paid from that room: the repairs swapped
threshold voltage first and sized second, and the layout reached 55.60%
(7,728.7 um2, 125.2 um2 below 56.5%) with 39,304 cells, 13.0% of them SLVT.

The hold repair's cells are the largest group of cells that serve no logic
function: 4,628 cells and 298.4 um2 in run grade_margin, against 4,568 and
301.1 um2 in release 2.0. By a count of the loads that each one drives, 2,260
of them stand on the scan chains' shift paths, where a chain steps between
leaves of the tree, 847 in front of the SRAM inputs (55 ps of hold at every
corner), 1,258 on short register paths and the rest on other pins. Ordering each chain by its leaves' arrival
would remove most of the first group. It was not needed for this release.

Power and energy
~~~~~~~~~~~~~~~~

At 1.06 GHz the power goal stays 43.0 mW. At 1.20 GHz the energy per cycle
may not grow beyond what that goal allows, 43.0 mW x 0.943 ns = 40.5 pJ, which
is 48.6 mW at 833 ps. Release 2.0 measured 36.96 pJ. Run grade_margin
measured 39.08 mW (36.85 pJ) at 943 ps and 43.21 mW (35.99 pJ) at 833 ps.
The banks take 20.70 and 22.81 mW, the clock tree 4.46 and 4.97 mW, the
registers 6.12 and 6.79 mW, the hold buffers 0.76 and 0.84 mW, and the other
logic 6.94 and 7.69 mW. Leakage is 1.12 mW at both grades, 1.03 mW of it in
the banks. The energy per cycle is 0.86 pJ lower at 833 ps: 0.12 pJ of that is
the leakage of a shorter cycle and 0.52 pJ lies in the banks' figures. These
figures rest on the typical-only SRAM model and are estimates.

Release 3.1: spare cells and chains along the clock tree
--------------------------------------------------------

Once a chip's base layers are taped out, a change to the block can be made in
metal only. Release 3.1 places spare cells for such a change and pays for
their area with hold cells that the scan chain order of release 3.0 costs.
The function, RTL, ports, pins, outline, SRAMs, both speed grades and every
limit of release 3.0 stay, and both grades are signed off again.

Port timing and hand-off constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers through
a reference register that the constraints pick. A one-corner session (sign-off,
the hand-off read-back) picks the register nearest its own corner's mean and
counts an input delay from its late arrival on setup and its early arrival on
hold, 5% of about 240 ps apart at SS. The layout stages load the slow and fast
corners together, and sign-off's setup binds at SS and its hold at FF, so an
input's ``-max`` delay takes the register that a slow-corner session picks and
its ``-min`` delay the one that a fast-corner session picks. The stages load
the parasitics before the constraints, because the pick depends on the wires,
and the SPEF that the timing ECO reads is extracted as sign-off extracts it.
Outputs keep one reference register in the layout stages. The router counts it
from its early arrival on setup, a few ps harsher than sign-off, and a number
from the mean would leave the output's launch clock without a common path,
for which the timing ECO pads every output (Run 22). With this the layout tool
reads the closest port endpoints at SS within 5 ps of sign-off (Run 19).

The hand-off constraints are written for each grade, mode and corner from a
one-corner session of that corner. Every port delay is a number from the clock
edge: the ``-max`` delay adds the late arrival and the ``-min`` delay the early
arrival of the register that the session picks, and output delays subtract
them. A chip-level timer then reads the block's ports as sign-off does, and the
file names no pin inside the macro. Each file is read back at its corner
against the source within 1.0 ps, on setup and hold and through every port.

Spare cells
~~~~~~~~~~~

A spare group holds these cells, all LVT, 18 cells and 1.837 um2 by the
kit's LEF:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - 0.162, 0.270
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2 each
     - 0.324 each
   * - ``AO22x1``, ``AOI22x1``, ``XOR2x1``
     - 1 each
     - 0.486, 0.540, 0.648
   * - ``SDFHx1``
     - 1
     - 1.350
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 0.162 each

The spares are LVT because a metal-only change cannot change a cell's
threshold, so the spares' speed at tape-out is what every later change gets.
RVT spares would reach 16.2 um instead of 23.3 um on the path below and need
160 groups. The RVT exclusive-or gates are kept out of the timer in any case,
because their fast view has an arc that their slow view lacks. SLVT spares
would count against the 32% SLVT limit and leak most. The flop is LVT like
every other flop.

Size of a change. The size comes from this block's own history: the release
1.1 change added 52 cells (one scan flop, 14 decode cells, 18 for the Gray
step and its multiplexers, and 19 AND and OR gates at the D pins). Each patch
of a D pin is positive in its old D net ("old D and not X", "old D or X"),
which inverting cells build only two levels deep. The change is mapped onto
the spare types alone, where a cell may stand in for another with inputs tied
(an AO22x1 with one pair tied low is an AND2, a NOR2x1 with one input tied low
an inverter), and the fewest groups that hold the mapping are searched for:

.. list-table::
   :header-rows: 1

   * - Release 1.1 cells
     - Count
     - Built from spares
   * - scan flop
     - 1
     - ``SDFHx1``
   * - XOR2, XNOR2
     - 7
     - ``XOR2x1`` (the XNOR takes the flop's inverted output)
   * - AO22 (Gray multiplexers)
     - 4
     - ``AO22x1``
   * - AND4
     - 4
     - 1 as three ``AND2x2``, 3 as two ``NAND2x1`` and a ``NOR2x1``
   * - AND3
     - 4
     - ``NAND2x1``, ``NOR2x1`` and ``INVx1`` each
   * - AND2
     - 19
     - 11 ``AND2x2``, 3 ``AO22x1``, 4 ``NAND2x1`` and ``INVx1``, 1 ``NOR2x1``
       and two ``INVx1``
   * - OR2
     - 2
     - ``OR2x2``
   * - NAND2
     - 1
     - ``AOI22x1``
   * - INVx1, INVx2
     - 10
     - 4 ``INVx1``, 6 ``NOR2x1``

The change needs 7 groups. The scarcest type is ``XOR2x1``, one a group and
seven in the change, and no mapping fits in 6 groups. In the mapping above the
inverters, NAND2, NOR2, AND2 and AO22 cells of the 7 groups are used up as
well, and only the buffers, OR2, AOI22 and flops are left over.

Levels in series. Of the 18 positive patches, ``quad_ready``, the eight
``dirty`` bits, five ``valid`` bits and ``busy`` take one spare level
(``AND2x2``, ``AO22x1`` or ``OR2x2``), and three ``valid`` bits, which have
the most slack, take two (``NAND2x1`` and ``INVx1``). The four Gray count
bits take one ``AO22x1``.

Reach. A patch adds its spare levels and a detour: the old D net runs out to
the spare and the spare's output runs back to the D pin. At SS the routed
nets of 2 to 40 um in the release 3.0 layout (run release_3_0) carry
0.172 fF/um and 46.2 ohm/um. At the weakest spare drive (``INVx1``,
5.18 ps/fF) a micron of detour costs 0.89 ps, and the wire's own RC adds
0.008 ps/um2. With the 5% late derate, the reach of each patched path is the
detour length that its slack at 833 ps pays for, halved:

.. list-table::
   :header-rows: 1

   * - Patched D pins
     - Slack at SS (ps)
     - Spare levels
     - Spare delay (ps)
     - Reach (um)
   * - ``quad_ready``
     - 74.8
     - 1
     - 25.4
     - 23.3
   * - ``dirty[7:0]``, worst
     - 120.2
     - 1
     - 25.4
     - 42.1
   * - ``bcast_count_gray[3:0]``, worst
     - 185.5
     - 1
     - 28.7
     - 64.5
   * - ``valid[7:0]``, worst
     - 299.7
     - 1 or 2
     - 28.8
     - 99.7
   * - ``busy``
     - 330.7
     - 1
     - 26.8
     - 108.9

The shortest reach, 23.3 um at ``quad_ready``, sets the grid. The seven
groups must lie within a Manhattan distance of 23.3 um of a patched pin,
wherever that pin stands between grid points. Each side of the SRAM column is
38.61 um wide and 141.75 um high (its rows), and is cut into equal tiles with
a group in the middle of each:

.. list-table::
   :header-rows: 1

   * - Columns and rows a side
     - Pitch (um)
     - Fewest groups within reach
     - Groups
   * - 2 and 21
     - 19.30 x 6.75
     - 8
     - 84
   * - 3 and 14
     - 12.87 x 10.12
     - 8
     - 84
   * - 4 and 11
     - 9.65 x 12.89
     - 8
     - 88
   * - 5 and 10
     - 7.72 x 14.18
     - 8
     - 100

Each line is the fewest rows for its columns. The squarest of the fewest
groups is taken: 3 columns and 14 rows a side, a pitch of 12.87 x 10.12 um
and 84 groups (1,512 cells, 154.3 um2). The flow settings give the pitch as
at most 12.9 x 10.2 um, from which the placement finds the tiles. A pin at
the edge of the standard-cell area (the die edge or the SRAM halos) sees
fewer groups, down to about half, and its change then takes longer wires or
spare levels with more slack. ``scripts/spare_reach.py`` gives the mapping,
the reach and the grid from the routed DEF and SPEF and from
``scripts/patched_slacks.tcl``'s report of the patched pins.

Area. The core is 13,900.6 um2 and the band 56% +- 0.5 points is 7,714.8 to
7,853.8 um2. Run grade_margin used 7,728.7 um2. With the 84 groups and the
chains along the clock tree removing 1,130 to 2,260 of the scan-path hold
cells (72.9 to 145.8 um2), the used area lies between 7,737.2 um2 (55.66%)
and 7,810.1 um2 (56.19%), in the band at both ends. The spare count comes
from the mapping and the reach, and not from the band, whose 72 to 107 groups
it meets. The spares alone, without the chains, measure 56.55% (run
spare_cells), over the band by 7.4 um2.

Placement. ``flow/spares.tcl`` runs before global placement. It finds the
SRAM column and its halos, the rows on each side (rows stop at the halos, so
none stands over a channel) and the cells already placed (taps, the SRAM
clock gates), cuts each side into tiles, and lays each group in the two rows
nearest the tile's middle, stepping a site at a time off any tap. The cells
are placed in their row's orientation, fixed, and named
``spare_<column>_<row>_<kind><n>``, with columns 0 to 2 west and 3 to 5 east,
rows 0 to 13 from the south edge and kinds ``inv``, ``buf``, ``nand``,
``nor``, ``and``, ``or``, ``ao``, ``aoi``, ``xor``, ``flop``, ``tielo`` and
``tiehi`` (``spare_4_7_nand2``). Every combinational input is tied to the
group's TIELO net (``spare_<column>_<row>_low``), and TIEHI drives its own
net (``..._high``) for a change that needs a 1. The combinational spares and
the tie nets are dont_touch, so no repair resizes, removes or buffers them.
Each combinational output drives a net of its own (``<instance>_Y``) that
nothing reads, so the netlist shows every spare's output. The structure
check of sign-off lists none of them as a constant output (run record Run
22), so no allow entry names the spares.

The spare flop. It is an ordinary scan flop with D on the TIELO net, CLK on
``core_clk`` and SE on ``scan_en``. The scan stitch after placement puts it
on the chain of its band like any other flop, and the clock tree hangs it on
the nearest ungated leaf (the tap buffer of its side and bank) as a balanced
sink. ``scan_en``'s buffer tree is built after it is placed, so it includes
the flop. The flop is not dont_touch, because the tree builder and the stitch
reconnect its pins. A metal-only change that uses it rewires only D and QN,
and the tree and the chains keep their sinks and lengths.

Chains along the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The location stitch of the placement stage takes the flops of a chain in
horizontal bands, so consecutive flops often hang on different leaves of the
clock tree (a leaf is the clock net on the flops' CLK pins). A shift step from
an early leaf into a later one then misses hold at FF, and the repair pads it:
2,260 of the 4,628 hold cells of run grade_margin stood on scan shift paths.
The clock tree stage therefore stitches every chain again once the trees and
the delayed port-register leaves are built, ahead of its setup and hold
repair. The location stitch stays at placement. It keeps the placed design
fully connected for what CI reads there (the floorplan and scan check,
equivalence and the early sign-off), and the clock tree stage removes its SI
connections, and any buffer that served only them, before it stitches again.

Hold of a shift step. At FF the LVT scan flop's clock to QN is about 36 ps,
the hold of SI about 5 ps and the hold uncertainty 8 ps, and the repair keeps
10 ps of margin. A step between two flops of one leaf shares the whole clock
path and had 14.7 to 45.3 ps of hold before repair on the tree of run
grade_margin (21 ps on average), so it never needs a cell. A step into
another leaf loses the capture leaf's late arrival less the launch leaf's
early arrival, about 23 ps apart at FF for a leaf of equal arrival because of
the 5% derate each way, and gets back only the early-to-late difference of
the clock path that both leaves share, 3 to 11 ps below the taps. Two leaves
of equal mean arrival therefore miss the margin unless they share most of
their clock path, and a step down in arrival by a few ps is free. The stitch
estimates each step's hold this way, with 20 ps (``scan_step_slack``) for a
step inside one leaf. Shift setup has most of the 10 ns shift period in hand
and costs nothing.

How each chain is built:

1. Leaves. Every SDFH flop belongs to the leaf that clocks it, spare flops
   included, and each leaf's place and arrival at SS and FF are the means over
   its flops, with placement parasitics.
2. Chains. The ``core_clk`` leaves are split at the middle of the SRAM pair.
   They are taken in a U, north along the west side and south along the east,
   and chains 0 to 6 take them in turn until each holds its share of the
   flops within 3 flops (``scan_balance``). A leaf that would overfill a
   chain goes to the next one. Chains 0 to 5 close only on an even count, so
   that with the scan flop's inverted output every chain returns the pattern
   as it was shifted in, as since release 2.0. Chain 7 keeps every
   ``ring_clk`` leaf. The
   longest ``core_clk`` chain must lie within 1% of their mean length,
   because the longest sets the shift time, or the stage stops.
3. Ends. The first and last flop of a chain are port registers in the
   functional mode, since ``scan_in`` and ``scan_out`` get the quad port's
   470 ps budget there. Sign-off holds such registers within 41.6 ps of the
   mean arrival at every corner at 833 ps. A chain therefore starts and ends
   on leaves within 20 ps of the mean at both SS and FF
   (``scan_end_window``), the two such leaves of its own nearest the scan
   pins, and its last flop is no synchronizer's first stage.
4. Order. From the start leaf the chain steps down in arrival to its
   earliest leaf, climbs once to its latest, and steps down again to its end
   leaf. Among the leaves within 3 ps (``scan_arrival_window``) of the latest
   one left, the next is the nearest, with each ps of estimated hold shortfall
   counted as 5 um of wire (``scan_hold_weight``). The flops of a leaf form
   one short loop, nearest first from where the chain enters it.

The clock tree stage writes ``reports/scan_chains.txt`` (chain, clock,
length, first and last flop), which the scan shift simulation reads, and
``reports/scan_order.txt`` with every flop's position, leaf and leaf arrival.
``make check-scan-chains`` traces each chain in the clock tree stage's DEF and
holds it to that report: whole leaves, one run of flops per leaf, the
``core_clk`` chains within 1% of their mean, chain 7 on ``ring_clk`` alone,
first and last flops within 41.6 ps of their clock's mean at both corners, no
chain ending on a synchronizer's first stage, and every scan flop on exactly
one chain. CI builds the clock tree stage after placement and runs it, and
``make check-cases`` runs it on three bad inputs, among them the placed DEF,
whose location stitch spreads 38 of its 43 clock nets over several chains.

Measured alone on the placement of run grade_margin (run chains_along_tree,
run record Run 21), the stitch gives chains of 758 to 764 ``core_clk`` flops
and 254 ``ring_clk`` flops, ends within 17.1 ps of the mean at SS and 10.1 ps
at FF, and 12,659 um between consecutive flops against 17,711 um. Sign-off
read the port registers 17.7 ps from the mean at SS, 12.7 ps at TT and 9.8 ps
at FF, and the shift mode's hold +38.3 ps at SS and +13.4 ps at FF. A hold
cell on a scan hop switches with the functional data of the flop that
launches it, and power was compared for that. The hold cells took 0.04 mW
less at each grade and the other logic 0.07 mW more, so the block rose by
0.04 mW
(39.11 mW at 943 ps, 43.25 mW and 36.02 pJ per cycle at 833 ps). The figures
rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - Hold cells of the final layout
     - Run grade_margin
     - Run chains_along_tree
   * - On scan shift hops (SI)
     - 2,260 (135.8 um2)
     - 217 (12.9 um2)
   * - In front of SRAM inputs
     - 847 (59.6 um2)
     - 1,055 (73.7 um2)
   * - On register data pins (D)
     - 1,258 (85.0 um2)
     - 1,667 (108.7 um2)
   * - On other pins
     - 263 (18.0 um2)
     - 386 (24.4 um2)
   * - All
     - 4,628 (298.4 um2)
     - 3,325 (219.6 um2)

The scan hops keep 217 cells against the target of at most 1,130. The other
classes grew by 740 cells, most of them in the route and ECO stages' repairs,
whose course moves with small changes of the layout, so the hold area fell by
78.8 um2 and not by the 122.9 um2 of the scan class alone. Utilization fell
from 55.60% to 55.00%, under the band of 56% +- 0.5 points. This step is
therefore not released alone: with the planned spare groups (80 of 1.837 um2,
147 um2) the same layout would stand at 56.06%.

Release 3.2: write-back broadcast as a metal-only change
--------------------------------------------------------

Release 3.2 makes broadcast op 3, which every earlier release passes south and
ignores, a write-back: every valid dirty slot is written to L2 in slot order
and marked clean, and every slot keeps its tile, tags, LRU order and
fast-clear flags. L2 then holds the depth and stencil of a render target
while the slices keep its tiles, for example when a later draw samples the
depth buffer as a texture. The interface specification gives the op and
every case where it meets another request.

The change is made as if the base layers of release 3.1 were taped out: on
the release 3.1 routed database, in metal only. No cell is added, removed,
moved or resized, filler cells included, and every gate of the change is a
spare cell. Ports, pins, outline, SRAMs, both speed grades and every limit
stay. The release 3.1 RTL and scripts stay as they are, so that ``make``
rebuilds its database, and the RTL, reference model, bench and message model
changes are patches in ``eco/`` that ``make writeback-tree`` applies to a copy
(``build/writeback/tree``). Those patches, targets and the copy belong to the
commits of releases 3.2 and 3.2.1, and release 4.0 took the patches into the
sources.

Logic
~~~~~

The write-back reuses the flush sequence of the cache controller: the walk
over valid dirty slots, the eviction, and the clean mark at the end of each
eviction. The RTL patch adds two registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Set
     - Cleared
   * - ``writeback_pending``
     - op 3 sampled
     - at the edge at which its sequence starts, and by the core reset
   * - ``writeback_mode``
     - at the start of a write-back sequence
     - at the end of the sequence, and by the core reset

A sequence starts for a write-back only when the slice is drained, no commit
waits and no flush, clear or discard is pending, so the start term is the
flush pending bit, or the write-back pending bit with neither the clear nor
the discard pending bit (review item R36). The pending bit is cleared at the
start, so a write-back sampled while a sequence runs is a new one (R37), and
the mode bit keeps ``quad_ready`` low and STATUS busy to the end. At the end
of the sequence the controller still steps the count, clears its flush mode
and invalidates, but in write-back mode the lookup keeps every valid bit and
the flush pending bit is kept. The dirty bits are cleared as before, which
changes nothing, because at that edge every valid slot is clean and an
invalid slot is never dirty. The RTL writes this as an output
``writeback_end`` of the controller, so that the end of the sequence stays
one term and the dirty bits keep their release 3.1 function.

Derivation
~~~~~~~~~~

``scripts/writeback_patch.py`` derives the change from the patched RTL's
synthesized netlist and the release 3.1 routed netlist. It simulates both on
the same 4,096 random words of every register, input and macro output, each
word with its own chance of a one so that wide ANDs and ORs take both values,
and lists the registers whose next state differs: 13 changed (``valid[7:0]``,
``flush_pending``, ``busy``, ``quad_ready``, ``state[2]``, ``flushing``) and
two added. The patch table ``flow/writeback_patch.txt`` names each net that
the change reads by its function of release 3.1 registers, and the script
finds that net in the routed netlist by its words. It then builds the patched
netlist, simulates it again, and compares the next state of all 5,586
registers with the patched synthesis (none differs in runs writeback_change and release_3_2).
The equivalence proof of the changed layout follows the change.

The change is patched at a net where one net of the routed netlist carries
the changed function alone, and at register D pins otherwise:

* The net from the controller's decode that leaves RUN for the flush sequence
  (``drained``, no commit waiting, flush pending) feeds only the D logic of
  ``state[2]`` and ``flushing``, and both need the write-back start added. Its
  two loads move to a new net, the old net ANDed with "no write-back start".
* The end of the sequence shares one net with the core reset (end of the
  sequence or reset), which also clears the flush pending bit and the flush
  mode and steps the count. A gate on it would stop all of them (R38), so the
  valid bits are patched at their eight D pins (old D, or the end of a
  write-back and the slot's valid bit) with one shared end term, and the
  flush pending bit at its D pin (old D, or the end of a write-back and the
  pending bit or a flush sampled at that edge).
* ``busy`` gains the pending bit and ``quad_ready`` loses both bits, each at
  its D pin.
* The two new registers are spare flops. Only D and QN are rewired: QN keeps
  its load on the next flop's scan input, so the chains and the clock leaves
  stay. Their synchronous reset is a gate at D on the core's synchronized
  reset, taken from inverters of that net's buffer tree with the fewest loads
  for their drive: ``net2001`` (``INVx5``, 17 loads) for the reset and
  ``net1994`` (``INVx8``, 42 loads) for its complement. The reset register's
  own output is not tapped.

The patch takes 28 gates and two flops: nine ``AO22x1``, one ``AOI22x1``,
seven ``OR2x2``, five ``AND2x2``, four ``NOR2x1`` and two ``NAND2x1``. The
eight valid bits take one ``AO22x1`` each, its fourth input on the group's
TIEHI net, so the valid patches spread over eight groups. Each gate takes the
nearest spare group that still holds its type, measured from the middle of the
pins that it connects. The 30 spares come from 12 groups, the farthest 18.0 um
from the middle of its pins, and the deepest path (``pending_next``) has five
spare levels in series:

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Spare
     - From the middle of its pins (um)
     - Output wire (um)
     - Spare levels to it
   * - ``pending_n``
     - SDFHx1
     - ``spare_4_11_flop1``
     - 3.4
     - QN net of the chain
     - 0
   * - ``mode_n``
     - SDFHx1
     - ``spare_4_12_flop1``
     - 7.3
     - QN net of the chain
     - 0
   * - ``start_ready``
     - NOR2x1
     - ``spare_2_12_nor1``
     - 6.3
     - 0.9
     - 1
   * - ``not_go``
     - NAND2x1
     - ``spare_2_12_nand1``
     - 5.2
     - 40.1
     - 2
   * - ``not_start``
     - OR2x2
     - ``spare_3_12_or1``
     - 12.9
     - 33.7
     - 3
   * - ``not_transition_new``
     - AND2x2
     - ``spare_3_12_and1``
     - 5.0
     - 18.3
     - 4
   * - ``start_or_reset``
     - NAND2x1
     - ``spare_4_10_nand1``
     - 2.6
     - 23.6
     - 4
   * - ``not_seen_op0``
     - OR2x2
     - ``spare_2_12_or1``
     - 4.5
     - 0.2
     - 1
   * - ``not_seen_writeback``
     - OR2x2
     - ``spare_2_12_or2``
     - 7.2
     - 44.6
     - 2
   * - ``pending_next``
     - AOI22x1
     - ``spare_3_11_aoi1``
     - 1.2
     - 14.3
     - 5
   * - ``mode_held``
     - OR2x2
     - ``spare_4_12_or1``
     - 4.6
     - 0.8
     - 1
   * - ``mode_clear``
     - AND2x2
     - ``spare_4_12_and1``
     - 5.8
     - 11.2
     - 4
   * - ``mode_next``
     - NOR2x1
     - ``spare_4_11_nor1``
     - 4.0
     - 11.1
     - 5
   * - ``end_blocked``
     - OR2x2
     - ``spare_4_11_or1``
     - 3.6
     - 1.1
     - 1
   * - ``writeback_end``
     - NOR2x1
     - ``spare_4_11_nor2``
     - 4.1
     - 88.2
     - 2
   * - ``keep_valid0``
     - AO22x1
     - ``spare_5_11_ao1``
     - 7.3
     - 13.1
     - 3
   * - ``keep_valid1``
     - AO22x1
     - ``spare_4_11_ao1``
     - 8.2
     - 10.7
     - 3
   * - ``keep_valid2``
     - AO22x1
     - ``spare_5_12_ao1``
     - 7.0
     - 9.4
     - 3
   * - ``keep_valid3``
     - AO22x1
     - ``spare_4_12_ao1``
     - 10.4
     - 13.2
     - 3
   * - ``keep_valid4``
     - AO22x1
     - ``spare_5_10_ao1``
     - 15.5
     - 17.5
     - 3
   * - ``keep_valid5``
     - AO22x1
     - ``spare_5_13_ao1``
     - 15.8
     - 18.5
     - 3
   * - ``keep_valid6``
     - AO22x1
     - ``spare_4_10_ao1``
     - 16.3
     - 23.2
     - 3
   * - ``keep_valid7``
     - AO22x1
     - ``spare_4_13_ao1``
     - 18.0
     - 23.7
     - 3
   * - ``flush_seen``
     - AND2x2
     - ``spare_2_12_and1``
     - 4.3
     - 41.7
     - 1
   * - ``keep_flush``
     - AO22x1
     - ``spare_3_11_ao1``
     - 16.6
     - 33.5
     - 3
   * - ``flush_next``
     - OR2x2
     - ``spare_2_11_or1``
     - 13.2
     - 10.3
     - 4
   * - ``pending_live``
     - NOR2x1
     - ``spare_4_12_nor1``
     - 7.5
     - 56.8
     - 1
   * - ``busy_next``
     - OR2x2
     - ``spare_2_11_or2``
     - 7.9
     - 23.1
     - 2
   * - ``port_idle``
     - AND2x2
     - ``spare_4_12_and2``
     - 4.9
     - 50.0
     - 1
   * - ``ready_next``
     - AND2x2
     - ``spare_2_12_and2``
     - 7.9
     - 13.4
     - 2

Timing
~~~~~~

Release 3.1 set the spare pitch from a reach of 23.3 um at ``quad_ready``,
whose patched path had 74.8 ps at SS at 833 ps in release 3.0, and left the
slack at the patch points of the release 3.1 layout open. ``make
writeback-slacks`` measures it on paths that start at registers, before and
after the change, at SS and FF with core_clk at 833 ps (port paths count their
budget from the clock tree, which this session does not propagate when it
reads the constraints, and are judged by sign-off):

.. list-table::
   :header-rows: 1

   * - D pin
     - Setup at SS, release 3.1 (ps)
     - Setup at SS, change (ps)
     - Hold at FF, release 3.1 (ps)
     - Hold at FF, change (ps)
   * - ``writeback_pending`` (``spare_4_11_flop1``)
     - -
     - 299.5
     - -
     - 43.1
   * - ``writeback_mode`` (``spare_4_12_flop1``)
     - -
     - 321.2
     - -
     - 68.4
   * - ``busy``
     - 329.0
     - 278.7
     - 71.1
     - 92.9
   * - ``flush_pending``
     - 332.1
     - 157.9
     - 49.8
     - 75.0
   * - ``flushing``
     - 413.1
     - 326.8
     - 35.5
     - 35.6
   * - ``state[2]``
     - 364.6
     - 283.4
     - 61.0
     - 64.0
   * - ``valid[0]``
     - 320.2
     - 240.0
     - 52.6
     - 62.5
   * - ``valid[1]``
     - 309.5
     - 238.5
     - 52.7
     - 59.3
   * - ``valid[2]``
     - 319.3
     - 253.4
     - 54.2
     - 60.6
   * - ``valid[3]``
     - 314.7
     - 236.9
     - 50.9
     - 65.2
   * - ``valid[4]``
     - 286.8
     - 203.2
     - 51.4
     - 65.7
   * - ``valid[5]``
     - 307.0
     - 227.0
     - 51.8
     - 65.9
   * - ``valid[6]``
     - 319.0
     - 219.4
     - 57.6
     - 80.7
   * - ``valid[7]``
     - 314.8
     - 221.4
     - 53.4
     - 78.4
   * - ``quad_ready``
     - 148.8
     - 112.7
     - 63.5
     - 76.1

The release 3.1 layout has more slack at the patch points than release 3.0
had: ``quad_ready`` 148.8 ps on register paths, against the 74.8 ps on which
the reach of 23.3 um was derived. The change costs most at ``flush_pending``
(174.2 ps: three spare levels after the release 3.1 end term, the first a
``NOR2x1`` that drives 88.2 um of wire to nine ``AO22x1`` inputs) and leaves
at least 112.7 ps at every patch point (``quad_ready``). No path needed a spare buffer for setup or
hold, so no timing fix was placed. The layout tool's repair never ran on the
change: the stage only routes the touched nets.

Routing and masks
~~~~~~~~~~~~~~~~~

``flow/metal_change.tcl`` carries out the edit list that the script writes on
the release 3.1 final database. It checks every line (instance, pin, master as
at the start, net), moves the pins, destroys the wires of the touched nets,
routes them incrementally, compares every cell's master, place and
orientation with the start, and lists the nets whose wiring differs. The
change has 147 edits and touches 83 nets (28 spare output nets are removed),
and the router rerouted 86 nets, three of them neighbours that it moved (run
release_3_2). The first routing, with the reset taken from the reset
register's output, rerouted 93 (Run 25). The ASAP7 technology has no antenna rule, so no
antenna repair is needed. The unused spares keep their ties. The layers whose
shapes differ between the two GDS files are the masks that the revision
costs, and the release note lists them.

Equivalence of the change
~~~~~~~~~~~~~~~~~~~~~~~~~

The changed layout's netlist is proved equal to the patched RTL by a chain of
two proofs, each of which must end with the checker's pass:

#. ``make writeback-equivalence-synth`` proves the patched synthesis equal to
   the patched RTL, with registers matched freely and each power-up of the
   netlist taken as one of the RTL, as for every synthesized netlist.
#. ``make writeback-equivalence-change`` proves the changed netlist equal to
   the patched synthesis register by register, from the first frame, with
   ``scan_en`` held at 0 and ``scan_out`` taken off both sides.

Each job has a wall budget (15 minutes for the second, which takes about
7 s), and only the checker's pass counts. The second proof pairs registers
by name. Every register of release 3.1 keeps
its synthesized name in the layout. The two spare flops that hold the new
registers (``spare_4_11_flop1`` for ``writeback_pending`` and
``spare_4_12_flop1`` for ``writeback_mode``, as the spare mapping writes them)
are renamed in a copy of the netlist. The 82 spare flops that the change
leaves unused have no register in the synthesis, and their outputs reach
scan inputs only, so a proof that pairs registers would leave them without a
partner. ``scripts/reference_spares.py`` therefore adds each of them to a copy
of the synthesis with its data pin on the same tie as in the layout and with
no load on its output. That copy equals the synthesis at every port and
register, because nothing reads the added flops.

The chain is complete. The second proof shows that the changed netlist and
the patched synthesis have the same next state for every register and the
same outputs, from every paired state and input, so every power-up of the
changed netlist acts as the same power-up of the synthesis, which the first
proof takes as a power-up of the RTL. Both proofs hold ``scan_en`` at 0, and
the scan shift simulation checks the chains. The free register matching that
release 3.1 uses on its own netlist found no relation here, because two
registers of the RTL sit in flops under spare names.

``make writeback-equivalence-fault`` carries out the edit list without the
eight connections of the valid bits' shared end term, routes that change and
runs the same proof on it. The proof must end NOT EQUIVALENT at the eight
valid registers, and ``make signoff`` runs it after the proof of the
release.

Release 4.0: memory test of the tile cache banks
------------------------------------------------

Release 4.0 gives the macro its own memory test of the eight banks, started
and read over the register ring and run at the functional clock of each
grade. It is a new base layout with the outline, pins, SRAMs, speed grades
and limits of release 3.1. The release 3.2 write-back is part of the sources
(RTL, reference model, bench, vectors and message model), so ``make`` builds
it as ordinary logic. The metal-only change stage and its patches stay at
the commits of releases 3.2 and 3.2.1. ``make fold-equivalence`` proves the
synthesis of the folded sources equal, register by register, to release
3.2's patched synthesis, each built in a clean copy of its commit.

The interface specification gives the registers, the algorithm, the cycle
count and every case where a test meets another request.

Datapath
~~~~~~~~

The test drives the banks only through inputs that a fill and an eviction
already use, and it enters them ahead of their registers:

.. list-table::
   :header-rows: 1

   * - Bank input
     - Normal source
     - Test source, ahead of the same register
   * - write data
     - fill beat register (``fill_beat_data``)
     - the row's two background bits, repeated over 256 bits
   * - write address
     - ``slot`` and the fill beat index
     - the test's row
   * - write enable and write clock enable
     - the fill write terms of the low and high banks
     - the test's write, for all eight banks at once
   * - full-mask term
     - the fill write
     - 0 in the mask element
   * - read address, read enable, read clock enable
     - ``slot`` and the eviction row count, the eviction read
     - the test's row and read

A read goes through the eviction path: the S3 row registers of every slice
take the bank outputs, and the eviction beat mux loads banks 0 to 3 and then
4 to 7 into the head register of the L2 write data queue, without setting
its valid. The compare reads that register, so it adds no load on the bank
read data nets that feed the forwarding mux and the lanes, and it reduces
each bank to one fail bit before any register: an AND tree and an OR tree
over the 32 even bits and over the 32 odd bits, selected by the two
background bits. A read therefore takes two cycles, and the test takes 3,072
operation cycles and 3,077 cycles to done.

The bank mask is the full-mask term ORed with the S4 quad mask. The mask
element drives the term to 0, and the S4 quad mask register must then be 0
too, so the test loads it from lanes whose covered bits are off before the
element. No gate is added on the 512 mask bits.

Area
~~~~

The test's least logic, counted before its RTL from the kit's cell sizes
(scan flops as SDFHx1, 0.3645 um2):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - um2
   * - background into the fill beat (AO21x1)
     - 256
     - 22.4
   * - compare, four banks a cycle: 16 trees of 32 inputs of four-input
       gates, the background selects and the fail bits
     - 190
     - 17.0
   * - core flops: sequencer, row, compare pipeline, fail bits, first row
       and bank, done, running, acknowledge, request synchronizer
     - 40
     - 14.6
   * - ring flops: request, copy of the result, done edge, three
       synchronizers
     - 27
     - 9.8
   * - resets, counters, sequencer and result control
     - 70
     - 5.5
   * - BIST_RESULT read multiplexer
     - 21
     - 2.8
   * - row into the address registers, enables, mask term, the S3 covered
       bits, the queue head load, lookup and controller terms
     - 50
     - 4.3
   * - test in all
     - about 650
     - 76.4
   * - write-back, now synthesized
     - about 35
     - 3

Release 3.1 used 7,777.4 um2 of the 13,900.6 um2 core (55.95%), and 56.5%
leaves 76.4 um2, so the test and the write-back need about 3 um2 more than
that room. Area is never taken from the spares, the scan structure or the
function. It comes from the hold repair, which placed 3,041 cells
(202.5 um2) in release 3.1. Most of them met hold before they were placed:
besides the ends that miss the 10 ps hold margin, the layout tool's hold
repair pads ends that meet it narrowly, against coupling and variation, for
up to 0.6% of the cell area at each of its three calls, which no limit asks
for. A layout of the folded sources built with a 6 ps margin (run
hold_padding) saved only 3.8 um2 of hold cells, and its timing ECO found 7
ends under that margin and still placed 699 hold buffers. With a 10 ps margin
and nothing kept in hand at ends that meet it, the same repair on the same
routed layout found 40 ends under the margin and placed 32. The repairs now
work that way. The margin stays at 10 ps, and
sign-off keeps its own 8 ps of hold uncertainty, so no limit moves. The
release must recover at least 20 um2 in this way, and every run record gives
the area of the test, the write-back, the hold cells by class and the spares.
The count is checked against the
synthesis area of the test's modules.

Placement and timing
~~~~~~~~~~~~~~~~~~~~

The test sits in the east strip beside the evict and fill engine that it
drives, not in the bank bands. Its paths are ordinary functional paths at
the grade's period at every corner, with no exception. The compare from the
L2 write data head register must fit one cycle, and the crossings of the
request, acknowledge, running and done bits use the two-flop synchronizers,
while the result fields cross as held data qualified by the synchronized
done bit (review item R42).
