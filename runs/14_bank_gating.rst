Run 14: bank clock gating, first full pass
==========================================

Run ``bank_gating`` built the release 2.0 RTL (commit 4b8c43f: clock gates on
each bank's ``rclk`` and ``wclk``, the read skip and the held bits) with the
flow of commit e7a7e3e, which puts the 16 bank clock gates beside the SRAM
clock pins before global placement and hangs the pins on them in place of the
pin buffers. ``make signoff THREADS=8`` took 842 s with the sign-off record
written, and gave SIGNOFF PASS (28 passed), own checks 7 of 7 and an
equivalent final netlist. A second build in another work tree gave the same
final DEF (``e4ac32564b9de739a01012271b31d88a``).

The read-gate enables were read first, at placement with ideal clocks: worst
slack 141.9 ps (bank 3) against a 943 ps period, the write-gate enables
233.8 ps. Sign-off on the routed layout, with the gates' clock about 120 ps
ahead of the registers' clock::

   SS: read-gate setup 83.4 ps, write-gate setup 158.9 ps, SRAM input hold 84.1 ps
   TT: read-gate setup 324.0 ps, write-gate setup 407.4 ps, SRAM input hold 41.5 ps
   FF: read-gate setup 458.1 ps, write-gate setup 537.4 ps, SRAM input hold 15.7 ps

The row match therefore stays on the row address, and the match on the quad
position was not built.

.. list-table:: Against run fold_1_1 (release 1.1 from its RTL)
   :header-rows: 1

   * - Figure
     - fold_1_1
     - bank_gating
   * - power at the workload (estimate)
     - 65.23 mW
     - 39.20 mW
   * - SRAM banks
     - 46.79 mW (5.85 each)
     - 20.69 mW (2.57 to 2.60 each)
   * - clock tree buffers and gates
     - 4.43 mW
     - 4.49 mW
   * - registers
     - 6.13 mW
     - 6.11 mW
   * - hold buffers
     - 0.61 mW (4,163 cells)
     - 0.79 mW (4,568 cells)
   * - other logic
     - 7.27 mW
     - 7.12 mW
   * - setup slack SS / TT / FF
     - +31.5 / +213.7 / +252.3 ps
     - +30.0 / +143.3 / +203.4 ps
   * - hold slack FF / TT / SS
     - +5.3 / +12.1 / +16.0 ps
     - +12.7 / +20.4 / +34.2 ps
   * - insertion / skew SS (own check)
     - 275.7 / 64.5 ps
     - 268.0 / 71.8 ps
   * - insertion / skew TT, FF
     - 209.3 / 49.4, 173.6 / 41.6 ps
     - 203.4 / 54.3, 171.4 / 47.7 ps
   * - placed cells, utilization
     - 39,165, 55.38%
     - 40,169, 56.18%
   * - static drop (estimate)
     - 0.91%
     - 0.90%

The power groups come from ``scripts/power_groups.py`` on the power check's
instance table. The banks' internal power of 2.43 to 2.47 mW each is about
3,780 clock pulses per bank at 2.69 pJ, against 8,808 pin-cycles without
gating. The SRAM clock pins now see a gate where they saw a buffer, and hold
repair added 405 delay cells, most of them at the SRAM inputs.

The mutant run left two survivors in the first group (28 of 30) and the known
one in the second (19 of 20, review row R16)::

   survivor 0 (all): rtl/zrop_stages.sv:80: u_core.u_result_buffer.filled[2] stuck at 0 as the condition of 'end else if (back) begin'
   survivor 1 (all): rtl/zrop_slice.sv:167: u_core.gen_bank[0].u_slice.write_mask[20] stuck at 1 in '|write_mask'

Both lie outside the new gating logic's own conditions: the first in the
stall of the valid bits, the second in the OR that marks a tile dirty and now
also enables bank 0's write clock. Each needs a better test. The bench is
still the release 1.1 bench alone in this run.
