Quilt-ZROP interface
====================

Quilt-ZROP (top module ``zrop``) is the depth and stencil test slice of the
render backend. It takes 2x2 pixel quads at 4x MSAA from the rasterizer
crossbar in API order, computes or receives the depth of each of the 16
samples, tests them against an eight-tile cache of D24S8 data, writes the
updated depth and stencil back, and sends the mask of surviving samples to the
color backend. Tiles move between the cache and L2 over a 256-bit fill and
evict port. Render state reaches the slice over a register ring on its own
clock, and flush and clear requests arrive on a broadcast port. Both pass
through every slice of a column of six.

This page gives everything that can be seen at the ports and registers. The
internal pipeline is described in the Quilt-ZROP design plan.

Ports
-----

Every signal port except the clocks, resets and scan pins is registered at
its edge. The budget is the delay outside the macro in the functional mode,
counted from the mean clock arrival at the registers. The minimum external
delay is 0 ps on every port. The south outputs (``bcast_out_*`` and
``ring_out_*``) also hold their value for at least 40 ps after the mean clock
arrival, a minimum output delay of -40 ps, which covers the clock difference
between abutted neighbours (see the Quilt-ZROP integration notes, section
Clocks). In the scan shift mode every port has a 4 ns budget.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 7 10 10 36

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Contents
   * - ``core_clk``
     - in
     - 1
     - west
     -
     -
     - 943 ps (1.06 GHz)
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     -
     - 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core_clk
     - async
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring_clk
     - async
     - Ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - west
     - both
     -
     - Scan shift enable, held at 0 in the functional mode
   * - ``scan_in``
     - in
     - 8
     - west
     - both
     - 470 ps, bit 7 4 ns
     - Chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - west
     - both
     - 470 ps, bit 7 4 ns
     - Chain outputs
   * - ``quad_valid``
     - in
     - 1
     - west
     - core_clk
     - 470 ps
     - A quad is offered
   * - ``quad_ready``
     - out
     - 1
     - west
     - core_clk
     - 470 ps
     - The slice can take a quad, driven from a register
   * - ``quad_x``, ``quad_y``
     - in
     - 13 each
     - west
     - core_clk
     - 470 ps
     - Quad column and row (pixel x / 2 and pixel y / 2)
   * - ``quad_late``
     - in
     - 1
     - west
     - core_clk
     - 470 ps
     - 0 plane payload (early test), 1 four depths (late test)
   * - ``quad_face``
     - in
     - 1
     - west
     - core_clk
     - 470 ps
     - 0 front facing, 1 back facing
   * - ``quad_cover``
     - in
     - 16
     - west
     - core_clk
     - 470 ps
     - Sample coverage, bit i for sample i
   * - ``quad_payload``
     - in
     - 102
     - west
     - core_clk
     - 470 ps
     - Plane or depths, see Quads
   * - ``res_valid``
     - out
     - 1
     - east
     - core_clk
     - 380 ps
     - A result is presented, driven from a register
   * - ``res_ready``
     - in
     - 1
     - east
     - core_clk
     - 380 ps
     - The color backend takes the result
   * - ``res_mask``
     - out
     - 16
     - east
     - core_clk
     - 380 ps
     - Samples that passed, bit i for sample i
   * - ``res_x``, ``res_y``
     - out
     - 13 each
     - east
     - core_clk
     - 380 ps
     - The quad's ``quad_x`` and ``quad_y``
   * - ``l2_rreq_valid``, ``l2_rreq_ready``
     - out, in
     - 1, 1
     - east
     - core_clk
     - 510 ps
     - Tile read request
   * - ``l2_rreq_addr``
     - out
     - 22
     - east
     - core_clk
     - 510 ps
     - Tile address ``{tile_y[10:0], tile_x[10:0]}``
   * - ``l2_rdata_valid``, ``l2_rdata_ready``
     - in, out
     - 1, 1
     - east
     - core_clk
     - 510 ps
     - Fill beat
   * - ``l2_rdata``
     - in
     - 256
     - east
     - core_clk
     - 510 ps
     - Fill data
   * - ``l2_rdata_last``
     - in
     - 1
     - east
     - core_clk
     - 510 ps
     - Set on beat 31 of a fill
   * - ``l2_wreq_valid``, ``l2_wreq_ready``
     - out, in
     - 1, 1
     - east
     - core_clk
     - 510 ps
     - Tile write request
   * - ``l2_wreq_addr``
     - out
     - 22
     - east
     - core_clk
     - 510 ps
     - Tile address
   * - ``l2_wdata_valid``, ``l2_wdata_ready``
     - out, in
     - 1, 1
     - east
     - core_clk
     - 510 ps
     - Evict beat
   * - ``l2_wdata``
     - out
     - 256
     - east
     - core_clk
     - 510 ps
     - Evict data
   * - ``l2_wdata_last``
     - out
     - 1
     - east
     - core_clk
     - 510 ps
     - Set on beat 31 of an eviction
   * - ``bcast_in_valid``
     - in
     - 1
     - north
     - core_clk
     - 330 ps
     - Flush, clear, discard or write-back broadcast
   * - ``bcast_in_op``
     - in
     - 2
     - north
     - core_clk
     - 330 ps
     - 0 flush, 1 clear, 2 discard (reserved in release 1.0), 3 write-back
       (reserved in releases 1.0 to 3.1)
   * - ``bcast_out_valid``, ``bcast_out_op``
     - out
     - 1, 2
     - south
     - core_clk
     - 330 ps
     - ``bcast_in_*`` one ``core_clk`` cycle later
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ring_clk
     - 4 ns
     - Ring packet present
   * - ``ring_in_write``
     - in
     - 1
     - north
     - ring_clk
     - 4 ns
     - 1 write, 0 read
   * - ``ring_in_bcast``
     - in
     - 1
     - north
     - ring_clk
     - 4 ns
     - 1 every slice acts (writes only)
   * - ``ring_in_hop``
     - in
     - 4
     - north
     - ring_clk
     - 4 ns
     - The slice acts when it receives hop 0
   * - ``ring_in_addr``
     - in
     - 6
     - north
     - ring_clk
     - 4 ns
     - Register address
   * - ``ring_in_data``
     - in
     - 32
     - north
     - ring_clk
     - 4 ns
     - Write data, or read data once served
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_bcast``,
       ``ring_out_hop``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 1, 4, 6, 32
     - south
     - ring_clk
     - 4 ns
     - The ring packet one ``ring_clk`` cycle later, see Register ring

Handshakes
----------

The quad, result and four L2 channels use valid and ready. A transfer takes
place at each rising ``core_clk`` edge at which valid and ready are both 1.
When the slice drives valid, it keeps valid and the payload unchanged until
the transfer. The slice does not require its upstream to hold valid, and it
samples an input payload only at a transfer. ``quad_ready`` and ``res_valid``
come straight from registers and never depend on ``quad_valid`` or
``res_ready`` in the same cycle. L2 may make its ready inputs depend on the
slice's valid outputs.

You must use the handshake on every channel. ``quad_ready`` can stay at 0 for
many cycles, for example after a reset, during a fill or while a commit or
broadcast is carried out, and no fixed number of cycles is promised.

Quads
-----

A quad covers pixels (2 ``quad_x``, 2 ``quad_y``) to (2 ``quad_x`` + 1,
2 ``quad_y`` + 1). Its pixels are numbered in raster order and each has four
samples, so sample i = 4p + s.

.. list-table::
   :header-rows: 1

   * - Pixel p
     - Position in the quad (px, py)
     - Samples
   * - 0
     - (0, 0), top left
     - 0 to 3
   * - 1
     - (1, 0), top right
     - 4 to 7
   * - 2
     - (0, 1), bottom left
     - 8 to 11
   * - 3
     - (1, 1), bottom right
     - 12 to 15

``quad_cover[i]`` and ``res_mask[i]`` refer to sample i. Sample s of every
pixel lies at offsets sx[s] and sy[s] from the pixel's top-left corner, in
sixteenths of a pixel, as set in the SAMPLE_PATTERN register. The offsets are
unsigned, from 0 to 15.

Early test payload
~~~~~~~~~~~~~~~~~~

With ``quad_late`` = 0 the payload is a plane in signed two's complement, each
field with 8 bits below the D24 LSB (a raw value of 256 is one LSB).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``quad_payload[33:0]``
     - z0, the depth at the top-left corner of pixel 0 of this quad
   * - ``quad_payload[67:34]``
     - dz/dx, per pixel
   * - ``quad_payload[101:68]``
     - dz/dy, per pixel

The depth of sample i is computed exactly and then rounded once::

    acc = 16 * z0 + dzdx * (16 * px + sx[s]) + dzdy * (16 * py + sy[s])
    d   = floor((acc + 2048) / 4096)
    d   = min(max(d, 0), 16777215)

``acc`` is in units of 2^-12 LSB. The division rounds to the nearest LSB with
ties toward positive infinity, and the result is clamped to the D24 range. The
RTL and the reference model must agree bit for bit.

For example, take a quad at ``quad_x`` = 100, ``quad_y`` = 0 with z0 = 1000 LSB
(raw 256,000), dz/dx = 1 LSB per pixel (raw 256), dz/dy = 0 and sx[0] = 8.
Sample 0 of pixel 0 has acc = 4,096,000 + 2,048, which is 1000.5 LSB, and
rounds to 1001. The position of the quad on the screen plays no part.

Late test payload
~~~~~~~~~~~~~~~~~

With ``quad_late`` = 1, ``quad_payload[24p+23:24p]`` is the D24 depth of pixel
p, used unchanged by all four of its samples. ``quad_payload[101:96]`` is
ignored.

Tests
-----

Each stored sample is 32 bits, ``{stencil[7:0], depth[23:0]}``. The tests use
the active registers (see Register ring) and the stencil state of the quad's
face (front for ``quad_face`` = 0, back for 1). For each covered sample the
slice evaluates, in this order:

1. Bounds. With bounds enabled, the sample passes if BOUNDS_MIN <= stored
   depth <= BOUNDS_MAX (unsigned). A sample that fails is dropped. Its stored
   value does not change and its mask bit is 0. With bounds disabled every
   sample passes.
2. Stencil test. With stencil enabled, (ref AND read mask) FUNC (stored stencil
   AND read mask). With stencil disabled it passes.
3. Depth test. With the depth test enabled, the sample's depth (from the plane
   or the late payload) FUNC the stored depth. With it disabled it passes. The depth test is evaluated even when the stencil test
   fails, to choose the stencil operation.
4. Stencil update. With stencil enabled, the operation is the fail operation if
   the stencil test failed, else the depth-fail operation if the depth test
   failed, else the pass operation. The new stencil is
   (old AND NOT write mask) OR (op(old) AND write mask).
5. Depth update. The sample's depth is stored if the depth test and depth
   writes are both enabled and the stencil and depth tests both passed.
6. Result. ``res_mask[i]`` = 1 if the bounds, stencil and depth tests all
   passed.

An uncovered sample keeps its stored value and has mask bit 0. A compare
function (FUNC) takes the left operand first, so less passes when the sample's
depth is below the stored depth. The functions and stencil operations are coded
as follows. Depths compare
as unsigned 24-bit numbers and stencils as unsigned 8-bit numbers.

.. list-table::
   :header-rows: 1

   * - Code
     - Function
     - Stencil operation
   * - 0
     - never
     - keep
   * - 1
     - less
     - zero
   * - 2
     - equal
     - replace with ref
   * - 3
     - less or equal
     - increment, clamp at 255
   * - 4
     - greater
     - decrement, clamp at 0
   * - 5
     - not equal
     - invert
   * - 6
     - greater or equal
     - increment, wrap
   * - 7
     - always
     - decrement, wrap

The stored value a quad sees includes every update by the quads accepted
before it, so overlapping quads keep strict read, modify and write order.

Tile cache
----------

The cache holds eight tiles (slots 0 to 7) of 8x8 pixels. A tile is 4x4 quads.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Tile of a quad
     - ``tile_x = quad_x[12:2]``, ``tile_y = quad_y[12:2]``
   * - L2 tile address
     - ``{tile_y, tile_x}``, 22 bits
   * - Quad in the tile, q
     - ``{quad_y[1:0], quad_x[1:0]}``, 0 to 15
   * - Row of the quad
     - ``{slot[2:0], q[3:0]}`` in all eight banks
   * - Bank b (0 to 7)
     - Samples 2b (bits [31:0]) and 2b+1 (bits [63:32]) of the quad

Every quad looks up its tile, whether or not it covers any sample. A quad whose
tile is not resident misses. The slice then waits until the quads ahead of it
have written their results, chooses a victim, writes the victim back if it is
valid and dirty, reads the new tile, and processes the quad.

* The victim is the lowest-numbered invalid slot, or else the least recently
  used slot. A slot becomes the most recently used when it is filled and when
  a quad hits it, in the order the quads were accepted.
* A quad marks its slot dirty when its write stage writes at least one bit
  of the row (a depth write, or a stencil update with a non-zero write
  mask). A quad that only tests leaves the slot as it was, so a tile that was
  never written is dropped on eviction without a write-back. A clear marks
  every valid slot dirty. A fill leaves the slot clean.
* The slice has at most one L2 request outstanding. A write-back is complete
  once its request and its last beat have both been accepted, and only then is
  the read of the new tile requested.

L2 port
-------

A tile is 32 beats of 256 bits, in the same layout for fills and evictions.
Beat 2q + h (h = 0 or 1) carries quad q of the tile, and its 32-bit word w
(bits [32w+31:32w]) is sample 8h + w. In bank terms, beat 2q is
``{bank3, bank2, bank1, bank0}`` and beat 2q+1 is ``{bank7, bank6, bank5,
bank4}`` of row q, bank 0 or 4 in bits [63:0]. Beats go in order 0 to 31.

.. list-table::
   :header-rows: 1

   * - Channel
     - Rules
   * - Read request
     - One transfer per fill with the tile address.
   * - Read data
     - L2 returns exactly 32 beats for each accepted read request, with
       ``l2_rdata_last`` = 1 on beat 31 only. ``l2_rdata_ready`` is 1 only
       from the cycle in which the slice presents a read request until the
       last beat of that fill is accepted, and may be 0 in any cycle. Beats
       that L2 presents outside that window are never accepted.
   * - Write request
     - One transfer per eviction with the victim's tile address.
   * - Write data
     - 32 beats with ``l2_wdata_last`` = 1 on beat 31. A flagged quad (see
       Flush and clear) is sent as the fast-clear value in all 16 samples.

The slice presents the write request and the first data beat without waiting
for either channel's ready. L2 must accept each channel independently of the
other, so the order of the write request and its data beats is free. L2 must
complete a write before any later request, so a read of a tile requested
after its write-back returns the data written.

Results
-------

Every accepted quad gives exactly one result, in the order in which the quads
were accepted. ``res_x`` and ``res_y`` repeat the quad's position. On tile hits
with ``res_ready`` held at 1 the slice takes one quad and presents one result
per ``core_clk`` cycle. A quad that hits and meets no stall is accepted at one
edge and its result is presented after the fourth edge that follows (``res_valid``
is 1 four cycles after the transfer). The limit on this latency is 8 cycles.

Register ring
-------------

The ring is a chain of one ``ring_clk`` register stage per slice. At every
``ring_clk`` edge the slice copies each ``ring_in_*`` pin to its ``ring_out_*``
pin with two changes:

* ``ring_out_hop`` is ``ring_in_hop`` - 1, modulo 16, in every cycle, also
  when ``ring_in_valid`` is 0.
* For a read served here, ``ring_out_data`` is the value of the register at
  ``ring_in_addr``.

A packet with ``ring_in_valid`` = 1 is acted on in the same edge as follows.

.. list-table::
   :header-rows: 1

   * - write
     - bcast
     - hop
     - Action
   * - 1
     - 0
     - 0
     - Write the register at ``ring_in_addr``
   * - 1
     - 1
     - any
     - Write the register at ``ring_in_addr`` (every slice of the column)
   * - 0
     - 0
     - 0
     - Serve the read
   * - 0
     - 1
     - any
     - None, the packet passes unchanged apart from the hop count
   * - any
     - 0
     - not 0
     - None

A slice in ring reset forwards every packet in the same way but acts on none.
Read values carry the defined bits, with every other bit 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - STATUS
     - read, bit 2 write 1 to clear
     - 0 (ring reset)
     - See STATUS
   * - 0x01
     - COMMIT
     - write, reads 0
     - none
     - A write starts a commit. The data is ignored.
   * - 0x02
     - DEPTH_CTRL
     - read and write
     - none
     - [2:0] depth function, [3] depth test enable, [4] depth write enable,
       [5] bounds enable, [6] stencil enable
   * - 0x03
     - BOUNDS_MIN
     - read and write
     - none
     - [23:0]
   * - 0x04
     - BOUNDS_MAX
     - read and write
     - none
     - [23:0]
   * - 0x05
     - STENCIL_FRONT
     - read and write
     - none
     - [7:0] ref, [15:8] read mask, [23:16] write mask, [26:24] function
   * - 0x06
     - STENCIL_FRONT_OPS
     - read and write
     - none
     - [2:0] fail operation, [5:3] depth-fail operation, [8:6] pass operation
   * - 0x07
     - STENCIL_BACK
     - read and write
     - none
     - As STENCIL_FRONT
   * - 0x08
     - STENCIL_BACK_OPS
     - read and write
     - none
     - As STENCIL_FRONT_OPS
   * - 0x09
     - CLEAR_DEPTH
     - read and write
     - none
     - [23:0]
   * - 0x0A
     - CLEAR_STENCIL
     - read and write
     - none
     - [7:0]
   * - 0x0B
     - SAMPLE_PATTERN
     - read and write
     - none
     - sx[s] in [8s+3:8s] and sy[s] in [8s+7:8s+4] for sample s (0 to 3)
   * - 0x0C
     - BIST_CTRL
     - write, reads 0
     - none
     - [0] start. A write with bit 0 set requests a memory test (see Memory
       test). A write with bit 0 clear has no effect and is never refused.
   * - 0x0D
     - BIST_RESULT
     - read
     - 0 (ring reset)
     - [0] done, [1] running, [15:8] fail bit of banks 7 to 0, [22:16] first
       failing row, [26:24] first failing bank
   * - Others
     -
     - reads 0
     -
     - Writes are ignored.

The registers at 0x02 to 0x0B are staging registers. They have no reset, so
you must write every one of them before the first commit. A ring reset leaves
them unchanged. The tests never read them directly. A commit copies all of
them at once into the active registers, which are cleared to 0 by a core reset
and cannot be read on the ring. With all active registers at 0 every test is
disabled, so every covered sample passes and nothing is written.

A write to 0x02 to 0x0B or to COMMIT is refused while a commit or a memory
test is pending, and a write to BIST_CTRL is refused while a memory test or a
commit is pending. The register keeps its value, no request is raised and
STATUS bit 2 is set. Writes to BIST_RESULT are ignored.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [0]
     - busy
     - A quad is in the slice or its output buffer, a miss, fill, eviction,
       flush, clear, discard, write-back or memory test is in progress, a
       broadcast or a memory test is pending in the core, or a commit is
       being copied
   * - [1]
     - commit pending
     - From the COMMIT write until the handshake is complete
   * - [2]
     - write refused
     - A write was refused. It stays set until a write of 1 to this bit.
   * - [3]
     - core in reset
     - The core's synchronized reset
   * - [7:4]
     - broadcast count
     - Completed flush, clear, discard and write-back broadcasts, modulo 16
   * - [31:8]
     -
     - 0

Bits 0, 3 and 7:4 are held in core registers, and the first flop of a
two-flop synchronizer samples each of them directly at a ``ring_clk`` edge, so
they follow the core by two to three ``ring_clk`` cycles. A
ring reset clears STATUS. After a ring reset these bits read 0 at the third
and fourth ``ring_clk`` edges after release and follow the core from the
fifth. Writes to STATUS change only bit 2.

The count is sent across as a Gray code. Every increment changes one bit of
the code, so a value read is one that the core held, except just after a core
reset. The reset clears the count at one edge from any value, so a read
within three ``ring_clk`` cycles after the reset takes effect can return any
count, with STATUS bit 3 still 0.

Commit
------

A write to COMMIT raises a request in the ring domain. The core sees it
through a synchronizer, stops taking quads, and waits until every quad ahead
has been tested and written and no miss is in progress (results may still wait
in the output buffer). It then copies every staging register into the active
registers in one cycle, while its synchronized request is still 1, raises an
acknowledge and takes quads again. The ring side drops the request when it
sees the synchronized acknowledge, and the core drops the acknowledge when it
sees the request at 0. The commit is pending (STATUS bit 1) while the request
or the synchronized acknowledge is 1. A commit is complete when STATUS bit 1
reads 0.

Flush and clear
---------------

A broadcast is one ``core_clk`` cycle with ``bcast_in_valid`` = 1. Every slice
passes it south one cycle later, whatever its own state, and acts on it as
follows.

.. list-table::
   :header-rows: 1

   * - Op
     - Action
   * - 0, flush
     - Stop taking quads and let the quads ahead finish. Write back every
       valid dirty slot in slot order 0 to 7, each complete before the next,
       then invalidate every slot.
   * - 1, clear
     - Stop taking quads and let the quads ahead finish. Load the fast-clear
       value from the active CLEAR_DEPTH and CLEAR_STENCIL, set the fast-clear
       flag of every quad of every valid slot, and mark those slots dirty.
   * - 2, discard
     - Stop taking quads and let the quads ahead finish. Then invalidate every
       slot in one cycle. Nothing is written back, so the depth and stencil
       written since each tile was filled are lost.
   * - 3, write-back
     - Stop taking quads and let the quads ahead finish. Write back every
       valid dirty slot in slot order 0 to 7, each complete before the next,
       and mark it clean. Every slot stays valid with its tile, LRU order and
       fast-clear flags.

Release 1.0 passes op 2 south and ignores it. Releases 1.0 to 3.1 pass op 3
south and ignore it, and do not count it.

A flagged quad reads as the fast-clear value in all 16 samples, in tests and in
write-backs, until a quad writes it. The fast-clear value changes only at the
next clear, so a later commit of new clear values never changes tiles that are
already cleared. The broadcast count in STATUS goes up by one when a flush,
clear, discard or write-back is complete. A flush is complete after its last
write-back has completed and the slots are invalid. A discard is complete at the
edge at which the slots become invalid. A write-back is complete at the
second edge after its last tile write-back has completed, or, when no valid
slot is dirty, at the edge after its sequence starts.

Use discard at the end of a render pass whose depth and stencil are not needed
afterwards. It saves the write-back of up to eight tiles of 32 beats. After a
discard, a quad to a tile that was resident misses and reads the tile from L2,
so it sees the tile as L2 last held it.

Use write-back when L2 must hold the depth and stencil of a surface while the
slices keep its tiles, for example before a later draw of the same pass reads
the depth buffer as a texture. A flush would do the same but invalidate every
slot, so that each tile is read again on its next quad. After a write-back the
next quad to a resident tile hits. A flagged quad is written back as the
fast-clear value and still reads as that value until a quad writes it. The
write-back reuses the flush sequence, so its L2 traffic is that of a flush:
one request and 32 beats for each valid dirty slot.

The count is how you learn that a broadcast is done. Read STATUS, send the
broadcast, and wait until the count has moved on. Do not rely on STATUS bit 0,
because it reaches STATUS two ring cycles late and can still read 0 just after
a broadcast has arrived.

Memory test
-----------

The slice can test its eight tile cache banks on its own, at the functional
``core_clk`` of its speed grade. You start a test with a ring write to
BIST_CTRL and read its outcome in BIST_RESULT. The test writes every row of
every bank, so the tiles in the cache are lost, as by a discard. Send a flush
or a write-back before the test if L2 needs them.

Request and start
~~~~~~~~~~~~~~~~~

A write of 1 to BIST_CTRL bit 0 raises a request in the ring domain, which
reaches the core through a two-flop synchronizer and is handshaken as a
commit is. The test is pending from that write until the ring side sees the
core's acknowledge and the acknowledge has fallen again. A write of 1 to
BIST_CTRL while a test or a commit is pending, and a write to COMMIT or a
staging register while a test is pending, is refused (STATUS bit 2).

The core takes the test at a quad boundary. It stops taking quads, lets every
quad ahead be tested and written and any miss complete, and waits until no
broadcast is pending or in progress and no commit is waiting. At the next
edge, the boundary edge B, it invalidates every slot, clears every fast-clear
flag and every dirty bit, clears the done bit, the fail bits, the first
failing row and the first failing bank, sets the running bit and raises its
acknowledge. From B
on the test owns the banks. ``quad_ready`` is already 0 in the cycle that
ends at B, so no quad is taken at B, and it stays 0 until the test is
done. Results already in the output buffer are sent as usual, and no L2
request is made. ``l2_wdata`` and ``l2_wdata_last`` may change while
``l2_wdata_valid`` is 0.

On a slice with nothing ahead of the test, B is the fourth ``core_clk`` edge
counted from the first edge at which the synchronizer samples the request.
Otherwise the wait before B has no bound. Quads ahead of the request cannot
finish while ``res_ready`` holds the output buffer full, a miss waits on L2,
and every broadcast that is pending when the core would act goes first. A
broadcast sampled at ``bcast_in`` at edge B - 2 or earlier is pending at the
decision and goes first, and one sampled at B - 1 or later is carried out
after the test. The test time below runs from B.

Algorithm
~~~~~~~~~

The test runs March C- on all eight banks at once, first over the solid
background and then over the checkerboard, and ends with one mask element.
The background value D(r) of row r is a 64-bit word:

.. list-table::
   :header-rows: 1

   * - Background
     - Even bits of D(r)
     - Odd bits of D(r)
   * - Solid
     - 0
     - 0
   * - Checkerboard
     - r mod 2
     - 1 - (r mod 2)

In the tables "w0" writes D(r) and "w1" writes its inverse, "r0" reads the
row and expects D(r) and "r1" expects the inverse. Every write of the March
elements has every mask bit set. Every bank is written with the same word and
read at the same row at the same edge.

.. list-table::
   :header-rows: 1

   * - Element
     - Rows
     - Operations on each row
     - Cycles
   * - M0
     - 0 to 127
     - w0
     - 128
   * - M1
     - 0 to 127
     - r0, w1
     - 256
   * - M2
     - 0 to 127
     - r1, w0
     - 256
   * - M3
     - 127 to 0
     - r0, w1
     - 256
   * - M4
     - 127 to 0
     - r1, w0
     - 256
   * - M5
     - 0 to 127
     - r0
     - 256
   * - MK (once, after the checkerboard's M5, with the checkerboard's D(r))
     - 0 to 127
     - write the inverse of D(r) with every mask bit clear, then r0
     - 256

Each element takes one cycle for a row that is only written and two for a row
that is read. In M1 to M4 a row's read takes the first of its two cycles and
its write the second, in M5 the second cycle has no operation, and in MK the
masked write takes the first cycle and the read the second. A bank never reads
and writes in the same cycle. The elements follow each other with no gap, so
the test issues one operation slot per cycle, 1,408 for each background and
256 for MK, 3,072 in all. Slot k (0 to 3,071) reaches the banks at edge
B + 2 + k, so the first write (M0, row 0, solid) is at B + 2 and the last read
(MK, row 127) at B + 3,073. Each bank's write clock pulses 1,408 times and its
read clock 1,408 times in a test, once for each write and each read, and at no
other edge.

Compare and result
~~~~~~~~~~~~~~~~~~

Each read is compared in full, 64 bits of every bank, against the word that
its operation expects. MK expects D(r), so a mask bit that writes when it
should not fails there, and a mask bit that never writes fails the March
writes. The compare of a read at edge t is written at edge t + 3 for banks
0 to 3 and at t + 4 for banks 4 to 7.

A bank's fail bit is set by its first failing compare and stays set to the end
of the test. The first failing row and bank are those of the first read, in
test order, at which any bank fails. Of the banks that fail at that read the
lowest is taken. They stay 0 when no bank fails.

The last compare is written at B + 3,077, and at that edge the done bit rises
and the running bit falls. The test therefore takes exactly 3,077
``core_clk`` cycles from B to done at both speed grades: 2.90 us at 943 ps and
2.56 us at 833 ps. At done every slot is still invalid, and with nothing else
waiting ``quad_ready`` rises at B + 3,078. A commit or broadcast that arrived
during the test is carried out first (see Where requests meet), and the first
quad after the test misses.

Reading the result
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [0]
     - done
     - A test ran to its end since the last core reset, and its result has
       been taken by the ring side. After a core reset it reads 0 no later
       than the third ``ring_clk`` edge after the reset takes effect.
   * - [1]
     - running
     - The core's running bit, through a two-flop synchronizer
   * - [15:8]
     - fail
     - Bit 8 + b is set if bank b failed a compare
   * - [22:16]
     - first row
     - Row of the first failing read
   * - [26:24]
     - first bank
     - Lowest bank that failed at that read
   * - [31:27], [7:2]
     -
     - 0

The core's done and running bits each cross to ``ring_clk`` through a
two-flop synchronizer. The fail bits, first row and first bank cross as held
data: the core writes them no later than the edge at which done rises, and
the ring side copies them once, at the first ``ring_clk`` edge at which it sees
the synchronized done bit at 1 after seeing it at 0, unless its own request is
1 at that edge. BIST_RESULT reads the copy, and its done bit reads 1 only
while the ring side holds a copy taken since its last request and the
synchronized done bit is 1. A read that returns done = 1 therefore always
returns the complete result of one test, and never a field that changes
under it. The fields read with done = 0 carry no meaning. A refused write to
BIST_CTRL changes nothing that BIST_RESULT reads. The crossing relies on the
test lasting far longer than the request's handshake: the ring side's
request falls within a few ring cycles of B, and done rises 3,077 core
cycles after B, about 290 ring cycles at 943 ps.

To run a test, check that STATUS bit 1 reads 0, write 1 to BIST_CTRL, and
read BIST_RESULT until bit 0 reads 1. The test passes when bits [15:8] read 0.
A failing bank is named by its fail bit, and the first row and bank point the
failure analysis at the first failing read. Read the result before the next
request, because a new request stops the ring side from taking the fields of
a test that ends after it.

A core reset clears the core's done and running bits, so BIST_RESULT reads
done only after a test that ran to its end since the last core reset. In the
scan shift mode the test's registers shift like every other register and can
be left at any value, the ring side's request and copy of the result too.
After scan, assert both resets, each for at least its minimum length, and
release ``core_rst_n`` no earlier than ``ring_rst_n`` (see Resets), before
you use the slice. BIST_RESULT then reads 0, and no test runs until you
request one.

Where requests meet
-------------------

A flush, a clear, a discard, a write-back, a commit or a memory test takes
effect at a quad boundary. The slice acts
in the first cycle in which ``quad_ready`` is 0 because of it, and keeps
``quad_ready`` at 0 until the action is complete. Quads accepted before that
cycle are processed with the old state and cache contents, and quads accepted
after it with the new. A quad accepted at or before the edge at which the
broadcast is sampled at ``bcast_in``, or before the ``ring_clk`` edge at which
COMMIT is written, is always on the old side.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Quads on one row (same tile and quad position), at any distance
     - Processed in acceptance order without a stall, each seeing every
       earlier update.
   * - A commit, flush or clear during quad traffic
     - Split at the quad boundary above.
   * - A miss in progress when a commit or broadcast arrives
     - The miss and its quad complete first, on the old side.
   * - A ring write to 0x02 to 0x0B or COMMIT while a commit is pending
     - Refused. The register is unchanged and STATUS bit 2 is set. Reads and
       writes to STATUS are served.
   * - A flush and a clear pending together
     - A broadcast in progress finishes first. Of two waiting, the flush is
       done first. Each counts once.
   * - A second broadcast of the same op while the first is pending or in
       progress
     - Merged with the pending one and counted once if it is sampled at
       ``bcast_in`` before the edge at which the pending one acts (clear,
       discard), starts its sequence (write-back) or is complete (flush). One
       sampled at that edge or later is a new one and is counted again.
   * - A commit and a broadcast pending together
     - The order is free. A clear uses the active clear values at the moment
       it acts, so wait until STATUS bit 1 reads 0 before sending a clear that
       depends on a commit.
   * - A commit after a clear
     - Tiles already flagged keep the earlier fast-clear value.
   * - A discard while quads on one row are in flight, at distances 1 to 4
     - Split at the quad boundary. Every quad accepted before it is tested,
       written and sent on the result port in order, each seeing the earlier
       ones. The discard then drops what they wrote. A quad on that row
       accepted after it misses and reads the tile from L2.
   * - A discard while a miss is in progress, with or without a write-back
     - The write-back (all 32 beats and the request), the fill and the quad
       complete first, on the old side. The discard then invalidates the
       filled tile too. The written-back tile stays in L2.
   * - A discard while a flush or clear is waiting or in progress
     - A broadcast in progress finishes first. Of waiting broadcasts the order
       is flush, clear, discard, whatever order they arrived in. A flush ahead
       of a discard writes back every dirty tile, and a clear ahead of it has
       no effect on L2. Each counts once.
   * - A discard while a commit is pending
     - The order is free, as for a flush.
   * - A second discard while one is pending
     - Merged with the pending one and counted once if it is sampled before
       the edge at which the pending one acts. A discard sampled at that edge
       or later is a new one.
   * - A discard while the output buffer is full and ``res_ready`` is 0
     - The discard waits for the quads ahead to be written, not for their
       results to leave. It may act with results still in the output buffer,
       which are sent unchanged.
   * - A discard and a core reset
     - The reset drops a pending discard uncounted, and leaves every slot
       invalid. A discard sampled while the core is in reset is passed south
       and ignored here, as every broadcast is.
   * - A discard during a ring reset
     - Acted on as usual, because the ring reset leaves the core running.
   * - A write-back while quads on one row are in flight, at distances 1 to 4
     - Split at the quad boundary. Every quad accepted before it is tested,
       written and sent on the result port in order, each seeing the earlier
       ones, and the write-back then writes the tile with their updates. A
       quad on that row accepted after it hits the tile, which stays
       resident, and its update is not in L2 when the count moves on.
   * - A write-back while a miss is in progress, with or without a write-back
       of the victim
     - The victim's write-back (all 32 beats and the request), the fill and
       the quad complete first, on the old side. The write-back then writes
       back every valid dirty slot, the filled slot too if the quad wrote it.
       The victim is no longer cached and is not written again.
   * - A write-back while a flush is waiting or in progress
     - The flush goes first and writes back and invalidates every slot. The
       write-back then finds no valid slot and writes nothing. Each counts
       once.
   * - A flush that arrives during a write-back
     - The write-back finishes first. The flush then runs in full, finds no
       dirty slot and invalidates every slot. Each counts once.
   * - A write-back while a clear is waiting or in progress
     - The clear goes first, whatever order they arrived in. The write-back
       then writes every resident tile to L2 as the fast-clear value and marks
       it clean, and the flags stay set. Each counts once.
   * - A clear that arrives during a write-back
     - The write-back finishes first and writes the tiles as they were before
       the clear. The clear then flags every valid slot and marks it dirty
       again, so L2 holds the old contents until a later write-back, flush or
       eviction.
   * - A write-back while a discard is waiting or in progress
     - The discard goes first, whatever order they arrived in. The write-back
       then finds no valid slot and writes nothing, so L2 keeps what it held
       before the discard. Each counts once.
   * - A discard that arrives during a write-back
     - The write-back finishes first. The discard then invalidates every slot,
       and L2 keeps the tiles as the write-back wrote them.
   * - A flush, a clear, a discard and a write-back waiting together
     - The order is flush, clear, discard, write-back, whatever order they
       arrived in. A clear ahead of a write-back therefore puts the cleared
       tiles in L2, and a flush or discard ahead of it leaves nothing to
       write. Each counts once.
   * - A write-back while a commit is pending
     - The order is free, as for a flush. A commit that arrives during a
       write-back is copied after the write-back's sequence has ended.
   * - A second write-back before the sequence of the first starts
     - Merged with the first and counted once. A write-back sampled at
       ``bcast_in`` at the edge just before the start edge is merged too.
   * - A second write-back sampled at ``bcast_in`` at the start edge of the
       first's sequence or later
     - A new write-back. It waits for the running sequence and for every
       flush, clear or discard waiting by then, writes back what the slots
       hold after them, and is counted, so the count moves on twice.
   * - A write-back while the output buffer is full and ``res_ready`` is 0
     - The write-back waits for the quads ahead to be written, not for their
       results to leave. Its sequence may start and its tile write-backs
       complete with results still in the output buffer, which are sent
       unchanged.
   * - A write-back and a core reset
     - The reset drops a pending or running write-back uncounted and leaves
       every slot invalid, dirty data lost. Tile write-backs completed before
       the reset stay in L2. One still in flight is dropped by the chip's end
       of the L2 port and leaves its tile in L2 as it was. A write-back sampled
       while the core is in reset is passed south and ignored here, as every
       broadcast is.
   * - A write-back during a ring reset
     - Acted on as usual, because the ring reset leaves the core running.
   * - A memory test requested during quad traffic
     - Split at the quad boundary. Every quad accepted before it is tested,
       written and sent in order, and the test then invalidates every slot,
       so their updates are lost unless a flush or write-back went first.
   * - A memory test requested during a miss, fill or eviction
     - The eviction (all 32 beats and the request), the fill and the quad
       complete first. The test then invalidates the filled tile too.
   * - A memory test requested while a flush, clear, discard or write-back is
       pending or in progress
     - Every broadcast pending when the core would act goes first, in the
       order flush, clear, discard, write-back, each counted once. A flush or
       write-back ahead of the test puts every dirty tile in L2 first.
   * - A broadcast that arrives during a memory test
     - Passed south one cycle later as always, held, and carried out after the
       test in the order flush, clear, discard, write-back. Every slot is then
       invalid, so a flush or write-back writes nothing and a clear flags
       nothing. Each counts once when it is complete.
   * - A commit requested while a memory test is pending
     - Refused. COMMIT and the staging registers keep their values, and
       STATUS bit 2 is set.
   * - A commit requested during a memory test, after its acknowledge has
       fallen
     - Accepted. The copy waits for the end of the test and is made before
       any broadcast that waits with it.
   * - A memory test requested while a commit is pending
     - Refused, and STATUS bit 2 is set.
   * - A second memory test requested while one is pending
     - Refused, and STATUS bit 2 is set. The first test runs as requested.
   * - A second memory test requested while one runs, after its acknowledge
       has fallen
     - Accepted. The second test runs after the first, once the commits and
       broadcasts that wait by then have been carried out, and with nothing
       else waiting its B is the edge after the first test's done. The ring
       side takes the result of the second test only, and BIST_RESULT reads
       done = 0 from the second write until that result has crossed.
   * - A memory test requested while the output buffer is full and
       ``res_ready`` is 0
     - The test waits for the quads ahead to be written, not for their
       results to leave, so B comes only after ``res_ready`` lets them
       through. The test then runs with results still in the output buffer,
       which are sent unchanged, and its cycle count from B is unchanged.
   * - A core reset during a memory test
     - The test ends at once. Every slot is invalid, the done and running
       bits are 0 and the test is not counted anywhere. BIST_RESULT reads
       running until the synchronizer follows, two to three ``ring_clk``
       edges later, and never reads done for this test. A quad or ring access
       in the first cycle after the reset is served as after any core reset,
       and the first quad misses. A test still pending on the ring side when
       the core leaves reset is then carried out, as a pending commit is.
   * - A core reset between a BIST_CTRL write and the end of its handshake
     - The test is carried out after the reset only if the ring side still
       holds its request when the core leaves reset. That is the case when the
       reset takes effect before the first ``ring_clk`` edge after B, so
       that the ring side never saw the acknowledge. The test then runs in
       full from a new B with the count above, and a BIST_CTRL write at the
       first ``ring_clk`` edge after ``core_rst_n`` rises is refused (STATUS
       bit 2). A later reset ends the test, which is then lost and never
       reads done, and a BIST_CTRL write at that edge is accepted and runs a
       new test. BIST_RESULT read at that edge returns done = 0 and
       running = 0. A quad offered in the first cycle after release is
       served as after any core reset and misses.
   * - A ring reset between a BIST_CTRL write and the end of its handshake
     - The test either runs in full or does not run. On a slice with
       nothing ahead of the test, B comes at the edge that section Request
       and start gives, before a ring reset can take effect, so the test has
       always started and runs to its end as in a ring reset during a test. A
       BIST_CTRL write at the first ring edge after release is passed on
       without being acted on. One at the third edge is accepted and runs
       after the test in progress.
   * - Both resets between a BIST_CTRL write and the end of its handshake,
       ``core_rst_n`` released no earlier than ``ring_rst_n``
     - The test is lost, because the core reset ends it or keeps it from
       starting and the ring reset clears the request before the core leaves
       reset. BIST_RESULT reads 0 at the third ring edge after release, and a
       BIST_CTRL write there is accepted and runs a new test.
   * - A ring reset during a memory test
     - The core runs the test to its end. The reset clears the ring side's
       request, its synchronizers and its copy of the result, so BIST_RESULT
       reads 0 after the reset, then reads running as the core runs, and
       reads done with the full result once the done bit has crossed. A ring
       access in the first cycle after the reset is served as after any ring
       reset.
   * - BIST_RESULT read at any ``ring_clk`` edge while the result crosses,
       with a core reset or a second request at that edge
     - The read returns either done = 0, or done = 1 with every field of one
       complete test. A core reset makes done read 0 within three
       ``ring_clk`` edges, and a second request makes it read 0 from the
       write on.
   * - An L2 write-back and a later read of the same tile
     - The read is requested only after the write is complete and must return
       the written data.
   * - Write request and write data of one eviction
     - The order is free.

The start of a write-back's sequence cannot be seen at the ports, so the
cases above that depend on it are timed as follows. A broadcast sampled at
``bcast_in`` at edge E is pending from edge E + 1, and the ``quad_ready`` that
it closes falls at edge E + 2. On an idle slice (no quad in it, no miss, and
no commit or other broadcast pending) that accepts no quad at edges E + 1 and
E + 2, a write-back sampled at edge E starts its sequence at edge E + 3, and
with no dirty slot it is complete at edge E + 4. A flush, clear
or discard sampled at edge E goes ahead of a write-back whose sequence has not
started by edge E + 1. A sequence that starts at edge E + 1 goes first, and
the broadcast waits for it.

Resets
------

Each reset pin is asynchronous and passes through a two-flop synchronizer in
its own clock domain. The reset therefore takes effect at the third edge of its
clock after the pin falls, and is taken off at the third edge after the pin
rises. Edges are counted from the first edge at which the synchronizer samples
the new level. At power-up both resets are asserted, and ``core_rst_n`` is
released no earlier than ``ring_rst_n``, so that the core never samples the
ring side's commit request before the ring reset has cleared it. The same
holds after scan shift, which can leave any value in the ring side's commit
and memory test requests and in its copy of the test result: assert both
resets, each for at least its minimum length, and release ``core_rst_n`` no
earlier than ``ring_rst_n`` before functional use. A core reset alone would
otherwise let the core act on a request that was never written, and a ring
reset alone would leave the core's registers as scan left them. A pin change within the setup window of an edge may be counted
from the next edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 40 ``core_clk`` cycles
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles

While ``core_rst_n`` is 0, the chip must reset its own end of this slice's L2
port and drop any read or write burst that is outstanding. A write dropped in
this way leaves the tile in L2 as it was.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Cleared
     - Keeps working
   * - Core alone
     - Every quad and result in the slice, the tags (every slot invalid,
       dirty data lost), flags, LRU order, active registers, fast-clear value,
       pending broadcasts, the commit acknowledge, the broadcast count, and
       the memory test's acknowledge, done and running bits. A test in
       progress ends.
       ``quad_ready``, ``res_valid``, ``l2_rreq_valid``, ``l2_wreq_valid``,
       ``l2_wdata_valid`` and ``l2_rdata_ready`` are 0.
     - The ring, the staging registers and STATUS (bit 3 reads 1). Broadcasts
       pass south but are ignored here.
   * - Ring alone
     - The commit request, the memory test request, the ring side of the
       synchronizers, the ring side's copy of the test result (BIST_RESULT
       reads 0) and STATUS bit 2
     - The core and every port on ``core_clk``. Ring packets pass south with
       the hop count decremented but are not acted on. The staging registers
       keep their values.

Transfers can still take place at the first three ``core_clk`` edges after
``core_rst_n`` falls. They are discarded by the reset, together with every
result not yet transferred. Ring packets sampled at the first and second
``ring_clk`` edges after ``ring_rst_n`` falls are acted on. From the third
edge they are passed on and not acted on. After a
core reset the active registers are 0 and the broadcast count restarts at 0.
A commit still pending when the core leaves reset is then carried out, because
the ring side still holds its request. Otherwise write COMMIT again before you
send quads. A ring reset during a commit either lets the copy happen or
cancels it, and the active registers hold either the old or the new state in
full. Write COMMIT again after the ring reset.

After release you may drive every port from the first cycle. The table gives
when the slice uses what you drive.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First use after release
   * - ``quad_*``
     - ``quad_ready`` rises no earlier than the third ``core_clk`` edge after
       release. Use the handshake.
   * - ``res_ready``, ``l2_*_ready``
     - Any cycle. No valid output is 1 before a quad has been accepted.
   * - ``l2_rdata_*``
     - Only for a read requested after release.
   * - ``bcast_in_*``
     - A broadcast sampled at the third ``core_clk`` edge after release or
       later is acted on. One sampled earlier is passed south and ignored here.
   * - ``ring_in_*``
     - A packet sampled at the third ``ring_clk`` edge after release or later
       is acted on. Packets sampled at the first and second edges are passed
       on with the hop count decremented and not acted on.
