Run 17: closing the 1.20 GHz grade in the locked outline
========================================================

Run record Run 16 left three items for the grade: the port registers of one
leaf 40.9 ps from the mean (limit 41.65 ps), the drop at 0.95% with its worst
point on the rails at the west core edge, and 5.1 um2 of room under 56.5%.
Four layouts followed, each from a clean synthesis and every layout stage.
Slack here is the layout tool's at SS after the final stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold
     - Utilization
     - Hold cells
     - SLVT
   * - baseline_1200
     - release 2.0 flow at 833 ps
     - +12.4 / +13.3 ps
     - 56.46%
     - 4,558, 298.3 um2
     - 7.8%
   * - port_leaf_strap
     - leaf buffer for early port registers, VDD strap at the west edge
     - +16.0 / +11.9 ps
     - 56.54% (fail)
     - 4,758, 308.3 um2
     - 7.6%
   * - synth_high
     - synthesis at high effort
     - +11.4 / +12.1 ps
     - 55.35% (fail)
     - 4,593, 296.4 um2
     - 9.0%
   * - margin_25
     - repairs keep 25 ps of setup in hand
     - +40.2 / +11.9 ps
     - 55.48% (fail)
     - 4,624, 297.9 um2
     - 10.4%
   * - grade_margin
     - repairs keep 40 ps of setup in hand
     - +34.1 / +12.4 ps
     - 55.60%
     - 4,628, 298.4 um2
     - 13.0%

The leaf step found the same leaf as the baseline in every run (ten flops
behind tap west 3) and one or two small leaves on the east side, and put one
buffer in front of each. The strap gave every M1 and M2 rail at the west edge
a via stack to VDD.

Port_leaf_strap overran the band by 6.3 um2. Its cell area was 11 um2 over
the baseline's, 10 um2 of it hold cells. Synthesis at 833 ps had already
taken 2% more area than at 943 ps (6,659.9 against 6,603.0 um2, SRAMs
included), so the fix went to synthesis: at high effort it took 6,528.8 um2
and 31,281 cells (32,676 at medium). That left the layout 0.15 points under
the band, with 160 um2 of room and 11 ps of routed slack. The room was spent
on setup slack at 833 ps. With 25 ps in hand the repair swapped threshold
voltage more than it sized, and utilization came to 55.48%, so the margin went
to 40 ps, about 5% of the period, which also covers the SRAM paths' typical
-only model. The final DEF of run grade_margin is
``26375e440dbf999f57ce08962829d49c``.

``make signoff THREADS=8`` with the record written (2,198 s) gave::

   SIGNOFF PASS zrop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=39.077 period_ns=0.943 setup_slack_ns=0.12717 hold_slack_ns=0.011787
   SIGNOFF PASS zrop-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=43.208 period_ns=0.833 setup_slack_ns=0.01717 hold_slack_ns=0.011787 energy_per_cycle_pj=35.992
   port_skew/func/SS/core_clk  0.019132 ns (at most 0.04165), u_core.u_quad_buffer.skid[5]$_DFF_P_/CLK
   drop/VDD 0.853 % (at most 2), 5.97 mV at clkbuf_leaf_3__06098_ (3.942, 62.91)
   drop/VSS 0.62843 % (at most 2), 4.4 mV at u_core.u_quad_buffer.head[44]$_DFF_P_ (1.998, 57.78)
   check_clock_tree: PASS (SS insertion 264.2 ps, skew 47.9 ps; TT 198.8 / 35.9; FF 163.8 / 29.6)
   check_cell_mix: PASS (55.60%, SLVT 13.0%)
   EQUIVALENT

The own checks passed 7 of 7. Sign-off at 833 ps read the ports as the
closest class (+17.2 ps, ``l2_rdata[152]`` into the fill beat register), then
the interpolator (+69.4 ps), the S3 loop (+72.6 ps) and the read-gate enables
(+96.5 ps). The layout tool read +34.1 ps, so sign-off is 17 ps behind it on
the port paths. The port register spread fell from 40.9 ps to 19.1 ps at SS,
13.8 ps at TT and 10.9 ps at FF, and the tree's skew from 62.7 ps to 40.1 ps
(sign-off, SS), since the delayed leaves were the early end of the tree.
The drop fell from 0.95% to 0.85% at 833 ps. Its worst point is still at the
west edge, beside the clock tree, but now at 3.9 um from it.

Power at 943 ps was 39.08 mW and at 833 ps 43.21 mW, 36.85 and 35.99 pJ per
cycle. The hold repair's cells, by the loads that each drives: 2,260 on scan
shift paths, 847 in front of the SRAM inputs, 1,258 on register data pins and
263 on other pins.

Not run on these layouts: the sign-off release runs and the hand-off, which
run record Run 18 reports from a clean checkout.
