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

![Routed layout of release 2.0, the 16 bank clock gates ringed in white beside the SRAM clock pins](runs/zrop_gating.png)

This is **release 2.0** (Quilt-ZROP release 2.0 in `doc/`), which gates the
read and write clocks of every tile cache bank for power, at the function,
ports, pins, outline and limits of release 1.1. Its figures come from run
`release_2_0` (run record Run 15 in `runs/`), in which a clean checkout of
commit 681ffab passed `make signoff` with **SIGNOFF PASS** for
`signoff/zrop.toml`, the seven own checks and the equivalence proof of the
routed netlist, then the sign-off command's release run, and `make handoff`,
which builds every release 2.0 view and reads each back. The power goal of
43.0 mW is met with 39.2 mW, against 65.2 mW for release 1.1 built from the
same sources before the change (run `fold_1_1`). Releases 1.0 and 1.1 are
rebuilt from their own commits, 0ae5e49 and 0a49d4d, with `make signoff
THREADS=8` and `make handoff` in a clean checkout of each (Quilt-ZROP design
plan, section Release 1.1). Commits after 681ffab change only documents and
run records. What remains open is listed under Open items.

## Targets and results

Every figure below comes from run `release_2_0`. "own" marks a figure of the
project's own checks (`make own-checks`) on the same layout, and the summary
lines are kept in `runs/`. SRAM power, IR drop and paths through the SRAMs
rest on a typical-only SRAM model and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| power at the workload run | <= 43.0 mW (project goal) | 39.2 mW (release 1.1: 65.2), 20.7 mW of it in the banks | sign-off power and goals (estimate) |
| bank clock pulses at the workload | the plan's rules, exactly | 1,302 to 1,325 reads and 2,453 to 2,485 writes per bank, each equal to the rules' count, against one of each in every one of the 4,400 counted cycles without gating | `make pulse-count` |
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 943 ps, setup slack >= 0 | +30.0 ps (TT +143.3, FF +203.4), TNS 0 | sign-off slack |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +12.7 ps at FF, +34.2 ps at SS | sign-off slack |
| read and write clock-gate enables at SS | setup slack >= 0 | read +83.4 ps, write +158.9 ps | sign-off slack |
| ring_clk and the scan shift mode | 10 ns | met, shift setup +624.1 ps and hold +12.7 ps | sign-off slack |
| port budgets from the mean clock arrival | quad 470, res 380, L2 510, bcast 330, ring 4000 ps | met, port register skew 44.0 ps | sign-off sdc, slack, clocks |
| clock insertion delay, every corner, SRAM pins counted | <= 350 ps | 268.0 ps SS, 203.4 TT, 171.4 FF | own |
| clock skew, every corner, SRAM pins counted | <= 80 ps | 71.8 ps SS, 54.3 TT, 47.7 FF | own |
| abutment pair at SS (north input to register, register to south output) | <= 330 ps each | 170.5 ps and 262.5 ps (broadcast) | own |
| seam hold with 40 ps neighbour skew, SS and FF | > 48 ps | 110.0 ps (FF, ring) | own |
| Liberty models against flat extracted timing | within 10 ps on every port path | 2.0 ps worst of 1,742 paths per corner | own |
| north and south pins, and the pins of release 1.1 | identical offsets, layers, widths | 48 pairs match; all 877 LEF pins equal release 1.1's | own |
| SLVT share | <= 32% of cells | 8.1% | own |
| utilization | 56% | 56.18% | sign-off placement, own |
| outline | 14,432 to 14,433 um2, aspect <= 2:1 | 100.224 x 144.000 um, 14,432.3 um2, aspect 1.44 | sign-off goals |
| signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | sign-off routing |
| static IR drop per rail | <= 2% (macro share 1%) | 0.90% (6.3 mV), worse rail | sign-off ir (estimate) |
| tile-hit throughput | 1 quad per cycle | 1.000 | bench workload |
| tile-hit latency | <= 8 cycles | 4 | bench workload |
| placed cells | about 50,000 (estimate) | 40,169 cells and 8 SRAMs, 16 lanes | sign-off placement |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS pass | sign-off |
| routed netlist against the RTL | proved equal | equal, scan_en held at 0 (`make equivalence-final`) | own |
| hand-off views | readable without this repository's tools | every view read back by another tool (`make handoff`) | own |
| flat timing across a hierarchy | | not applicable, because the macro is one flat level | |
| bench coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 99.7%, 99.5%, 28 of 30, 19 of 20 | sign-off |

## Open items

- DRC ran on 36 of 165 windows of 10 um, as the sign-off command samples a
  die of this size, and the kit's deck is the flow's. LVS traces metal and
  vias to the cells' pins and extracts no devices, because ASAP7 has no LVS
  deck. The SRAM is a black box in the GDS: its layout does not exist, and the
  chip's merge must fill it.
- Every SRAM figure (read and write timing, power, IR drop) rests on the
  typical-only model with a 10% derate. The power goal is judged on that
  model's 1.345 pJ per clock edge.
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
  budget (Quilt-ZROP model checking).
- The plan's scenario of a newer matching source that lacks a bank ahead of
  an older one that holds it cannot occur, because a quad takes every bank
  that a source ahead of it holds. The gating runs test the reachable form, a
  newer quad that holds a bank only by taking it.
- In the RTL comparison of the sign-off run, 684 of 18,333 compare points rest
  on random cycles rather than proof. The project's own proof of the routed
  netlist is complete.
- Checkouts of the release 1.0 and 1.1 commits now fail the sign-off's lock
  item, because the locked acceptance bench is the release 1.1 bench as these
  sources hold it, while those commits keep the release 1.0 bench in `tb/`.
  (`signoff lock` reads LOCK FAIL at both commits.) Every other item of
  their sign-off stands as released.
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
| `make ci` | the test command: model tests, the bench with mutants and coverage, the gating runs, the pulse count and its bad cases, the gating faults, flow through placement, equivalence, early sign-off and floorplan checks |
| `make bench` | the bench on the RTL through the sign-off command |
| `make gating-runs`, `make gating-cases` | the bank clock gating runs in the simulator, and their vectors written again |
| `make pulse-count`, `make pulse-faults`, `make gating-faults` | each bank's clock pulses in every run against the plan's rules, the count on its bad cases, and `gating_model` on RTL copies that follow the pipeline model's rejected rules |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make signoff` | every stage to the GDS, the whole sign-off run, the project's own checks, the equivalence proof and the power by group (outside CI) |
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
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages, settings and the pin order |
| `scripts/` | the project's own checks and small scripts of the flow |
| `signoff/` | the specification's limits and the sign-off configuration |
| `doc/` | interface specification, plan, design review, integration notes, model checking |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the project's tools |
| `tests/` | the gating runs' generator and run list; `tests/cases/` holds the bench vectors and the bad inputs of the project's own checks |
