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

![Routed layout of release 3.1, the 84 spare groups boxed in yellow and the 16 bank clock gates ringed in white](runs/zrop_3_1.png)

This is **release 3.1** (Quilt-ZROP release 3.1 in `doc/`). It places 84
groups of spare cells for metal-only changes, stitches the scan chains again
along the built clock tree, which removes 90% of the hold cells on scan shift
paths and pays for the spares' area, times the port paths in the layout as
sign-off does, and hands off constraints for each corner. Function, RTL,
ports, pins, outline, floorplan, SRAMs and every limit of release 3.0 stay.
One layout is signed off twice: as `zrop` at 943 ps for the 1.06 GHz part and
as `zrop-1200` at 833 ps for the 1.20 GHz part. Its figures come from run
`release_3_1` (run record Run 23 in `runs/`), in which a clean checkout of
commit 47fd762 passed `make signoff` with **SIGNOFF PASS** for both grades,
the seven own checks and the equivalence proof of the routed netlist, then
the sign-off command's release run of each grade, and `make handoff`, which
builds every view and reads each back. Releases 1.0, 1.1, 2.0 and 3.0 are
rebuilt from their own commits, 0ae5e49, 0a49d4d, 681ffab and 2810331, with
`make signoff THREADS=8` and `make handoff` in a clean checkout of each.
Commits after 47fd762 change only documents and run records. What remains
open is listed under Open items.

## Targets and results

Every figure below comes from run `release_3_1`. "own" marks a figure of the
project's own checks (`make own-checks`, `make hold-cells`,
`make port-correlation`) on the same layout, and the summary lines are kept in
`runs/`. SRAM power, IR drop and paths through the SRAMs
rest on a typical-only SRAM model and are estimates.

| target | limit | 1.06 GHz (`zrop`, 943 ps) | 1.20 GHz (`zrop-1200`, 833 ps) | source |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | setup slack >= 0 | +143.8 ps (TT +223.0, FF +261.2) | +33.8 ps (TT +113.0, FF +151.2) | sign-off slack |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +12.8 ps at FF, +36.7 at SS | +12.8 ps at FF, +36.7 at SS | sign-off slack |
| ring_clk and the scan shift mode | 10 ns | met, shift setup +657.1 ps, hold +12.8 ps | the same mode | sign-off slack |
| period of the grade | 943 ps (locked, longest) | 943 ps | 833 ps, goal at most 0.833 ns | sign-off goals |
| port budgets from the mean clock arrival | quad 470, res 380, L2 510, bcast 330, ring 4000 ps | met | met | sign-off sdc, slack |
| port registers from the mean arrival, every corner | 5% of the period | 25.4 ps of 47.2 (TT 19.9, FF 17.5) | 25.4 ps of 41.6 | sign-off clocks |
| power at the workload run | 43.0 mW (1.06 GHz) | 38.99 mW | 43.12 mW | sign-off power (estimate) |
| energy per cycle | 40.5 pJ (1.20 GHz) | 36.77 pJ | 35.92 pJ | sign-off goals (estimate) |
| static IR drop per rail | <= 2% (macro share 1%) | 0.75% (VDD), 0.71% (VSS) | 0.83% (VDD, 5.83 mV), 0.80% (VSS) | sign-off ir (estimate) |
| clock insertion delay, every corner, SRAM pins counted | <= 350 ps | 250.0 ps SS, 193.3 TT, 163.7 FF | same tree | own |
| clock skew, every corner, SRAM pins counted | <= 80 ps | 45.9 ps SS, 39.4 TT, 36.9 FF | same tree | own |
| abutment pair at SS (north input to register, register to south output) | <= 330 ps each | 173.5 ps and 213.5 ps (broadcast) | same layout | own |
| seam hold with 40 ps neighbour skew, SS and FF | > 48 ps | 121.3 ps (FF, ring) | same layout | own |
| Liberty models against flat extracted timing | within 10 ps on every port path | 0.7 ps worst of 1,742 paths per corner | one set of models | own |
| north and south pins, and the pins of release 3.0 | identical offsets, layers, widths | 48 pairs match; all 877 LEF pins equal release 3.0's | one LEF | own |
| port paths, layout against sign-off | within 5 ps on the 100 closest port endpoints at SS | | -3.2 to +0.6 ps (sign-off +33.8 to +56.8 ps) | own |
| SLVT share | <= 32% of cells | 15.4% | same layout | own |
| utilization | 56% +- 0.5 points | 55.95% | same layout | own |
| hold cells, by the pins that they delay | | 3,041, 202.5 um2: 212 on scan shift hops (12.5 um2), 1,072 SRAM inputs, 1,424 register data, 333 other | same layout | own |
| scan-path hold cells | at most 1,130 | 212 | same layout | own |
| spare cells | groups within reach of a release 1.1 sized change at 833 ps | 84 groups of 18 LVT cells, 12.87 x 10.12 um grid, 1,512 cells, 154.3 um2; spare flops 0.11 mW, spare gates 0.001 mW of leakage | spare flops 0.13 mW | own, sign-off power |
| scan chains | core chains within 1% of their mean, ends within the port register spread | 772, 778, 770, 769, 776, 774, 775 and 254 (ring); longest 0.6% over the mean; ends within 16.1 ps | same layout | own |
| outline | 14,432 to 14,433 um2, aspect <= 2:1 | 100.224 x 144.000 um, 14,432.3 um2, aspect 1.44 | same | sign-off goals |
| signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | same | sign-off routing |
| tile-hit throughput | 1 quad per cycle | 1.000 | 1.000 | bench workload |
| tile-hit latency | <= 8 cycles | 4 | 4 | bench workload |
| placed cells | about 50,000 (estimate) | 39,249 cells and 8 SRAMs, 16 lanes | same | sign-off placement |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS pass | same | sign-off |
| routed netlist against the RTL | proved equal | equal, scan_en held at 0 (`make equivalence-final`) | same netlist | own |
| hand-off views | readable without this repository's tools | every view read back by another tool (`make handoff`); the nine constraint files, one for each grade or mode and corner, read back in OpenSTA at their corner within 0.001 ps of the source through every port, against 1.0 ps | | own |
| bench coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 99.7%, 99.5%, 28 of 30, 19 of 20 | the same bench | sign-off |
| flat timing across a hierarchy | | not applicable, because the macro is one flat level | | |

## Open items

- The sign-off structure check reports no constant output among the
  combinational spares (inputs tied low, each output on a net that nothing
  reads), and it fails an allow entry that names them as matching nothing. The
  spares therefore stand in no allow entry, and the reason is a comment in the
  sign-off configuration (run record Run 22).
- Chains 3 and 6 have an odd number of flops (769 and 775) and return the
  scan pattern inverted. The stitch closes chains 0 to 5 on an even count where
  the leaves allow it, and gave up on chain 3 within its share. The
  integration notes list the chains and which invert, and `make
  check-scan-shift` checks each with its inversion.
- The spare pitch rests on the slack of the release 1.1 patch points in the
  release 3.0 layout at 833 ps (`quad_ready` at 74.8 ps). It was not derived
  again on this layout.
- In the layout stages the outputs keep one reference register, which the
  layout tool reads a few ps harsher than sign-off (up to 8.9 ps on setup at
  SS over the 100 closest outputs, which are at +69.5 ps or more). A number
  from the mean would match sign-off, but the timing ECO then pads every
  output for clock variation (run record Run 22). The inputs match within
  3.2 ps.
- The hand-off constraints are written and read back in OpenSTA only, since
  they must time every port as OpenSTA times the source constraints. They are
  the one view without a read-back by a second tool.
- DRC ran on 36 of 165 windows of 10 um, as the sign-off command samples a
  die of this size, and the kit's deck is the flow's. LVS traces metal and
  vias to the cells' pins and extracts no devices, because ASAP7 has no LVS
  deck. The SRAM is a black box in the GDS: its layout does not exist, and the
  chip's merge must fill it.
- Every SRAM figure (read and write timing, power, IR drop) rests on the
  typical-only model with a 10% derate. The power and energy goals are judged
  on that model's 1.345 pJ per clock edge.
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
  budget (Quilt-ZROP model checking). Releases 3.0 and 3.1 change no RTL, so
  the models were not run again.
- The plan's scenario of a newer matching source that lacks a bank ahead of
  an older one that holds it cannot occur, because a quad takes every bank
  that a source ahead of it holds. The gating runs test the reachable form, a
  newer quad that holds a bank only by taking it.
- In the RTL comparison of the sign-off run, 682 of 18,358 compare points rest
  on random cycles rather than proof. The project's own proof of the routed
  netlist is complete.
- Checkouts of the release 1.0, 1.1 and 2.0 commits fail the sign-off's lock
  item, because the lock holds files that came later (`signoff lock` read
  LOCK FAIL at each when release 3.0 was made). Every other item of their
  sign-off stands as released. The release 3.0 commit reads LOCK PASS.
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
| `make handoff` | every layout stage, then the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC for each corner (the functional mode for each speed grade, and the shift mode) and pin order into `build/handoff/`, each read back, and every LEF pin compared with release 3.0's |
| `make own-checks`, `make check-faults`, `make handoff-faults` | the project's own checks on the routed layout, and each on its bad inputs |
| `make hold-cells`, `make port-correlation` | the hold repair's cells by the pins that they delay, and the layout's port path slacks against a sign-off run of the 1.20 GHz grade |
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
