{
 "top": "zrop",
 "files": [
  "rtl/zrop_pkg.sv",
  "rtl/zrop.sv",
  "rtl/zrop_bcast_stage.sv",
  "rtl/zrop_bist_compare.sv",
  "rtl/zrop_bist_ctrl.sv",
  "rtl/zrop_bist_ring.sv",
  "rtl/zrop_cache_ctrl.sv",
  "rtl/zrop_clock_gate.sv",
  "rtl/zrop_core.sv",
  "rtl/zrop_hazard.sv",
  "rtl/zrop_interp.sv",
  "rtl/zrop_interp_round.sv",
  "rtl/zrop_interp_term.sv",
  "rtl/zrop_l2_port.sv",
  "rtl/zrop_lookup.sv",
  "rtl/zrop_output_buffer.sv",
  "rtl/zrop_quad_buffer.sv",
  "rtl/zrop_render_state.sv",
  "rtl/zrop_reset_sync.sv",
  "rtl/zrop_ring.sv",
  "rtl/zrop_slice.sv",
  "rtl/zrop_sram.sv",
  "rtl/zrop_stages.sv",
  "rtl/zrop_sync.sv",
  "rtl/zrop_test_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "zrop_tb",
  "files": [
   "tb/zrop_tb_pkg.sv",
   "tb/zrop_tb_probe_pkg.sv",
   "tb/zrop_tb_handshake.sv",
   "tb/zrop_tb_l2.sv",
   "tb/zrop_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=hazard +seed=2",
   "+test=ready +seed=3",
   "+test=clear +seed=4",
   "+test=boundary +seed=5",
   "+test=miss +seed=6",
   "+test=ring +seed=7 +sram_fault=stuck1 +sram_fault_bank=5 +sram_fault_row=100 +sram_fault_bit=37 +bist_expect_fail=20 +bist_expect_row=100 +bist_expect_bank=5",
   "+test=random +seed=8",
   "+test=reset_core +seed=9",
   "+test=reset_ring +seed=10",
   "+test=reset_both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
   "+test=discard +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/zrop_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/zrop_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}