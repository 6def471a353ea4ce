Run 03: first whole sign-off runs
=================================

The layout of run 02, on a die of 101.304 x 144.0 um, went through the ECO,
fill, final DEF and GDS stages and then through the whole sign-off run
(``signoff run signoff/zrop.toml -j 8``). The first run failed twelve checks,
the second three.

First run
---------

.. code-block:: text

   ERROR rtl          ... Cannot add cell `\u_core.gen_bank[0].u_bank.u_mem_clock' because a signal
                      with the same name was already created
   FAIL  electrical   fail slew/func/SS: 20 pins over; worst u_core.gen_bank[3].u_slice.u_test_gate.u_icg/SE
                      0.4082 ns (at most 0.32)
   FAIL  parasitics   8 of 43433 loaded nets have no or partial parasitics: u_core.gen_bank\[0\].u_bank.u_mem_clock ...
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.049791 ns (at most 0.04715),
                      u_core.u_l2_port.l2_wreq_valid$_DFF_P_/CLK at 0.1743, mean 0.2241
   ERROR power        power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   PASS  slack, routing, drc, lvs, grid, placement, bench, coverage, mutants

Causes and fixes:

* The SRAM clock buffer and its net had the same name, which a Verilog
  netlist cannot hold. This one fault failed rtl, equiv, structure, crossings,
  gatesim and parasitics. Buffers and nets now have names of their own.
* ``scan_en`` is held at 0 by case analysis, and the flow's timer then sees no
  slew on it, while sign-off checks it. A repair buffer on its tree drove 20
  clock-gate and flop SE pins at 408 ps. The placement and ECO stages now lift
  the case analysis around ``repair_design``.
* ``power.workload`` must name a run exactly: ``test=workload,seed=1``.
* One L2 register sat 50 ps ahead of the mean arrival (limit 47 ps). It was an
  ungated register hanging directly on a tap, the fault that the register
  groups of run 02 mend.

Second run
----------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   ERROR ir           power.sources: ['M7', 17.121, 6.0] lies on no wire of VDD
   figures: power_mw=66.32 setup_slack_ns=0.039081 hold_slack_ns=0.009036

The feed points had been written from an earlier DEF. They are generated from
the final DEF by ``flow/power_sources.py``, and must be written again whenever
the width changes. Run on their own (``--only ir,goals``), the drop was
0.91% (6.4 mV, VDD, at the east face of the SRAM pair), within the macro's
1% share of the rail limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, worst of modes and corners
     - +34.4 ps
     - +39.1 ps
   * - Hold slack
     - +11.3 ps
     - +9.0 ps
   * - Port skew, SS (limit 47.2 ps)
     - 49.8 ps
     - 35.8 ps
   * - Clock skew, sign-off's figure
     - not read
     - 59.2 ps
   * - Utilization
     - 56.3%
     - 56.4%
   * - Checks failed
     - 12
     - 3 (ir, goals, record)
