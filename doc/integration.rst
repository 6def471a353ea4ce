Quilt-ZROP integration notes
============================

The Quilt-ZROP macro (``zrop``) is one depth and stencil test slice with its
tile cache. You place 24 instances in four columns of six. Within a column the
instances abut north to south and pass the register ring and the flush and
clear broadcasts from each instance to the next through their pins. This page
says what the chip must provide around them. The port behaviour is specified
in the Quilt-ZROP interface and the macro's own structure in the Quilt-ZROP
design plan. These notes describe release 3.1, one layout for two speed
grades, 1.06 GHz and 1.20 GHz, which differ only in their functional
constraints (section Clocks and modes), with spare cells for metal-only
changes (section Spare cells). Release 3.2 makes broadcast op 3 a write-back
by a change in metal on that layout, and the figures of these notes are those
of release 3.1. The sections Release 3.2, Release 3.1, Release 3.0 and Release
2.0 list what changed for the chip.

Placement
---------

The macro is 100.224 um wide and 144.000 um high, as the LEF gives it. Place
every instance in the same orientation (R0) and abut each column with no gap,
instance 0 at the north end. The south pins of instance k then meet the north
pins of instance k+1, because both edges carry the same pins at identical
offsets, layers (M5) and widths. The M7 supply pins also run to both edges and
join across each seam.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - What the chip connects
   * - West
     - Quad port from the rasterizer crossbar, ``core_clk``, ``ring_clk``,
       both resets and scan
   * - East
     - Result port to the color backend and the L2 port
   * - North
     - Ring and broadcast inputs, at instance 0 of each column only
   * - South
     - Ring and broadcast outputs, at instance 5 of each column only

The macro uses M1 to M7. Route nothing of the chip over it on those layers. M8
and M9 are the chip's.

Clocks and modes
----------------

Balance ``core_clk`` and ``ring_clk`` to the west clock pins of every instance.
Inside the macro the insertion is at most 350 ps and the skew at most 80 ps at
every corner, and the Liberty models carry the insertion. The routed macro of
run release_3_1 measured, with the project's own check
(``make check-clock-tree``), the 16 SRAM clock pins counted:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion, skew
     - TT insertion, skew
     - FF insertion, skew
   * - ``core_clk``
     - 250.0 ps, 45.9 ps
     - 193.3 ps, 39.4 ps
     - 163.7 ps, 36.9 ps
   * - ``ring_clk``
     - 86.1 ps, 3.6 ps
     - 63.1 ps, 3.6 ps
     - 50.4 ps, 3.7 ps

Every register on a port path is within 25.4 ps of the mean arrival at SS
(19.9 ps at TT, 17.5 ps at FF), inside the 41.6 ps that the 1.20 GHz grade
allows.

The macro has two modes, each with its own constraints. In the functional
mode ``core_clk`` runs at the period of the speed grade and ``ring_clk`` at
10 ns, asynchronous to each other, and ``scan_en`` is 0. Each speed grade has
its own functional constraints. In the scan shift mode, which both grades
share, both clocks run at 10 ns and ``scan_en`` is 1. Every mode and grade
comes as one file for each corner, and a session that times one corner reads
the file of that corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk`` period
     - SS
     - TT
     - FF
   * - Functional, 1.06 GHz
     - 943 ps
     - ``zrop_func_1060_ss.sdc``
     - ``zrop_func_1060_tt.sdc``
     - ``zrop_func_1060_ff.sdc``
   * - Functional, 1.20 GHz
     - 833 ps
     - ``zrop_func_1200_ss.sdc``
     - ``zrop_func_1200_tt.sdc``
     - ``zrop_func_1200_ff.sdc``
   * - Scan shift, both grades
     - 10 ns
     - ``zrop_shift_ss.sdc``
     - ``zrop_shift_tt.sdc``
     - ``zrop_shift_ff.sdc``

The two grades' files differ only in the period and in the bounds derived from
it. The ``core_rst_n`` pin and the crossings between the two clocks are each
bounded to one ``core_clk`` period. Every file uses 28 ps of setup and 8 ps of
hold uncertainty and a 5% derate on cells and wires.

The port budgets of the Quilt-ZROP interface count from the mean clock
arrival at the macro's registers, which differs by corner. Each file
therefore gives every port delay as a plain number from the ideal clock edge,
with the arrival of its corner included, and names no pin inside the macro.
Every timer reads such a number in the same way. A delay with a reference pin
is counted from that pin's early or late arrival by each timer's own
convention, and the two arrivals stood 39.7 ps apart at SS on the release 1.0
layout (run record Run 10).

Between abutted neighbours the arrival at the clock pins may differ by at most
40 ps, for each clock. The seam paths need nothing else from the chip. Each
instance keeps its north input to register path and its register to south
output path within the broadcast and ring budgets at the slow corner, so a
path from one instance to the next fits with the 40 ps difference. For hold,
each south output keeps its value for at least 40 ps after the mean clock
arrival (a minimum output delay of -40 ps), while the north inputs are
constrained with a minimum input delay of 0 ps. The output check makes the
south leg at least 40 + 8 ps long, the input check makes the north leg cover
the capturing flop's hold and 8 ps, and the seam needs both legs together to
cover the 40 ps difference, that flop's hold and 8 ps. The pair therefore
leaves 8 ps to spare, as the Quilt-ZROP design plan derives in section Timing
budget.

In run bank_gating the broadcast legs took 170.5 ps (north input to
register) and 262.5 ps (register to south output) of their 330 ps at SS, and
the worst seam hold sum was 110.0 ps at FF against the 48 ps that the
difference and the hold uncertainty take. ``make check-abutment-budget``
computes these figures from the Liberty models. The chip's own paths to the
west and east pins must fit the port budgets of the Quilt-ZROP interface,
section Ports, which count from the mean clock arrival at the macro's
registers.

Power
-----

The macro's supply pins are its M7 straps, which run over the full height and
over both SRAM columns. Run the chip's M8 VDD and VSS straps east to west at a
pitch of 24 um per net, with VDD at 6 + 24k um and VSS at 18 + 24k um above
each instance's south edge (k = 0 to 5). Because the macro is six pitches
high, every instance of a column sees the same offsets. Connect M8 to every M7
pin of the same net at each crossing, 14 pins for each net. These crossings
are the feed points for which the macro's drop is judged.

The static drop limit is 2% per rail, shared between the levels because their
drops add. The macro takes 1% from the feed points to its cells, and the chip
must keep its own drop from the bumps to the feed points within the other 1%
(7 mV at 0.7 V). In run release_3_1 the macro's own drop on the worse rail
was 0.75% (5.3 mV) at 1.06 GHz and 0.83% (5.8 mV) at 1.20 GHz. Sign-off
computed 39.0 mW on the bench's workload run at 1.06 GHz, about 56 mA at
0.7 V, and 43.1 mW at 1.20 GHz, about 62 mA, of which the eight banks take
20.7 and 22.8 mW. Size the chip's share for the grade at which it runs
``core_clk``. A bank's clocks run only in cycles in which it is read or
written, so an idle instance draws far less than a busy one. The grid was
sized in the Quilt-ZROP design plan, section Power grid, for the ungated
release 1.1 figure of 65.5 mW. Every one of these figures
rests on a typical-only SRAM model and is an estimate. The spare cells (section
Spare cells) add about 0.11 mW at 1.06 GHz and 0.13 mW at 1.20 GHz, almost all
of it in the 84 spare flops' clock pins, and the other spare cells leak about
1 uW at TT (run release_3_1).

Register ring
-------------

The chip drives the ``ring_in_*`` pins of instance 0 of each column on
``ring_clk`` and reads the ``ring_out_*`` pins of instance 5. A packet with
hop k is acted on by instance k (0 to 5). Hops 6 to 15 address no instance of
the column. You may send one packet per ``ring_clk`` cycle, and packets stay in
order.

.. list-table::
   :header-rows: 1

   * - Packet
     - Fields
     - Result
   * - Write to one instance
     - write 1, bcast 0, hop k
     - Instance k writes the register.
   * - Write to the column
     - write 1, bcast 1
     - All six instances write the register.
   * - Read
     - write 0, bcast 0, hop k
     - Instance k puts the register's value in the data field.

A packet that enters instance 0 at one ``ring_clk`` edge leaves instance 5 after
the fifth edge that follows, so reads return at the south end six cycles after
they were sent, with the value in ``ring_out_data``. The ring and broadcast
pass-through flops have no reset. At power-up, hold ``ring_in_valid`` and
``bcast_in_valid`` at the north end at 0 during the resets. Six cycles of each
clock empty the column, which the minimum reset lengths cover. Ignore the
south end until then.

Commits
-------

To change the render state of a column:

1. Stop sending quads to the column at the draw boundary.
2. Write the staging registers, to one instance by hop or to the column with
   broadcast writes.
3. Write COMMIT, to each instance or to the column.
4. Read STATUS of each instance until bit 1 reads 0.
5. Check STATUS bit 2. If it is set, a write was refused. Write 1 to bit 2,
   write the registers again and repeat the commit.
6. Resume the quads.

Writes to the staging registers while a commit is pending are refused, so
never overlap step 2 with a pending commit. The slice orders quads around a
commit at its own quad boundary, but only the crossbar knows where a draw ends,
which is why you stop the quads. After a core reset the active state is zero,
so repeat the commit before sending quads.

Clear and flush
---------------

A clear sets every resident tile to the clear values by flags inside the
slices, so L2 must clear the tiles that no slice holds. To clear a surface:

1. Stop the crossbar's quads to every instance that serves the surface, and
   wait until ``quad_valid`` is 0 at each of them. A quad that is still valid
   when the clear arrives is accepted after it and may fill a tile from L2
   before step 7 has cleared it there.
2. If the clear values change, write CLEAR_DEPTH and CLEAR_STENCIL and commit
   (see Commits), and wait until STATUS bit 1 reads 0.
3. Read the broadcast count, STATUS bits 7:4, of every instance.
4. Send the clear at the north end of each column, one ``core_clk`` cycle with
   ``bcast_in_valid`` = 1 and ``bcast_in_op`` = 1.
5. Wait until the count of every instance has advanced by one.
6. Wait until no L2 transfer of any instance is outstanding.
7. Clear in L2 the tiles of the surface that are not resident. Clearing every
   tile of the surface is also correct, because a resident tile is flagged
   and dirty and overwrites its L2 copy when it is evicted.
8. Resume the crossbar.

A flush writes every dirty tile back to L2 and empties the caches, for example
before another unit reads the surface. Follow steps 1, 3, 5, 6 and 8 with
``bcast_in_op`` = 0 in step 4. L2 then holds every tile.

A discard drops every tile without writing it back, at the end of a render
pass whose depth and stencil are not needed afterwards. Follow steps 1, 3, 5
and 8 with ``bcast_in_op`` = 2 in step 4. Wait in step 1 until ``quad_valid``
is 0, because a quad still valid when the discard arrives is accepted after it
and is tested against the tile as L2 last held it. Step 6 is not needed,
because a discard completes only after every write-back and fill ahead of it.
L2 keeps what it held, and the next quad to each tile reads it from L2. A discard saves up to eight write-backs of
32 beats per instance. Release 1.0 ignores op 2, so on a chip that mixes
releases send a flush instead.

A write-back writes every dirty tile back to L2 and keeps every tile cached,
for example before a later draw reads the surface's depth as a texture.
Follow steps 1, 3, 5 and 8 with ``bcast_in_op`` = 3 in step 4. Wait in step 1
until ``quad_valid`` is 0, because a quad still valid when the write-back
arrives is accepted after it, and its update is not in L2 when the count moves
on. Step 6 is not needed, because the count moves on only after the last tile
write-back of the instance has completed. L2 then holds every tile as the
quads before the write-back left them, and the next quad to a resident tile
hits. A flagged quad goes to L2 as the fast-clear value and stays flagged.
Releases 1.0 to 3.1 ignore op 3 and never move the count for it (section
Release 3.2).

Send the next broadcast only after the count has advanced. Do not wait on
STATUS bit 0 instead, because it can still read 0 just after a broadcast has
arrived.

A core reset drops a broadcast that the slice has not finished and sets the
count to 0, so a count that has changed across a reset proves nothing. The
chip drives ``core_rst_n`` and knows of every reset. If an instance was reset
while you waited, end the wait at the first status read that shows STATUS
bit 3 at 0 and bit 0 at 0, and send the broadcast again if it is still
needed. Do not end the wait as soon as you see the reset, because a broadcast
that reaches the core just after the reset ends is still carried out.

Resets
------

Hold ``core_rst_n`` low for at least 40 ``core_clk`` cycles and
``ring_rst_n`` for at least 8 ``ring_clk`` cycles, the minimum lengths of the
Quilt-ZROP interface, section Resets. Either may be asserted alone. At power-up,
assert both and release ``core_rst_n`` no earlier than ``ring_rst_n``. The
core samples the commit request of the ring side, which is unknown until the
ring reset has taken hold, and a core released first reads an unknown
``quad_ready`` for a few cycles.

While ``core_rst_n`` is low, reset the chip's end of that instance's L2 port
and drop every read or write burst outstanding on it. A dropped write must
leave the tile in L2 unchanged. Results not yet transferred are lost, and
``res_valid`` falls without a transfer, so reset or clear the color backend's
end of the result port at the same time. The tiles held by the instance are
lost, dirty data included.

After release, use the handshakes. ``quad_ready`` rises no earlier than the
third ``core_clk`` edge after release. Send a broadcast only when STATUS bit 3
of every instance reads 0, and note that the broadcast count restarts at 0
after a core reset. A ring reset during a commit may cancel it, so write
COMMIT again after a ring reset.

After scan shift, assert both resets again, each for at least its minimum
length, and release ``core_rst_n`` no earlier than ``ring_rst_n``, before
you use the instance. Shift leaves any value in the ring side's commit and
memory test requests and in its copy of the test result, which a core reset
does not clear. After a core reset alone the core could start a memory test
that nobody requested and hold ``quad_ready`` at 0 for about 3,100 cycles,
and BIST_RESULT could read a pass before any test has run.

Memory test
-----------

Every instance tests its eight tile cache banks on its own, at the
functional clock of its speed grade, so the chip's memory test reaches them
over the register ring alone. The test runs March C- over a solid and a
checkerboard background and a mask element, compares all 64 bits of every
bank at every read, and reports one fail bit per bank with the row and bank
of the first failing read (Quilt-ZROP interface, section Memory test). It
overwrites every row, so the tiles of the instance are lost.

Run it on each instance in production test, after both resets:

#. Flush or write back the instance if L2 needs its tiles, and read STATUS
   until the broadcast count has moved on.
#. Read STATUS and check that bit 1 (commit pending) reads 0.
#. Write 1 to BIST_CTRL (0x0C). A write refused because a commit or a test is
   still pending sets STATUS bit 2: clear it and write again.
#. Read BIST_RESULT (0x0D) until bit 0 (done) reads 1. Bit 1 reads 1 while
   the test runs.
#. The instance passes when bits [15:8] read 0. Otherwise bit 8 + b names
   each failing bank b, [22:16] the first failing row and [26:24] the first
   failing bank.

With a broadcast write of BIST_CTRL every instance of a column starts at
once. The test takes 3,077 ``core_clk`` cycles from the quad boundary at
which it starts to done: 2.90 us at 943 ps and 2.56 us at 833 ps, the same
number of cycles at both grades. Before the boundary the instance finishes
the quads it has accepted and any miss, and carries out every broadcast that
is pending. With traffic stopped, ``res_ready`` at 1 and nothing pending,
the boundary comes within five core cycles of the write (the Quilt-ZROP
interface gives the edge in section Request and start). A flush or write-back
sent before the test adds its tile write-backs. The result then crosses to
``ring_clk`` in two to three ring cycles. Poll BIST_RESULT no earlier than
about 4 us after the write to save ring traffic.

Read the result before you request the next test, because a new request
stops the ring side from taking the result of a test still running. A core
reset during a test ends it with no result, and a ring reset lets it finish
and the result is read again after the ring reset.

Scan
----

The macro has full scan with eight chains on the west edge. Chains 0 to 6
(``scan_in[6:0]``, ``scan_out[6:0]``) hold the ``core_clk`` flops and chain 7
the ``ring_clk`` flops. Shift with ``scan_en`` at 1 and both clocks at
100 MHz. ``scan_en`` also enables every clock gate, so every register shifts.
The scan flops have only an inverted output, so a chain with an odd number
of flops returns the pattern inverted. In releases 2.0 and 3.0 every chain had
an even number of flops. In release 3.1 chains 3 and 6 have an odd number and
return the pattern inverted. In release 4.0 every ``core_clk`` chain is even,
and chain 7, which holds the memory test's ring side and the ring ends of its
synchronizers, has 281 flops and returns the pattern inverted. The spare flops
are on the chains, 84 of the 5,478 ``core_clk`` flops of release 4.0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, release 1.1
     - Flops, releases 2.0 and 3.0
     - Flops, release 3.1
     - Flops, release 4.0
   * - 0
     - ``core_clk``
     - 757
     - 762
     - 772
     - 786
   * - 1
     - ``core_clk``
     - 757
     - 762
     - 778
     - 780
   * - 2
     - ``core_clk``
     - 757
     - 762
     - 770
     - 782
   * - 3
     - ``core_clk``
     - 757
     - 762
     - 769, inverted
     - 782
   * - 4
     - ``core_clk``
     - 757
     - 762
     - 776
     - 782
   * - 5
     - ``core_clk``
     - 758
     - 762
     - 774
     - 786
   * - 6
     - ``core_clk``
     - 755
     - 758
     - 775, inverted
     - 780
   * - 7
     - ``ring_clk``
     - 254
     - 254
     - 254
     - 281, inverted

The chains are stitched again along the clock tree once it is built, so
their order, and with it the pattern that ``scan_out`` shows, changes with
every layout. Each chain takes whole leaves of the tree. The stitch closes
chains 0 to 5 on an even number of flops where the leaves allow it, and chain 6
takes the rest of the ``core_clk`` flops. In release 3.1 chain 3 could not be
closed on an even count within its share, so it and chain 6 are odd. The routed
netlist and the stitch reports of the same build give the order
(``build/flow/reports/scan_chains.txt``, and
``build/flow/reports/scan_order.txt`` with every flop's position).
``make check-scan-shift`` shifts a pattern through every chain of the routed
netlist, and ``make check-scan-reset`` loads every flop through the chains and
checks that no memory test runs and BIST_RESULT reads 0 after both resets.

Spare cells
-----------

The macro carries spare cells for a metal-only change. They stand in 84
groups on a regular grid over the standard-cell area: each side of the SRAM
column (38.61 x 141.75 um of rows) is cut into 3 columns and 14 rows of
tiles, 12.87 x 10.12 um each, and a group stands in the middle of each tile,
laid over two rows. The first tile's lower left corner is the lower left
corner of the rows on its side, at (1.080, 1.080) um west and
(60.534, 1.080) um east. The pitch is derived in the Quilt-ZROP design plan
(section Release 3.1, Spare cells): seven groups, enough for a change of the
size of release 1.1, lie within reach of any D pin at 833 ps.

Each group holds 18 LVT cells (1.837 um2): two ``INVx1``, two ``BUFx2``, two
``NAND2x1``, two ``NOR2x1``, two ``AND2x2``, two ``OR2x2``, one ``AO22x1``,
one ``AOI22x1``, one ``XOR2x1``, one ``SDFHx1`` and a ``TIELOx1`` and
``TIEHIx1``. The cells are named ``spare_<column>_<row>_<kind><n>``, with
columns 0 to 2 west and 3 to 5 east and rows 0 to 13 from the south edge
(``spare_4_7_nand2`` is the second NAND2 of column 4, row 7). Every
combinational input is tied to the group's TIELO net ``spare_<column>_<row>_low``,
the TIEHI drives ``spare_<column>_<row>_high`` with no load, and each
combinational output drives a net of its own that nothing reads
(``spare_<column>_<row>_<kind><n>_Y``). The spare flop has D on the TIELO net, its
clock on a leaf of the ungated ``core_clk`` tree as a balanced sink, SE on
``scan_en``, and SI and QN on a scan chain, so it shifts like every other
flop. The spares add 1,512 cells and 154.3 um2, and their power is in the
section Power.

Release 3.2 uses 30 of them for the write-back: nine ``AO22x1``, one
``AOI22x1``, seven ``OR2x2``, five ``AND2x2``, four ``NOR2x1``, two
``NAND2x1`` and two spare flops, in the twelve groups 2_11, 2_12, 3_11,
3_12, 4_10 to 4_13 and 5_10 to 5_13 (column and row), all near the cache
controller and the valid bits in the north half of the die. The Quilt-ZROP design plan
(section Release 3.2) lists each gate and its spare. The other 1,482 spares,
among them every ``INVx1``, ``BUFx2`` and ``XOR2x1`` and 82 spare flops, keep
their ties for a later change.

A metal-only change uses the spares near the logic that it patches. It
disconnects a spare's inputs from the tie net and wires them and the output
to the nets of the change, on the routing layers only. A change that uses a
spare flop rewires only its D and QN, and a flop on a chain keeps its place
there, so the clock tree and the chain lengths stay. The change keeps the
base layers exactly, fill included: every cell, tap, fill and decap cell
stays where it is, and the fill of the final layout of this release is the
fill that the next release keeps. Only wires and vias change.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff``: it runs synthesis and every layout stage to the final
layout and its GDS, writes the views, and reads each view back with a tool
other than the one that wrote it. The constraints are an exception. They are
written and read back in OpenSTA, because they must time every port as OpenSTA
times the source constraints at each corner. A read-back that cannot run or
finds a difference stops the target. The views of releases 1.0 and 1.1 are
built the same way from their own commits (Quilt-ZROP design plan, section
Release 1.1), and those of release 2.0 from commit 681ffab.

One layout serves both speed grades. It is built to the 1.20 GHz constraints,
and the GDS, LEF, netlist, SPEF and the three Liberty models are one set for
both grades. Only the functional constraints come once for each grade, and
every set of constraints once for each corner. The Liberty models are written
with the layout's own constraints, ``core_clk`` at 833 ps. Their arcs do not
depend on the period, so they serve the 1.06 GHz grade as they are.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - File
     - Contents
     - Built and read back
   * - ``zrop.gds``
     - Layout on M1 to M7, nothing on M8 or M9. The eight
       ``fakeregfile_128x64`` cells are empty, because the SRAM has no layout
       in the kit. Your merge must fill them.
     - The final DEF merged with the cells' GDS in KLayout. Read back in
       KLayout: top cell, bounding box equal to the LEF size, layers, and a
       label on every pin shape of the LEF.
   * - ``zrop.lef``
     - Outline (100.224 x 144.000 um, CLASS BLOCK), every signal pin, the 14
       VDD and 14 VSS M7 supply pins, obstructions on M1 to M7. It carries no
       antenna figures.
     - Written from the routed layout with the slow model. Compared with the
       routed DEF (outline, every pin's shape, layer and direction, supply
       stripes), and the north and south pins checked for an exact match.
   * - ``zrop_ss.lib``, ``zrop_tt.lib``, ``zrop_ff.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C), the kit's corners, without
       derates, which the chip applies itself. The insertion delay is inside
       each arc. The SRAM inside has its typical view at every corner. One
       set serves both speed grades.
     - Each written in a timing session of its own corner from the routed
       layout and its parasitics. ``make check-liberty-agreement`` holds each
       within 10 ps of flat extracted timing on every port path (2.0 ps worst
       of 1,742 paths in run bank_gating). Read back in OpenROAD with the LEF
       around one instance.
   * - ``zrop.v``
     - Routed netlist with the scan chains, without fill and tap cells
     - The final layout's netlist, proved equal to the RTL with ``scan_en``
       at 0 (``make equivalence-final``)
   * - ``zrop.spef``
     - Parasitics of the routed macro, extracted with the platform's rules and
       cut resistances, as sign-off extracts them
     - Read with the netlist in every read-back of the constraints
   * - ``zrop_func_1060_ss.sdc`` and the other eight constraint files
       (section Clocks and modes)
     - Standalone constraints of the functional mode at each speed grade
       (``core_clk`` at 943 and 833 ps) and of the shift mode, each for one
       corner (units ps and fF). Every port delay is a number from the ideal
       clock edge. The header names the corner, the grade's period, and the
       register clock pin that the source counts from, with its early and
       late arrival. Every comment of the source constraints, and the reason
       of every exception, is kept.
     - Written in an OpenSTA session of its corner alone with the routed
       netlist, its SPEF and the source constraints, with ``core_clk`` at the
       grade's period and every variable and helper call resolved. Where the
       source counts a port delay from the register clock pin that this
       session picks, the file adds that pin's late arrival to a ``-max``
       input delay and its early arrival to a ``-min`` one, and takes them off
       an output delay, which is how OpenSTA times the source. The written
       period is checked against the grade's. Read back in a new session of
       the same corner with no warning and nothing unconstrained. The worst
       setup and hold slack of all paths, of the paths from the inputs and to
       the outputs, and of the paths from each input and to each output must
       each lie within 1 ps of the source constraints' in the writing
       session.
   * - ``zrop.pins``
     - Every pin with its edge and layer, in order along the edge. The offsets
       follow from the order and stand in the LEF.
     - Copied from the repository. ``make check-abutment-pins`` confirms that
       the north and south pins match in position, layer and width. Every
       pin of the LEF is also compared with release 3.0's, shape by shape
       (``flow/zrop_release_3_0_pins.lef``).

To time the scan shift mode in OpenSTA with the kit's Liberty, take the
conditions off the clock gate's output arcs in a copy of the sequential
library (``scripts/unconditional_clock_gates.py`` writes one). With
``scan_en`` at 1, OpenSTA otherwise passes no rising edge through a clock
gate, and the gated registers go untimed.

Release 3.2
-----------

Release 3.2 makes broadcast op 3 a write-back (Quilt-ZROP interface, section
Flush and clear). It is made in the metal layers of the release 3.1 layout
with its spare cells. For the chip:

* Ports, pins, outline, registers and STATUS fields are those of release 3.1.
  Only op 3 acts differently. It writes back every dirty tile, keeps every
  tile cached and moves the broadcast count on, and STATUS bit 0 reads 1 while
  it is pending or running.
* Software cannot read the release from the macro. No register, STATUS bit
  or port tells release 3.2 from the earlier ones: STATUS bits 31:8 read 0 in
  every release, ring addresses from 0x0C read 0, and there is no
  identification register. The chip's software must know the release from
  outside the macro, for example from the revision of the chip's own masks.
  Every instance of one die has the same release.
* The only difference that software can observe is op 3 itself. On an
  instance with no dirty tile and no commit pending, for example after a core
  reset once STATUS bit 3 reads 0, read the count, send op 3 and read the
  count again at least 8 ``ring_clk`` cycles later. Release 3.2 has moved it
  on by one, and earlier releases have not moved it.
* The layout is release 3.1's with new wires and vias on M2 to M7 (V1 to
  V6): every cell, tap, fill and decap cell stands where it stood, and every
  LEF pin equals release 3.0's. The revision therefore costs the twelve masks
  M2 to M7 and V1 to V6 (release note, section Masks). The change uses 30
  spare cells in 12 groups (section Spare cells), and 1,482 stay unused.
* Every view is written from the changed layout. The clock tree, the scan
  chains and their lengths are release 3.1's (two spare flops now hold
  registers and stay on their chains), so the insertion, skew and scan
  figures of release 3.1 stand.
* Releases 1.0 to 3.1 pass op 3 south and ignore it. Nothing goes to L2, the
  tiles stay dirty and the count does not move, so a chip that waits for the
  count after op 3 waits for ever. On those releases send a flush instead.
  It also leaves L2 holding every tile, but it invalidates the slots, so the
  next quad to each tile reads it from L2 again.

Release 3.1
-----------

Release 3.1 keeps the RTL, ports, pins, outline and both grades of release 3.0.
For the chip:

* Every LEF pin equals release 3.0's, shape by shape, and the timing models
  have the same ports. The layout below the pins is new, so every view is
  written anew. Insertion at SS is about 14 ps lower than in release 3.0 (table
  above). Balance the chip's tree to the insertion that the new timing models
  give.
* The constraints come once for each corner. Read ``zrop_func_1060_ss.sdc``,
  ``zrop_func_1060_tt.sdc`` or ``zrop_func_1060_ff.sdc`` (``zrop_func_1200_*``
  for the 1.20 GHz grade, ``zrop_shift_*`` for shift) in a session of that
  corner. Every port delay in them is a number from the clock edge.
* 84 spare groups stand in the layout (section Spare cells). Keep the base
  layers of this release for a metal-only change, fill included.
* The scan chains have new lengths and order, with the spare flops on them,
  and chains 3 and 6 return the pattern inverted (section Scan).
* Power is 38.99 mW at 1.06 GHz and 43.12 mW at 1.20 GHz, and the drop
  0.75% and 0.83% (estimates).

Release 3.0
-----------

Release 3.0 adds the 1.20 GHz grade with the RTL of release 2.0. For the chip:

* Function, ports, pins, pin order, outline, power pins, both modes and the
  scan chains are those of release 2.0. Every LEF pin equals release 2.0's,
  shape by shape, and the timing models have the same ports.
* One GDS, LEF, netlist, SPEF and set of Liberty models serves both grades.
  Take the functional constraints of your grade, ``zrop_func_1060.sdc`` or
  ``zrop_func_1200.sdc``.
* The layout below the pins is new, built to 833 ps, so every view is written
  anew. Insertion is about 4 ps lower and skew about 24 ps lower at SS than in
  release 2.0 (table above). Balance the chip's tree to the insertion that the
  new timing models give.
* At 1.20 GHz the workload power is 43.2 mW and the drop 0.85% (estimates),
  so the current per instance is about 11% higher than at 1.06 GHz.

Release 2.0
-----------

Release 2.0 puts a clock gate in front of each SRAM clock pin, so that a bank
is clocked only in cycles in which it is read or written. For the chip:

* Function, ports, pins, pin order, outline, power pins and both modes are
  those of release 1.1. The LEF pins are compared shape by shape with release
  1.1's, and the timing models have the same ports.
* The workload power falls from 65.2 to 39.2 mW (estimates), and an idle
  instance no longer clocks its banks.
* The macro's clock insertion and skew stay within 350 and 80 ps at every
  corner, with the SRAM pins counted (table above). Balance the chip's tree to
  the insertion that the new timing models give.
* The scan chains are longer (table above) and every chain now returns the
  pattern as it was shifted in. ``scan_en`` also opens the 16 new gates, so
  every bank is clocked during shift.
* The floorplan, SRAM placement and power grid are those of release 1.1. The
  layout below the pins is new, so every view is written anew.

Release 1.1 added broadcast op 2, discard (Quilt-ZROP interface, section
Flush and clear). Op 2 drops every tile without a write-back and advances the
broadcast count, and op 3 is still ignored and not counted.

Estimates
---------

The SRAM has a typical Liberty view only, and no layout. Every figure that
involves it is an estimate: the SRAM's read and write timing at SS and FF
(the typical view with a 10% derate), every power figure (39.0 and 43.1 mW,
20.7 and 22.8 mW of it in the SRAMs, in run release_3_1), the static drop
(0.75% and 0.83%) and the
current per instance. The GDS has the SRAM as an empty cell, and the sign-off
DRC and LVS take it as a black box.
