Run 30: hold padding of the layout tool (run hold_padding)
==========================================================

Release 4.0 needs about 80 um2 for the memory test and the write-back, and
release 3.1 left 75.9 um2 below the 56.5% bound, so at least 20 um2 must come
from the hold repair (3,041 cells, 202.5 um2 in release 3.1). Three layouts
of the folded sources (commit a6c44d6 and later, no memory test yet) were
built at 833 ps with the release 3.1 flow apart from the hold repair:

* ``flow-m6``: the hold margin lowered from 10 to 6 ps.
* ``flow-hm``: margin 10 ps, and every repair of hold keeps nothing in hand
  at ends that meet the margin (the layout hook's hold repair options).
* ``flow-hm2``: the same, rebuilt to check that it repeats.

Lowering the margin saved only 3.8 um2 (3,022 cells, 198.7 um2). Its timing
ECO log showed why:

::

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 699 hold buffers.

A probe session on that routed layout counted the ends at the fast corner:
none under 0 ps, 7 under 6 ps and 40 under 10 ps. Its hold repair reported
959 ends that meet hold too narrowly for coupling and variation, padded them
for up to 0.6% of the area and inserted 784 hold buffers (the log lines are
in the tools folder's log excerpts),
so the layout tool pads ends that already meet the margin, at each of the
three repairs (clock tree, route and ECO stages), against coupling that no
limit of the specification asks for and that sign-off does not time. With a
10 ps margin and nothing kept in hand at ends that meet it, the same repair
on the same layout found 40 ends under the margin and inserted 32 buffers.

.. list-table::
   :header-rows: 1

   * - Figure (layout tool, 833 ps)
     - release 3.1
     - flow-m6
     - flow-hm and flow-hm2
   * - hold cells
     - 3,041 (202.5 um2)
     - 3,022 (198.7 um2)
     - 1,330 (100.2 um2)
   * - of them scan, SRAM inputs, register D, other
     - 212, 1,072, 1,424, 333
     - 219, 897, 1,480, 426
     - 96, 420, 558, 256
   * - hold buffers placed by the clock tree, route and ECO stages
     - 1,526, 907, 601
     - 1,485, 834, 699
     - 1,185, 65, 76
   * - utilization
     - 55.95%
     - 56.01%
     - 55.22%
   * - worst setup / hold slack after the ECO
     - 34.1 / 12.9 ps
     - 43.1 / 10.9 ps
     - 11.6 / 9.5 ps

The recovered area is 102.3 um2. Without the memory test the utilization is
below the band of 56% +- 0.5 points (the own check fails there), which the
test's 76 um2 brings back to about 55.8%. flow-hm2 repeated flow-hm exactly.

The setup slack after the ECO fell to 11.6 ps at 833 ps, on the ``l2_rdata``
input paths into ``fill_beat_data``: with no padding ahead of it, the ECO's
hold repair mends the ends that miss with delay cells on those paths (a probe
of the final layout read 20.6 ps on ``l2_rdata[29]``, through an HB1 input
buffer and an HB3 hold cell). A setup margin of 20 ps in the ECO's repair
changed nothing there and was not kept. No sign-off run was made on these
layouts.
