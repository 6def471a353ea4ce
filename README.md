# Quilt-ZROP

Quilt-ZROP is the depth-stencil test slice of a GPU render backend. It takes
2x2 pixel quads at 4x MSAA from the rasterizer crossbar, interpolates or
receives the depth of each of the 16 samples, runs the depth bounds, stencil
and depth tests against an eight-tile D24S8 cache in eight 128x64 SRAMs, and
sends the mask of passing samples to the color backend. Tiles move to and from
L2 over a 256-bit fill and evict port, render state arrives over a register
ring on its own clock, and flush and clear broadcasts pass down each column.
The block is hardened once as an ASAP7 macro and placed 24 times on the chip,
in four columns of six abutted instances.

![Routed layout of release 3.0, the 16 bank clock gates ringed in white beside the SRAM clock pins](runs/zrop_1200.png)

This is **release 3.0** (Quilt-ZROP release 3.0 in `doc/`), which adds a
1.20 GHz speed grade. One layout, built to `core_clk` at 833 ps, is signed off
twice: as `zrop` at 943 ps for the 1.06 GHz part and as `zrop-1200` at 833 ps
for the 1.20 GHz part, so one GDS, LEF, netlist and set of timing models
serves both. Function, RTL, ports, pins, outline, floorplan and every limit of
release 2.0 stay. Its figures come from run `release_3_0` (run record Run 18
in `runs/`), in which a clean checkout of commit 2810331 passed `make signoff`
with **SIGNOFF PASS** for both grades, the seven own checks and the
equivalence proof of the routed netlist, then the sign-off command's release
run of each grade, and `make handoff`, which builds every view, including a
functional SDC for each grade, and reads each back. One read-back is open:
each grade's functional SDC reads back 1.03 ps from its source at TT, over the
check's 1.0 ps (Open items). Releases 1.0, 1.1 and 2.0
are rebuilt from their own commits, 0ae5e49, 0a49d4d and 681ffab, with `make
signoff THREADS=8` and `make handoff` in a clean checkout of each. Commits
after 2810331 change only documents, run records and the open list. What remains open is
listed under Open items.

## Targets and results

Every figure below comes from run `release_3_0`. "own" marks a figure of the
project's own checks (`make own-checks`) on the same layout, and the summary
lines are kept in `runs/`. SRAM power, IR drop and paths through the SRAMs
rest on a typical-only SRAM model and are estimates.

| target | limit | 1.06 GHz (`zrop`, 943 ps) | 1.20 GHz (`zrop-1200`, 833 ps) | source |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | setup slack >= 0 | +127.2 ps (TT +219.0, FF +259.7) | +17.2 ps (TT +109.0, FF +149.7) | sign-off slack |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +11.8 ps at FF, +32.1 at SS | +11.8 ps at FF, +32.1 at SS | sign-off slack |
| read-gate enables at SS | setup slack >= 0 | +206.5 ps | +96.5 ps | sign-off slack |
| ring_clk and the scan shift mode | 10 ns | met, shift setup +631.6 ps, hold +11.8 ps | the same mode | sign-off slack |
| period of the grade | 943 ps (locked, longest) | 943 ps | 833 ps, goal at most 0.833 ns | sign-off goals |
| port budgets from the mean clock arrival | quad 470, res 380, L2 510, bcast 330, ring 4000 ps | met | met | sign-off sdc, slack |
| port registers from the mean arrival, every corner | 5% of the period | 19.1 ps of 47.2 (TT 13.8, FF 10.9) | 19.1 ps of 41.6 | sign-off clocks |
| power at the workload run | 43.0 mW (1.06 GHz) | 39.08 mW | 43.21 mW | sign-off power (estimate) |
| energy per cycle | 40.5 pJ (1.20 GHz) | 36.85 pJ | 35.99 pJ | sign-off goals (estimate) |
| static IR drop per rail | <= 2% (macro share 1%) | 0.77% (VDD) | 0.85% (VDD, 5.97 mV) | sign-off ir (estimate) |
| clock insertion delay, every corner, SRAM pins counted | <= 350 ps | 264.2 ps SS, 198.8 TT, 163.8 FF | same tree | own |
| clock skew, every corner, SRAM pins counted | <= 80 ps | 47.9 ps SS, 35.9 TT, 29.6 FF | same tree | own |
| abutment pair at SS (north input to register, register to south output) | <= 330 ps each | 225.7 ps and 213.8 ps (broadcast) | same layout | own |
| seam hold with 40 ps neighbour skew, SS and FF | > 48 ps | 120.4 ps (FF, ring) | same layout | own |
| Liberty models against flat extracted timing | within 10 ps on every port path | 1.7 ps worst of 1,742 paths per corner | one set of models | own |
| north and south pins, and the pins of release 2.0 | identical offsets, layers, widths | 48 pairs match; all 877 LEF pins equal release 2.0's | one LEF | own |
| SLVT share | <= 32% of cells | 13.0% | same layout | own |
| utilization | 56% +- 0.5 points | 55.60%, 4,628 hold cells (298.4 um2) | same layout | own |
| outline | 14,432 to 14,433 um2, aspect <= 2:1 | 100.224 x 144.000 um, 14,432.3 um2, aspect 1.44 | same | sign-off goals |
| signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | same | sign-off routing |
| tile-hit throughput | 1 quad per cycle | 1.000 | 1.000 | bench workload |
| tile-hit latency | <= 8 cycles | 4 | 4 | bench workload |
| placed cells | about 50,000 (estimate) | 39,304 cells and 8 SRAMs, 16 lanes | same | sign-off placement |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS pass | same | sign-off |
| routed netlist against the RTL | proved equal | equal, scan_en held at 0 (`make equivalence-final`) | same netlist | own |
| hand-off views | readable without this repository's tools | every view read back by another tool (`make handoff`), but the functional SDC 1.03 ps from its source at TT against 1.0 ps (open) | its own functional SDC, the same miss | own |
| bench coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 99.7%, 99.5%, 28 of 30, 19 of 20 | the same bench | sign-off |
| flat timing across a hierarchy | | not applicable, because the macro is one flat level | | |

## Open items

- `make handoff` ends with an error: in OpenSTA at TT, each grade's written
  functional SDC gives a worst setup slack 1.03 ps above its source
  constraints, over the read-back's 1.0 ps. The worst TT path starts at an
  input port, whose delay counts from a reference pin. The written file names
  one pin for every corner, chosen by the layout tool, and the source in
  OpenSTA picks its own. Both pins stand at the mean of the early and late
  arrivals, but OpenSTA counts the delay from the late arrival, which differs
  by 1.03 ps between them (run record Run 18). Every other read-back passes.
  The item stands in `tb/pending`.
- DRC ran on 36 of 165 windows of 10 um, as the sign-off command samples a
  die of this size, and the kit's deck is the flow's. LVS traces metal and
  vias to the cells' pins and extracts no devices, because ASAP7 has no LVS
  deck. The SRAM is a black box in the GDS: its layout does not exist, and the
  chip's merge must fill it.
- Every SRAM figure (read and write timing, power, IR drop) rests on the
  typical-only model with a 10% derate. The power and energy goals are judged
  on that model's 1.345 pJ per clock edge.
- At 833 ps the closest paths are input ports into their registers (+17.2 ps
  at SS, `l2_rdata[152]` into the fill beat register), where the layout tool
  reads +34.1 ps. The grade keeps 17 ps there.
- About half of the hold repair's 4,628 cells stand on scan shift paths where
  a chain steps between leaves of the clock tree. Ordering each chain by its
  leaves' arrival would remove most of them. It was not needed for this
  release and was not built.
- Mutants that survive the bench (Quilt-ZROP bank clock gating tests, section
  Mutants): `write_mask[20]` of bank 0 stuck at 1 in the OR that enables the
  bank's write clock, and `bank_read[3]` stuck at 1 (another draw), only add
  clock pulses, change nothing at the ports, and fail the pulse count
  (`make pulse-faults`). `filled[2]` stuck at 0 in the stall of `read_valid`
  is equivalent, because S2 is empty in every back stall, which the pulse
  count checks. `valid[5]` stuck at 1 where a clear sets the flags of a slot
  is not visible at the ports (the Quilt-ZROP design review, row R16).
- The gating runs count in the sign-off's bench, coverage and mutants as an
  extra bench, because the bench takes at most twelve runs. The sign-off
  command leaves an extra bench out of its release run, so the release run's
  mutants and coverage come from the acceptance bench alone. CI runs the
  gating runs and the pulse count on every change.
- The Murphi pipeline model stands two banks, one sample field each, for
  eight, and one tile, so it evicts only on a flush, and it runs flushes and
  discards in separate runs. The message model has no run with commits and
  second broadcasts together. `make model` took 4 min 40 s of its five-minute
  budget (Quilt-ZROP model checking). Release 3.0 changes no RTL, so the
  models were not run again.
- The plan's scenario of a newer matching source that lacks a bank ahead of
  an older one that holds it cannot occur, because a quad takes every bank
  that a source ahead of it holds. The gating runs test the reachable form, a
  newer quad that holds a bank only by taking it.
- In the RTL comparison of the sign-off run, 699 of 18,333 compare points rest on
  random cycles rather than proof. The project's own proof of the routed
  netlist is complete.
- Checkouts of the release 1.0, 1.1 and 2.0 commits now fail the sign-off's
  lock item, because the lock holds files that came later (`signoff lock`
  reads LOCK FAIL at each). Every other item of their sign-off stands as
  released.
- Where several corners are loaded, as in the layout stages and the handed-off
  constraints, output delays count from a reference pin, whose clock arrival
  OpenSTA takes on the data path's side and the layout tool on the capture
  side. One-corner sessions, sign-off among them, count from the mean arrival
  itself, and both timers agree there (run record Run 10). The handed-off
  constraints are judged against the source constraints in OpenSTA.
- The LEF carries no antenna figures.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with mutants and coverage, the gating runs, the pulse count and its bad cases, the gating faults, flow through the clock tree stage, equivalence, early sign-off of both grades, floorplan checks and the scan chain check |
| `make bench` | the bench on the RTL through the sign-off command |
| `make gating-runs`, `make gating-cases` | the bank clock gating runs in the simulator, and their vectors written again |
| `make pulse-count`, `make pulse-faults`, `make gating-faults` | each bank's clock pulses in every run against the plan's rules, the count on its bad cases, and `gating_model` on RTL copies that follow the pipeline model's rejected rules |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make signoff` | every stage to the GDS, the whole sign-off run of each speed grade (`zrop` at 943 ps, then `zrop-1200` at 833 ps), the project's own checks, the equivalence proof and the power by group (outside CI) |
| `make handoff` | every layout stage, then the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC (the functional mode for each speed grade, and the shift mode) and pin order into `build/handoff/`, each read back by another tool, and every LEF pin compared with release 2.0's |
| `make own-checks`, `make check-faults`, `make handoff-faults` | the project's own checks on the routed layout, and each on its bad inputs |
| `make model` | the Murphi models of the message protocol and the pipeline (outside CI, needs the Debian package `rumur`) |
| `make cases` | writes the acceptance bench's vectors again from the reference model |

`build/` holds every generated result and is never committed. The project
needs the machine's `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python
3.11 with pytest, and the synthesis, layout, equivalence and simulation tools
that the Tools page in `tools/` lists with their versions and steps.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `zrop` |
| `tb/` | the acceptance bench of release 1.1, its vector generator, behavioural SRAM and clock-gate models |
| `model/` | bit-exact Python reference model and its tests |
| `formal/` | Murphi models of the message protocol and the pipeline |
| `constraints/` | SDC for the functional mode, whose period each speed grade sets, and the scan shift mode |
| `flow/` | layout stages, settings and the pin order |
| `scripts/` | the project's own checks and small scripts of the flow |
| `signoff/` | the specification's limits, the sign-off configuration and one included file for each speed grade |
| `doc/` | interface specification, plan, design review, integration notes, model checking |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the project's tools |
| `tests/` | the gating runs' generator and run list; `tests/cases/` holds the bench vectors and the bad inputs of the project's own checks |
