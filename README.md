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

![Routed layout](runs/zrop_route.png)

The design is signed off. `signoff run signoff/zrop.toml` ended in
**SIGNOFF PASS** (28 checks passed, six not applicable) on the layout of
commit b113b0c, run `write_dirty` (run record Run 06 in `runs/`), and the
project's own checks pass on the same layout. That run follows one RTL change
after the freeze (a slot is marked dirty only when a quad writes it) and the
fixing of the outline. A fresh clone of commit e331343, which adds the
recorded figures, rebuilt the layout with `make signoff` and passed every
check, the record included. The earlier signed-off layout of commit 588e38d
(Run 04) was likewise rebuilt byte for byte (Run 05). The RTL is frozen
(the Quilt-ZROP design plan, section RTL freeze). What remains open is listed
under Open items.

## Targets and results

Every figure below comes from commit b113b0c. Sign-off figures are from run
`write_dirty`, and "own" marks a figure of the project's own checks
(`make own-checks`) on the same layout (both sets of summary lines are kept
in `runs/` beside the record). SRAM power, IR drop and paths through the
SRAMs rest on a typical-only SRAM model and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | 943 ps, setup slack >= 0 | +31.7 ps (TT +167.0, FF +218.7), TNS 0 | sign-off slack |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +11.6 ps at FF, +31.9 ps at SS | sign-off slack |
| ring_clk and the scan shift mode | 10 ns | met, shift setup +650.3 ps and hold +11.6 ps | sign-off slack |
| port budgets from the mean clock arrival | quad 470, res 380, L2 510, bcast 330, ring 4000 ps | met, port register skew 38.3 ps | sign-off sdc, slack, clocks |
| clock insertion delay, every corner | <= 350 ps | 255.0 ps SS, 194.9 TT, 165.0 FF | own |
| clock skew, every corner | <= 80 ps | 58.0 ps SS, 45.7 TT, 42.5 FF | own |
| abutment pair at SS (north input to register, register to south output) | <= 330 ps each | 328.1 ps and 191.9 ps | own |
| seam hold with 40 ps neighbour skew, SS and FF | > 48 ps | 156.6 ps (FF, ring) | own |
| Liberty models against flat extracted timing | within 10 ps on every port path | 1.1 ps worst of 1,742 paths per corner | own |
| north and south pins | identical offsets, layers, widths | 48 pairs match | own |
| SLVT share | <= 32% of cells | 7.2% | own |
| utilization | 56% | 55.97% | sign-off placement |
| outline | rectangle, aspect <= 2:1 | 100.224 x 144.000 um, 14,432 um2, aspect 1.44 | sign-off placement |
| signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | sign-off routing |
| static IR drop per rail | <= 2% (macro share 1%) | 0.96% (6.7 mV) at the SRAM Liberty power | sign-off ir (estimate) |
| tile-hit throughput | 1 quad per cycle | 1.000 | bench workload |
| tile-hit latency | <= 8 cycles | 4 | bench workload |
| placed cells | about 50,000 (estimate) | 40,151 cells and 8 SRAMs, 16 lanes | sign-off placement |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS pass | sign-off |
| power at the workload | none | 65.7 mW, 46.8 mW of it in the SRAMs | sign-off power (estimate) |
| routed netlist against the RTL | proved equal | equivalent with scan_en held at 0 (`make equivalence-final`) | own |
| flat timing across a hierarchy | | not applicable, because the macro is one flat level | |
| bench coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 99.7%, 99.5%, 30 of 30, 19 of 20 | sign-off |

## Open items

- DRC ran on 36 of 165 windows of 10 um, as the sign-off command samples a
  die of this size, and the kit's deck is the flow's. LVS traces metal and
  vias to the cells' pins and extracts no devices, because ASAP7 has no LVS
  deck. The SRAM is a black box in the GDS: its layout does not exist.
- Every SRAM figure (read and write timing, power, IR drop) rests on the
  typical-only model with a 10% derate.
- One mutant survives, `valid[5]` stuck at 1 where a clear sets the flags of a
  slot. An invalid slot's flags are read only after the fill that validates it
  has cleared them, so no test at the ports can see it. They are not held at
  zero either, because a flush leaves them set, and a check of the rule that a
  clear flags valid slots only would have to reach inside the design, which
  the bench must not do (the Quilt-ZROP design review, row R16).
- The message model checks quads that only test, and so leave their slot
  clean, with commits left out, because with both it ran past five minutes.
- In the RTL comparison of the sign-off run, 654 of 18,218 compare points rest
  on random cycles rather than proof.
- The north-input-to-register path of the broadcast pins uses 328.1 of its
  330 ps at SS. Hold repair against the -40 ps minimum input delay adds delay
  there, which is slower at SS. It meets the budget with little margin.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest.

| command | what it does |
|---|---|
| `make ci` | the test command, which runs model tests, bench with mutants and coverage, flow through placement, equivalence, early sign-off and floorplan checks |
| `make bench` | the bench on the RTL through the sign-off command |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make signoff` | every stage to GDS, the whole sign-off run, the project's own checks and the equivalence of the routed netlist (outside CI) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order into `build/handoff/` |
| `make model` | the Murphi models (outside CI, needs the Debian package `rumur`) |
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
| `tests/cases/` | inputs that the project writes itself |
