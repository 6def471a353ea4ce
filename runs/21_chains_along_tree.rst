Run 21: scan chains stitched again along the clock tree
=======================================================

Run grade_margin stitched its chains by location in horizontal bands after
global placement, before the clock tree existed. Consecutive flops then hung
on unrelated leaves, and the hold repair padded every shift step from an
early leaf into a later one: 2,260 of its 4,628 hold cells (135.8 of
298.4 um2) delay an SI pin. Run chains_along_tree keeps everything of run
grade_margin and adds one step. The clock tree stage stitches every chain
again after the trees and the delayed port-register leaves, ahead of its
setup and hold repair (the plan's section Chains along the clock tree gives
the rules). Synthesis and placement gave run grade_margin's placed DEF byte
for byte (``b69ea8b8...``), and the main checkout's clock tree, route, ECO
and final stages on that placement gave its final DEF (``26375e44...``), so
the figures below measure this step alone.

The clock tree stage printed::

   Scan: core_clk mean arrival 240.2 ps slow, 149.5 ps fast, 5330 flops
   Scan: chain 0 on core_clk, 762 flops on 48 leaves, 1585 um between flops, 11 steps short of hold by 70 ps, ends at 159.6 and 158.4 ps fast
   Scan: chain 4 on core_clk, 762 flops on 61 leaves, 2045 um between flops, 21 steps short of hold by 98 ps, ends at 145.6 and 142.7 ps fast
   Scan: chain 7 on ring_clk, 254 flops on 17 leaves, 709 um between flops, 0 steps short of hold by 0 ps, ends at 75.6 and 75.0 ps fast
   Scan: chains stitched along the clock tree, 10 buffers of the location stitch removed

The chains hold 762, 758, 762, 764, 762, 760 and 762 ``core_clk`` flops (the
longest 0.3% over their mean) and 254 ``ring_clk`` flops, every one even.
Consecutive flops lie 12,659 um apart in all, against 17,711 um. The scan
pins stand together at the south end of the west edge, so the nets from
``scan_in`` and to ``scan_out`` grew from 1,082 to 1,255 um, most of it on the
east chains and on chain 3, whose leaves lie in the north. Scan steps cross
the middle of the SRAM pair 18 times against 16. Before the repair, 75 SI pins
missed the repair's 10 ps hold margin at the clock tree stage (449 ps short in
all), against 1,211 (8,774 ps) for the location stitch on the same tree; the
stage's own estimate had counted 101 steps between leaves short of it.

``make check-scan-chains`` on the clock tree stage's DEF::

   PASS  leaves: 379 leaves, 0 over more than one chain, 0 in more than one run
   PASS  balance: core_clk chains of 762, 758, 762, 764, 762, 760, 762 flops, longest 764 against 769.0 (1.0% over their mean 761.4)
   PASS  ends: first and last flops within 17.1 ps of their clock's mean arrival, limit 41.6 ps
   PASS  synchronizers: no chain ends on a synchronizer's first stage
   check_scan_chains: PASS

The same check fails on run grade_margin's clock tree stage DEF with 376 of
379 leaves in more than one run, and ``make check-cases`` saw it fail on each
of its three bad inputs. ``make check-scan-shift`` on the routed netlist::

   PASS  chain 3 core_clk: 764 flops in the stitch report, 1536 bits shifted, 773 checked at scan_out 764 edges after scan_in, not inverted by the QN outputs
   PASS  chain 7 ring_clk: 254 flops in the stitch report, 1536 bits shifted, 1283 checked at scan_out 254 edges after scan_in, not inverted by the QN outputs
   check_scan_shift: PASS

Hold cells (``make hold-cells``), counted by the pins that each delays:

.. list-table::
   :header-rows: 1

   * - Class
     - grade_margin
     - chains_along_tree
   * - scan shift hops (SI)
     - 2,260 (135.8 um2)
     - 217 (12.9 um2)
   * - SRAM inputs
     - 847 (59.6 um2)
     - 1,055 (73.7 um2)
   * - register data (D)
     - 1,258 (85.0 um2)
     - 1,667 (108.7 um2)
   * - other pins
     - 263 (18.0 um2)
     - 386 (24.4 um2)
   * - all
     - 4,628 (298.4 um2)
     - 3,325 (219.6 um2)

The scan class fell by 2,043 cells to 217, well under the target of at most
1,130. The other
three classes grew by 740 cells (44.2 um2), so the hold area fell by 78.8 um2
and not by the 122.9 um2 of the scan class. By stage, the scan, SRAM,
register and other classes stood at 1,255, 835, 616 and 146 cells after the
clock tree stage of run grade_margin and at 78, 906, 652 and 120 here, and
at 1,693, 839, 1,063 and 239 against 132, 946, 1,286 and 236 after routing.
The growth therefore came mostly from the route and ECO stages' repairs,
whose course moves with small changes: the first layout of this run, whose
chains 2 and 3 held 765 and 761 flops, ended with 227 scan-hop cells and
992, 1,699 and 269 in the other three classes, with 14.3% SLVT, and the clock tree stage's setup
repair resized 12,772 cells there against 24,431 here and 29,895 in run
grade_margin. No cause beyond that spread was found.

.. list-table:: Before and after, sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - grade_margin
     - chains_along_tree
   * - setup slack at SS, 943 ps / 833 ps
     - +127.2 / +17.2 ps
     - +141.6 / +31.6 ps
   * - hold slack at FF / SS (both grades)
     - +11.8 / +32.1 ps
     - +13.4 / +38.3 ps
   * - shift mode setup at SS / FF
     - +631.6 / +795.3 ps
     - +644.4 / +799.9 ps
   * - shift mode hold at SS / FF
     - +32.1 / +11.8 ps
     - +38.3 / +13.4 ps
   * - port registers from the mean, SS / TT / FF (limit 41.65 ps at 833 ps)
     - 19.1 / 13.8 / 10.9 ps
     - 17.7 / 12.7 / 9.8 ps
   * - power at 943 ps / 833 ps (estimate)
     - 39.08 / 43.21 mW
     - 39.11 / 43.25 mW
   * - hold cells' power at 943 ps / 833 ps (estimate)
     - 0.76 / 0.84 mW
     - 0.72 / 0.80 mW
   * - energy per cycle at 833 ps (estimate)
     - 35.99 pJ
     - 36.02 pJ
   * - utilization (own check)
     - 55.60%
     - 55.00% (fail, band 55.5% to 56.5%)
   * - SLVT share (own check)
     - 13.0%
     - 17.9%
   * - standard cells
     - 39,304
     - 37,923
   * - router and DRC violations after the final route
     - 0
     - 0

A hold cell on a scan hop switches with its launching flop's functional
data, because the SI net hangs on the flop's QN net, so power was compared.
The hold cells' power fell by 0.04 mW at each grade (``scripts/power_groups.py``
on the power runs' instances), while the other logic rose by 0.07 mW, 0.013 mW
of it leakage of the larger SLVT share, so the block rose by 0.04 mW at both
grades. Both grades keep their power goals (43.0 mW and
40.5 pJ per cycle).

Utilization fails alone: 78.8 um2 of hold cells went, and the band's floor
is 55.5%. The spare groups of release 3.1 are to add about 147 um2 (80 groups
of 1.837 um2), which on this layout would give 56.06%, so this step lands
only together with them. The route stage's global routing ended with 36 gcell edges over their
adjusted capacity, all with free tracks, against 8 in run grade_margin, and
detailed routing ended clean.

What was run: the layout flow (``make final``), ``make check-scan-chains``,
``make check-cases``, ``make hold-cells``, ``make check-cell-mix``,
``make check-scan-shift`` and ``make equivalence-final`` (equivalent, with
``scan_en`` held at 0), and
``signoff run ... --only slack,clocks,electrical`` and ``--only power`` for
each grade, every item of which passed. ``make ci`` then passed 12 of 12 steps
in 11.5 minutes on this build. The steps that CI gains take about half a
minute: the clock tree stage 25 s, ``make check-scan-chains`` 2 s, and the
three bad inputs in ``make check-cases`` about 7 s. Not run: a whole
sign-off, the GDS, DRC, LVS, IR drop and the other own checks.
