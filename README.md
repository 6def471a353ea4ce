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

![Routed layout of release 1.1, the ECO's cells ringed in white](runs/zrop_eco.png)

This is **release 1.1** (Quilt-ZROP release 1.1 in `doc/`), which adds the
discard broadcast (op 2) to release 1.0 as a functional ECO on the routed
release 1.0 database. Its figures come from run `release_1_1` (run record
Run 12 in `runs/`), in which a clean checkout of commit 0a49d4d passed
`make signoff` with **SIGNOFF PASS** for both `signoff/zrop.toml` (release
1.0) and `signoff/zrop_discard.toml` (release 1.1), the seven own checks and
the equivalence proofs on both layouts, then the sign-off command's release run
on both configurations, and `make handoff`, which builds every release 1.1
view and reads each back. Release 1.0 still builds and signs off from the same
checkout (`make signoff` does both, `make handoff HANDOFF_RELEASE=1.0` writes
its views). What remains open is listed under Open items.

## Targets and results

Every figure below comes from run `release_1_1` on commit 0a49d4d, from the
sign-off of the ECO layout (`signoff/zrop_discard.toml`). The release 1.0
layout, signed off in the same run, differs only where the table of run
record Run 11 shows a difference. "own" marks a figure of the project's own
checks (`make discard-own-checks`) on the same layout, and the summary lines of both are kept in `runs/`. SRAM power, IR
drop and paths through the SRAMs rest on a typical-only SRAM model and are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 943 ps, setup slack >= 0 | +24.2 ps (TT +151.1, FF +210.4), TNS 0 | sign-off slack |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +10.6 ps at FF, +32.4 ps at SS | sign-off slack |
| ring_clk and the scan shift mode | 10 ns | met, shift setup +660.4 ps and hold +10.6 ps | sign-off slack |
| port budgets from the mean clock arrival | quad 470, res 380, L2 510, bcast 330, ring 4000 ps | met, port register skew 42.1 ps | sign-off sdc, slack, clocks |
| clock insertion delay, every corner | <= 350 ps | 264.3 ps SS, 203.6 TT, 171.9 FF | own |
| clock skew, every corner | <= 80 ps | 66.9 ps SS, 55.2 TT, 50.6 FF | own |
| abutment pair at SS (north input to register, register to south output) | <= 330 ps each | 169.0 ps and 226.1 ps (broadcast) | own |
| seam hold with 40 ps neighbour skew, SS and FF | > 48 ps | 116.8 ps (FF, ring) | own |
| Liberty models against flat extracted timing | within 10 ps on every port path | 1.1 ps worst of 1,742 paths per corner | own |
| north and south pins | identical offsets, layers, widths | 48 pairs match, in the DEF and the handed-off LEF | own |
| SLVT share | <= 32% of cells | 4.9% | own |
| utilization | 56% | 55.72% | sign-off placement |
| outline | 14,432 to 14,433 um2, aspect <= 2:1 | 100.224 x 144.000 um, 14,432.3 um2, aspect 1.44 | sign-off goals |
| signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | sign-off routing |
| static IR drop per rail | <= 2% (macro share 1%) | 0.86% (6.0 mV, VDD), VSS 0.80%, at the SRAM Liberty power | sign-off ir (estimate) |
| tile-hit throughput | 1 quad per cycle | 1.000 | bench workload |
| tile-hit latency | <= 8 cycles | 4 | bench workload |
| placed cells | about 50,000 (estimate) | 39,649 cells (52 of them the ECO's) and 8 SRAMs, 16 lanes | sign-off placement |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS pass | sign-off |
| power at the workload | none | 65.5 mW, 46.8 mW of it in the SRAMs | sign-off power (estimate) |
| routed netlist against the RTL | proved equal | ECO netlist equal to the patched synthesis register by register, and that to the patched RTL, scan_en held at 0 (`make discard-equivalence`) | own |
| ECO size against release 1.0 | plan of 52 cells, none removed or moved | 52 added, 0 removed, 0 resized, 0 moved, 101 nets rerouted (bound 120) | sign-off frozen and goals |
| hand-off views | readable without this repository's tools | every view read back by another tool (`make handoff`) | own |
| flat timing across a hierarchy | | not applicable, because the macro is one flat level | |
| bench coverage and mutants, patched copy | 90% lines and branches, 26 of 30 and 14 of 20 | 99.7%, 99.5%, 30 of 30, 19 of 20 | sign-off |

## Open items

- DRC ran on 36 of 165 windows of 10 um, as the sign-off command samples a
  die of this size, and the kit's deck is the flow's. LVS traces metal and
  vias to the cells' pins and extracts no devices, because ASAP7 has no LVS
  deck. The SRAM is a black box in the GDS: its layout does not exist, and the
  chip's merge must fill it.
- Every SRAM figure (read and write timing, power, IR drop) rests on the
  typical-only model with a 10% derate.
- One mutant survives, `valid[5]` stuck at 1 where a clear sets the flags of a
  slot. An invalid slot's flags are read only after the fill that validates it
  has cleared them, so no test at the ports can see it. They are not held at
  zero either, because a flush leaves them set, and a check of the rule that a
  clear flags valid slots only would have to reach inside the design, which
  the bench must not do (the Quilt-ZROP design review, row R16).
- The message model checks quads that only test, and so leave their slot
  clean, with commits left out, and no run has commits and second broadcasts
  together, because with both each ran past five minutes (Quilt-ZROP model
  checking).
- In the RTL comparison of the sign-off run, 661 of 18,221 compare points of
  the ECO netlist (668 of 18,218 of release 1.0's) rest on random cycles
  rather than proof. The project's own proofs of both layouts are complete.
- The bound on the ECO's rerouted nets (120) rests on one trial run (101).
- Where several corners are loaded, as in the layout stages and the handed-off
  constraints, output delays count from a reference pin, whose clock arrival
  OpenSTA takes on the data path's side and the layout tool on the capture
  side. The two then read output paths up to 34 ps apart at SS (run record
  Run 10). One-corner sessions, sign-off among them, count from the mean
  arrival itself, and both timers agree there. The layout tool also reads the
  worst setup path 4 ps worse than OpenSTA, because it times a gate's inputs
  on one net as switching together. The handed-off constraints are judged
  against the source constraints in OpenSTA, within 1 ps.
- The LEF carries no antenna figures.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest.

| command | what it does |
|---|---|
| `make ci` | the test command, which runs model tests and the bench with mutants and coverage of both releases, flow through placement, equivalence, early sign-off and floorplan checks |
| `make bench` | the bench on the RTL through the sign-off command |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make signoff` | release 1.0 to GDS, the discard ECO on it, both whole sign-off runs, and the project's own checks and equivalence proofs on both layouts (outside CI) |
| `make handoff` | every layout stage and the ECO, then the release 1.1 GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC and pin order into `build/handoff/`, each read back by another tool (`HANDOFF_RELEASE=1.0` for release 1.0's) |
| `make discard-eco`, `make bench-discard` | the discard ECO on the release 1.0 layout, and the bench of the patched copy |
| `make own-checks`, `make check-faults`, `make handoff-faults` | the project's own checks on the routed layout, and each on its bad inputs |
| `make model`, `make model-1.0` | the Murphi models of release 1.1 on the patched copy, and those of release 1.0 (outside CI, needs the Debian package `rumur`) |
| `make cases` | writes the bench vectors again from the reference model |

`build/` holds every generated result and is never committed. The project
needs the machine's `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python
3.11 with pytest, and the synthesis, layout, equivalence and simulation tools
that the Tools page in `tools/` lists with their versions and steps.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `zrop` |
| `tb/` | self-checking bench, vector generator, behavioural SRAM and clock-gate models |
| `model/` | bit-exact Python reference model and its tests |
| `formal/` | Murphi models of the message protocol and the pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages, settings and the pin order |
| `scripts/` | the project's own checks and small scripts of the flow |
| `signoff/` | the specification's limits and the sign-off configuration |
| `doc/` | interface specification, plan, design review, integration notes, model checking |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the project's tools |
| `eco/` | release 1.1 patches of the RTL, model, bench, vectors and Murphi models, applied to a copy in `build/discard/tree` |
| `tests/cases/` | inputs that the project writes itself |
