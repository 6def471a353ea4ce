# Quilt-ZROP sign-off configuration

include = ["signoff/zrop.limits.toml", "signoff/grade_$grade.toml"]
design = "design.json"

[files]
synth = "$synth/zrop.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# Speed grade: 1060 signs off at 943 ps, 1200 at 833 ps, with -D grade=1200
[vars]
grade = "1060"
base = "zrop"
synth = "build/synth"
flow = "build/flow"

# Modes
# The functional mode stands in each grade's file.
[[mode]]
name = "shift"
sdc = ["constraints/zrop_shift.sdc"]

# Tile cache banks
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement, then again along the clock tree; the RTL declares the ports and ties scan_out low"

# Spare cells
# Every input of a combinational spare is tied low and each output drives a net of its own that
# nothing reads, until a metal-only change rewires it. The structure check reports no constant
# output among them, so no allow entry is listed: one that names spare_* fails as matching nothing.
# The spare flops are scan flops with D tied, on the chains.

# Scan ports in the functional mode
# scan_en is held low there, so the chains' ends are ordinary west-edge pins beside the quad port
# and get its budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# The macro's share of the 2% rail limit
# The drops of the chip's grid and of the macro add, so the macro takes 1% from its feed points to
# its cells and the chip keeps the other 1%.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters a two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_req*"]
reason = "commit request, a level of the four-phase handshake, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cache_ctrl.commit_ack*", "u_core.u_cache_ctrl.busy*", "core_in_reset$*"]
reason = "commit acknowledge, busy and core-in-reset levels into two-flop synchronizers on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cache_ctrl.bcast_count_gray*"]
reason = "4-bit Gray broadcast count, one bit changing at each increment, into two-flop synchronizers on ring_clk; a core reset clears it at one edge from any value, and the interface and integration notes tell the reader to ignore a count read just after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ring.request*"]
reason = "memory test request, a level of its four-phase handshake, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist_ctrl.ack*", "u_core.u_bist_ctrl.running*", "u_core.u_bist_ctrl.done*"]
reason = "memory test acknowledge, running and done levels into two-flop synchronizers on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist_ctrl.result_*"]
reason = "memory test fail bits, first row and first bank are written no later than the edge at which done rises and only change at the next test's start; ring_clk copies them once, at a new rising edge of the synchronized done level while its own request is 0, so the next change needs a new request that stops the copy first"

[[crossing]]
scheme = "qualified"
from = ["u_ring.staging*"]
reason = "staging registers are held while a commit is pending, and core_clk copies them only while the synchronized commit request is high"

# Power of the workload run, with the chip's M8 straps as feed points
# The feed points stand where the M8 straps cross the M7 supply pins (VDD 6 um and VSS 18 um above
# the south edge, every 24 um), as the integration notes give them.
[power]
# written by flow/power_sources.py from build/flow/final.def; write them again after any change of the outline or grid
sources.VDD = [
  ["M7", 15.897, 6.0], ["M7", 26.697, 6.0], ["M7", 37.497, 6.0], ["M7", 42.765, 6.0],
  ["M7", 44.855, 6.0], ["M7", 46.945, 6.0], ["M7", 49.035, 6.0], ["M7", 51.125, 6.0],
  ["M7", 53.215, 6.0], ["M7", 55.305, 6.0], ["M7", 57.395, 6.0], ["M7", 67.061, 6.0],
  ["M7", 77.861, 6.0], ["M7", 88.661, 6.0], ["M7", 15.897, 30.0], ["M7", 26.697, 30.0],
  ["M7", 37.497, 30.0], ["M7", 42.765, 30.0], ["M7", 44.855, 30.0], ["M7", 46.945, 30.0],
  ["M7", 49.035, 30.0], ["M7", 51.125, 30.0], ["M7", 53.215, 30.0], ["M7", 55.305, 30.0],
  ["M7", 57.395, 30.0], ["M7", 67.061, 30.0], ["M7", 77.861, 30.0], ["M7", 88.661, 30.0],
  ["M7", 15.897, 54.0], ["M7", 26.697, 54.0], ["M7", 37.497, 54.0], ["M7", 42.765, 54.0],
  ["M7", 44.855, 54.0], ["M7", 46.945, 54.0], ["M7", 49.035, 54.0], ["M7", 51.125, 54.0],
  ["M7", 53.215, 54.0], ["M7", 55.305, 54.0], ["M7", 57.395, 54.0], ["M7", 67.061, 54.0],
  ["M7", 77.861, 54.0], ["M7", 88.661, 54.0], ["M7", 15.897, 78.0], ["M7", 26.697, 78.0],
  ["M7", 37.497, 78.0], ["M7", 42.765, 78.0], ["M7", 44.855, 78.0], ["M7", 46.945, 78.0],
  ["M7", 49.035, 78.0], ["M7", 51.125, 78.0], ["M7", 53.215, 78.0], ["M7", 55.305, 78.0],
  ["M7", 57.395, 78.0], ["M7", 67.061, 78.0], ["M7", 77.861, 78.0], ["M7", 88.661, 78.0],
  ["M7", 15.897, 102.0], ["M7", 26.697, 102.0], ["M7", 37.497, 102.0], ["M7", 42.765, 102.0],
  ["M7", 44.855, 102.0], ["M7", 46.945, 102.0], ["M7", 49.035, 102.0], ["M7", 51.125, 102.0],
  ["M7", 53.215, 102.0], ["M7", 55.305, 102.0], ["M7", 57.395, 102.0], ["M7", 67.061, 102.0],
  ["M7", 77.861, 102.0], ["M7", 88.661, 102.0], ["M7", 15.897, 126.0], ["M7", 26.697, 126.0],
  ["M7", 37.497, 126.0], ["M7", 42.765, 126.0], ["M7", 44.855, 126.0], ["M7", 46.945, 126.0],
  ["M7", 49.035, 126.0], ["M7", 51.125, 126.0], ["M7", 53.215, 126.0], ["M7", 55.305, 126.0],
  ["M7", 57.395, 126.0], ["M7", 67.061, 126.0], ["M7", 77.861, 126.0], ["M7", 88.661, 126.0],
]
sources.VSS = [
  ["M7", 10.497, 18.0], ["M7", 21.297, 18.0], ["M7", 32.097, 18.0], ["M7", 41.720, 18.0],
  ["M7", 43.810, 18.0], ["M7", 45.900, 18.0], ["M7", 47.990, 18.0], ["M7", 50.080, 18.0],
  ["M7", 52.170, 18.0], ["M7", 54.260, 18.0], ["M7", 56.350, 18.0], ["M7", 61.661, 18.0],
  ["M7", 72.461, 18.0], ["M7", 83.261, 18.0], ["M7", 10.497, 42.0], ["M7", 21.297, 42.0],
  ["M7", 32.097, 42.0], ["M7", 41.720, 42.0], ["M7", 43.810, 42.0], ["M7", 45.900, 42.0],
  ["M7", 47.990, 42.0], ["M7", 50.080, 42.0], ["M7", 52.170, 42.0], ["M7", 54.260, 42.0],
  ["M7", 56.350, 42.0], ["M7", 61.661, 42.0], ["M7", 72.461, 42.0], ["M7", 83.261, 42.0],
  ["M7", 10.497, 66.0], ["M7", 21.297, 66.0], ["M7", 32.097, 66.0], ["M7", 41.720, 66.0],
  ["M7", 43.810, 66.0], ["M7", 45.900, 66.0], ["M7", 47.990, 66.0], ["M7", 50.080, 66.0],
  ["M7", 52.170, 66.0], ["M7", 54.260, 66.0], ["M7", 56.350, 66.0], ["M7", 61.661, 66.0],
  ["M7", 72.461, 66.0], ["M7", 83.261, 66.0], ["M7", 10.497, 90.0], ["M7", 21.297, 90.0],
  ["M7", 32.097, 90.0], ["M7", 41.720, 90.0], ["M7", 43.810, 90.0], ["M7", 45.900, 90.0],
  ["M7", 47.990, 90.0], ["M7", 50.080, 90.0], ["M7", 52.170, 90.0], ["M7", 54.260, 90.0],
  ["M7", 56.350, 90.0], ["M7", 61.661, 90.0], ["M7", 72.461, 90.0], ["M7", 83.261, 90.0],
  ["M7", 10.497, 114.0], ["M7", 21.297, 114.0], ["M7", 32.097, 114.0], ["M7", 41.720, 114.0],
  ["M7", 43.810, 114.0], ["M7", 45.900, 114.0], ["M7", 47.990, 114.0], ["M7", 50.080, 114.0],
  ["M7", 52.170, 114.0], ["M7", 54.260, 114.0], ["M7", 56.350, 114.0], ["M7", 61.661, 114.0],
  ["M7", 72.461, 114.0], ["M7", 83.261, 114.0], ["M7", 10.497, 138.0], ["M7", 21.297, 138.0],
  ["M7", 32.097, 138.0], ["M7", 41.720, 138.0], ["M7", 43.810, 138.0], ["M7", 45.900, 138.0],
  ["M7", 47.990, 138.0], ["M7", 50.080, 138.0], ["M7", 52.170, 138.0], ["M7", 54.260, 138.0],
  ["M7", 56.350, 138.0], ["M7", 61.661, 138.0], ["M7", 72.461, 138.0], ["M7", 83.261, 138.0],
]

# Runs beside the acceptance bench
# The acceptance bench already has the twelve runs that the design check allows, so the runs of the
# bank clock gating logic, the edge cases of the lanes, interpolator and commit, and the memory test
# (its fault list and its cases) are a second bench of the same top, with vectors of their own. One bench, built once, keeps coverage and mutants short. At
# a release only design.json's twelve runs count, two of which end with a memory test.
# Written by scripts/bist_runs.py --write-config from tests/gating_runs.txt, tests/edge_runs.txt, tests/bist_runs.txt and tests/bist_faults.txt
[[extra_bench]]
top = "zrop_tb"
files = ["tb/zrop_tb_pkg.sv", "tb/zrop_tb_probe_pkg.sv", "tb/zrop_tb_handshake.sv", "tb/zrop_tb_l2.sv", "tb/zrop_tb.sv", "tb/zrop_tb_probes.sv"]
plusargs = [
  "+test=gating_hazard +seed=13",
  "+test=gating_flags +seed=14",
  "+test=gating_stall +seed=15",
  "+test=gating_model +seed=16",
  "+test=gating_test +seed=17",
  "+test=bounds_edges +seed=44",
  "+test=rounding_ties +seed=45",
  "+test=commit_pending +seed=46",
  "+test=bist_count +seed=31 +period_ns=0.943",
  "+test=bist_count +seed=30 +period_ns=0.833 +sram_start=ones",
  "+test=bist_count +seed=32 +sram_start=random",
  "+test=bist_meet +seed=33",
  "+test=bist_requests +seed=34",
  "+test=bist_held +seed=35",
  "+test=bist_scan_start +seed=36 +verilator+rand+reset+2 +verilator+seed+36",
  "+test=bist_scan_start +seed=37 +verilator+rand+reset+2 +verilator+seed+37",
  "+test=bist_scan_start +seed=38 +verilator+rand+reset+2 +verilator+seed+38",
  "+test=bist_crossing +seed=39 +sram_fault=stuck0 +sram_fault_bank=6 +sram_fault_row=90 +sram_fault_bit=12 +bist_expect_fail=40 +bist_expect_row=90 +bist_expect_bank=6",
  "+test=bist_resets +seed=40",
  "+test=bist_fault +seed=41 +sram_start=random +sram_fault=coupling +sram_fault_bank=3 +sram_fault_row=77 +sram_fault_row2=76 +sram_fault_bit=50 +bist_expect_fail=08 +bist_expect_row=76 +bist_expect_bank=3",
  "+test=bist_fault +seed=42 +sram_start=ones +sram_fault=transition +sram_fault_bank=0 +sram_fault_row=33 +sram_fault_bit=21 +bist_expect_fail=01 +bist_expect_row=33 +bist_expect_bank=0",
  "+test=bist_handshake_core +seed=43 +ring_phase=4",
  "+test=bist_handshake_core +seed=46 +ring_phase=12",
  "+test=bist_handshake_ring +seed=44 +ring_phase=4",
  "+test=bist_handshake_ring +seed=47 +ring_phase=12",
  "+test=commit_handshake +seed=45 +ring_phase=4",
  "+test=commit_handshake +seed=48 +ring_phase=12",
  "+test=bist_fault +seed=101 +bist_expect_fail=00 +bist_expect_row=0 +bist_expect_bank=0",
  "+test=bist_fault +seed=102 +sram_fault=stuck0 +sram_fault_bank=3 +sram_fault_row=17 +sram_fault_bit=5 +bist_expect_fail=08 +bist_expect_row=17 +bist_expect_bank=3",
  "+test=bist_fault +seed=103 +sram_fault=stuck0 +sram_fault_bank=6 +sram_fault_row=127 +sram_fault_bit=63 +bist_expect_fail=40 +bist_expect_row=127 +bist_expect_bank=6",
  "+test=bist_fault +seed=104 +sram_fault=stuck0 +sram_fault_bank=0 +sram_fault_row=0 +sram_fault_bit=0 +bist_expect_fail=01 +bist_expect_row=0 +bist_expect_bank=0",
  "+test=bist_fault +seed=105 +sram_fault=stuck1 +sram_fault_bank=0 +sram_fault_row=0 +sram_fault_bit=0 +bist_expect_fail=01 +bist_expect_row=0 +bist_expect_bank=0",
  "+test=bist_fault +seed=106 +sram_fault=stuck1 +sram_fault_bank=5 +sram_fault_row=127 +sram_fault_bit=31 +bist_expect_fail=20 +bist_expect_row=127 +bist_expect_bank=5",
  "+test=bist_fault +seed=107 +sram_fault=stuck1 +sram_fault_bank=7 +sram_fault_row=64 +sram_fault_bit=62 +bist_expect_fail=80 +bist_expect_row=64 +bist_expect_bank=7",
  "+test=bist_fault +seed=108 +sram_fault=transition +sram_fault_bank=1 +sram_fault_row=0 +sram_fault_bit=62 +bist_expect_fail=02 +bist_expect_row=0 +bist_expect_bank=1",
  "+test=bist_fault +seed=109 +sram_fault=transition +sram_fault_bank=7 +sram_fault_row=127 +sram_fault_bit=1 +bist_expect_fail=80 +bist_expect_row=127 +bist_expect_bank=7",
  "+test=bist_fault +seed=110 +sram_fault=transition +sram_fault_bank=4 +sram_fault_row=90 +sram_fault_bit=40 +bist_expect_fail=10 +bist_expect_row=90 +bist_expect_bank=4",
  "+test=bist_fault +seed=111 +sram_fault=coupling +sram_fault_bank=2 +sram_fault_row=0 +sram_fault_row2=1 +sram_fault_bit=7 +bist_expect_fail=04 +bist_expect_row=1 +bist_expect_bank=2",
  "+test=bist_fault +seed=112 +sram_fault=coupling +sram_fault_bank=4 +sram_fault_row=127 +sram_fault_row2=126 +sram_fault_bit=56 +bist_expect_fail=10 +bist_expect_row=126 +bist_expect_bank=4",
  "+test=bist_fault +seed=113 +sram_fault=coupling +sram_fault_bank=6 +sram_fault_row=50 +sram_fault_row2=49 +sram_fault_bit=33 +bist_expect_fail=40 +bist_expect_row=49 +bist_expect_bank=6",
  "+test=bist_fault +seed=114 +sram_fault=coupling +sram_fault_bank=1 +sram_fault_row=126 +sram_fault_row2=127 +sram_fault_bit=14 +bist_expect_fail=02 +bist_expect_row=127 +bist_expect_bank=1",
  "+test=bist_fault +seed=115 +sram_fault=decoder +sram_fault_bank=3 +sram_fault_row=0 +sram_fault_row2=127 +bist_expect_fail=08 +bist_expect_row=127 +bist_expect_bank=3",
  "+test=bist_fault +seed=116 +sram_fault=decoder +sram_fault_bank=5 +sram_fault_row=127 +sram_fault_row2=0 +bist_expect_fail=20 +bist_expect_row=127 +bist_expect_bank=5",
  "+test=bist_fault +seed=117 +sram_fault=decoder +sram_fault_bank=1 +sram_fault_row=21 +sram_fault_row2=20 +bist_expect_fail=02 +bist_expect_row=21 +bist_expect_bank=1",
  "+test=bist_fault +seed=118 +sram_fault=mask_never +sram_fault_bank=4 +sram_fault_bit=0 +bist_expect_fail=10 +bist_expect_row=0 +bist_expect_bank=4",
  "+test=bist_fault +seed=119 +sram_fault=mask_never +sram_fault_bank=2 +sram_fault_bit=63 +bist_expect_fail=04 +bist_expect_row=0 +bist_expect_bank=2",
  "+test=bist_fault +seed=120 +sram_fault=mask_always +sram_fault_bank=7 +sram_fault_bit=0 +bist_expect_fail=80 +bist_expect_row=0 +bist_expect_bank=7",
  "+test=bist_fault +seed=121 +sram_fault=mask_always +sram_fault_bank=1 +sram_fault_bit=63 +bist_expect_fail=02 +bist_expect_row=0 +bist_expect_bank=1",
  "+test=bist_fault +seed=122 +sram_fault=mask_always +sram_fault_bank=5 +sram_fault_bit=32 +bist_expect_fail=20 +bist_expect_row=0 +bist_expect_bank=5",
  "+test=bist_fault +seed=123 +sram_fault=read_stuck +sram_fault_bank=0 +sram_fault_bit=63 +sram_fault_value=0 +bist_expect_fail=01 +bist_expect_row=0 +bist_expect_bank=0",
  "+test=bist_fault +seed=124 +sram_fault=read_stuck +sram_fault_bank=6 +sram_fault_bit=0 +sram_fault_value=1 +bist_expect_fail=40 +bist_expect_row=0 +bist_expect_bank=6",
  "+test=bist_fault +seed=125 +sram_fault=read_stuck +sram_fault_bank=3 +sram_fault_bit=31 +sram_fault_value=1 +bist_expect_fail=08 +bist_expect_row=0 +bist_expect_bank=3",
  "+test=bist_fault +seed=126 +sram_fault=stuck0 +sram_fault_bank=3 +sram_fault_row=45 +sram_fault_bit=20 +bist_expect_fail=08 +bist_expect_row=45 +bist_expect_bank=3",
]
timescale = "1ns/1ps"
# End of the runs beside the acceptance bench
