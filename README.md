# Quilt-ZROP

Quilt-ZROP is the depth-stencil test slice of a GPU render backend. It takes
2x2 pixel quads at 4x MSAA from the rasterizer crossbar, interpolates or
receives the depth of each of the 16 samples, runs the depth bounds, stencil
and depth tests against an eight-tile D24S8 cache in eight 128x64 SRAMs, and
sends the mask of passing samples to the color backend. Tiles move to and from
L2 over a 256-bit fill and evict port, render state arrives over a register
ring on its own clock, and flush, clear, discard and write-back broadcasts pass
down each column. The block is hardened once as an ASAP7 macro and placed 24
times on the chip, in four columns of six abutted instances.

![Routed layout of release 3.2, the 30 spare cells that the write-back change uses ringed in yellow](runs/zrop_3_2.png)

The main branch is on its way to **release 4.0**, which adds a memory test
of the eight tile cache banks, started and read over the register ring
(Quilt-ZROP interface, section Memory test), on a new base layout with the
outline, pins, SRAMs, speed grades and limits of release 3.1. Release 3.2's
write-back (broadcast op 3: every valid dirty slot is written to L2 and
marked clean, and the slices keep their tiles) is now part of the sources,
so `make` builds it as ordinary logic, and `make fold-equivalence` proves the
synthesis of the folded sources equal to release 3.2's patched synthesis.
Release 4.0 is not signed off yet; the state of its work is under Open items.

The last signed-off release is **release 3.2.1**, commit 304d8f8, on the
layout of release 3.2: the write-back made in metal only on the release 3.1
routed database with 30 of its spare cells, twelve masks (M2 to M7, V1 to
V6), with the complete proof of the change. Its figures below come from run
`release_3_2_1` (run record Run 28 in `runs/`), in which a clean checkout of
304d8f8 passed `make signoff` (exit 0) with **SIGNOFF PASS** for `zrop`,
`zrop-1200`, `zrop_writeback` and `zrop_writeback-1200`, the seven own
checks on both layouts and every own proof, then the sign-off command's
release run of both change configurations and `make handoff`.
Releases 1.0, 1.1, 2.0, 3.0, 3.1, 3.2 and 3.2.1 are rebuilt from their own
commits, 0ae5e49, 0a49d4d, 681ffab, 2810331, 47fd762, 855665d and 304d8f8,
with `make signoff THREADS=8` and `make handoff` in a clean checkout of each.
The metal-only change stage, its patches in `eco/` and its proofs stay at
the commits of releases 3.2 and 3.2.1.

## Targets and results

Every figure below is of the release 3.2 layout and comes from run
`release_3_2_1` of commit 304d8f8; the targets are those of release 4.0 too.
The make targets that it names are those of that commit. "own" marks a figure of the project's own checks (`make
writeback-own-checks`, `make writeback-slacks`) on the same layout, and the
summary lines are kept in `runs/`. SRAM power, IR drop and paths through the
SRAMs rest on a typical-only SRAM model and are estimates.

| target | limit | 1.06 GHz (`zrop_writeback`, 943 ps) | 1.20 GHz (`zrop_writeback-1200`, 833 ps) | source |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | setup slack >= 0 | +144.3 ps (TT +222.5, FF +261.3) | +34.3 ps (TT +112.5, FF +151.3) | sign-off slack |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +12.8 ps at FF, +36.7 at SS | +12.8 ps at FF, +36.7 at SS | sign-off slack |
| ring_clk and the scan shift mode | 10 ns | met, shift setup +657.1 ps, hold +12.8 ps | the same mode | sign-off slack |
| period of the grade | 943 ps (locked, longest) | 943 ps | 833 ps, goal at most 0.833 ns | sign-off goals |
| port budgets from the mean clock arrival | quad 470, res 380, L2 510, bcast 330, ring 4000 ps | met | met | sign-off sdc, slack |
| port registers from the mean arrival, every corner | 5% of the period | 25.4 ps of 47.2 (TT 19.9, FF 17.5) | 25.4 ps of 41.6 | sign-off clocks |
| power at the workload run | 43.0 mW (1.06 GHz) | 38.99 mW | 43.13 mW | sign-off power (estimate) |
| energy per cycle | 40.5 pJ (1.20 GHz) | 36.77 pJ | 35.92 pJ | sign-off goals (estimate) |
| static IR drop per rail | <= 2% (macro share 1%) | 0.75% (VDD), 0.71% (VSS) | 0.83% (VDD, 5.83 mV), 0.80% (VSS) | sign-off ir (estimate) |
| metal-only change on release 3.1 | base layers, pins, pin order, outline and clock tree kept; no cell added, removed, moved or resized | 0 changes of each kept item; 0, 0, 0, 0 cells | same layout | sign-off frozen |
| nets rerouted by the change | at most 110 (first routing 93, a fifth of room) | 86 (83 touched, 3 neighbours) | same layout | sign-off frozen |
| spare cells of the change | every gate a spare, within reach | 30 of 1,512 in 12 groups, farthest 18.0 um from its pins, at most five levels in series | same layout | own (`make writeback-edits`) |
| slack at the patched D pins, 833 ps, register paths | >= 0 | | +112.7 ps setup at SS (`quad_ready`; +148.8 before), +35.6 ps hold at FF | own |
| masks that the revision costs | | 12 of 38 GDS layers: M2 to M7 and V1 to V6 | same layout | own (`make metal-change-layers`) |
| clock insertion delay, every corner, SRAM pins counted | <= 350 ps | 250.0 ps SS, 193.3 TT, 163.7 FF | same tree | own |
| clock skew, every corner, SRAM pins counted | <= 80 ps | 45.8 ps SS, 39.3 TT, 36.8 FF | same tree | own |
| abutment pair at SS (north input to register, register to south output) | <= 330 ps each | 173.5 ps and 213.5 ps (broadcast) | same layout | own |
| seam hold with 40 ps neighbour skew, SS and FF | > 48 ps | 121.3 ps (FF, ring) | same layout | own |
| Liberty models against flat extracted timing | within 10 ps on every port path | 0.8 ps worst of 1,742 paths per corner | one set of models | own |
| north and south pins, and the pins of release 3.0 | identical offsets, layers, widths | 48 pairs match; all 877 LEF pins equal release 3.0's | one LEF | own |
| SLVT share | <= 32% of cells | 15.4% | same layout | own |
| utilization | 56% +- 0.5 points | 55.95% | same layout | own |
| scan chains | core chains within 1% of their mean, ends within the port register spread | 772, 778, 770, 769, 776, 774, 775 and 254 (ring), as release 3.1; every chain shifted through | same layout | own |
| outline | 14,432 to 14,433 um2, aspect <= 2:1 | 100.224 x 144.000 um, 14,432.3 um2, aspect 1.44 | same | sign-off goals |
| signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | same | sign-off routing |
| tile-hit throughput | 1 quad per cycle | 1.000 | 1.000 | bench workload |
| tile-hit latency | <= 8 cycles | 4 | 4 | bench workload |
| placed cells | about 50,000 (estimate) | 39,249 cells and 8 SRAMs, 16 lanes | same | sign-off placement |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS pass | same | sign-off |
| routed netlist against the patched RTL | proved equal | `make writeback-equivalence-change` proves it equal to the patched synthesis register by register (EQUIVALENT, 13,072 compare points), and `make writeback-equivalence-synth` proves that synthesis equal to the patched RTL (EQUIVALENT); a change without the valid bits' end term fails the first proof (`make writeback-equivalence-fault`); sign-off equiv and rtl pass | same netlist | own, sign-off |
| hand-off views | readable without this repository's tools | every view of the changed layout read back by another tool (`make handoff`); the nine constraint files read back in OpenSTA at their corner within 0.001 ps of the source through every port, against 1.0 ps | | own |
| bench coverage and mutants, patched bench on the patched RTL | 90% lines and branches, 26 of 30 and 14 of 20 | 99.8%, 99.5%, 28 of 30, 19 of 20 | the same bench | sign-off |
| write-back faults | a bench that fails each rejected rule | 10 of 10 RTL copies fail (R36, R37, R38, port reopened, invalidate, lost flush, merge window, count one edge early, count one edge late, busy without the pending bit) | | own (`make writeback-faults`) |
| flat timing across a hierarchy | | not applicable, because the macro is one flat level | | |

Release 3.1 itself (`zrop`, `zrop-1200`) is signed off in the same run with
the figures of its release note (Quilt-ZROP release 3.1).

## Open items

- The write-back's bench cases are now in `tb/` and run on the RTL. The exact
  edge of the count is checked for a write-back of no tile on an idle slice
  only, with ring edges placed on either side of it, and rests on the
  specification's statement that the synchronizers sample the core's count
  register directly. Every other count is checked by reading STATUS until it
  moves, which a count one edge late also meets. The write-back fault copies
  run at 943 ps only (Quilt-ZROP write-back tests, section Not checked).
- `make model-writeback` runs the message model's runs only, in 3 min 48 s:
  the release 3.1 list with its pipeline runs takes 6 min 32 s, so the
  pipeline runs and the ten older rejected runs stay in `make model`. Its
  two-slot run leaves out second broadcasts (98 s with them, run once by
  hand). The model has no cycles, so the edges of the start and the merge are
  left to the bench (Quilt-ZROP model checking, section Release 3.2).
- The list of the change's registers comes from simulating the two netlists
  on 4,096 random words; 1,024 words found only 4 of the 13. The equivalence
  checker stops at the first differences when it compares the two
  syntheses, so it gives no complete list. The list only guides the patch;
  the two proofs of the change decide that the changed layout equals the
  patched RTL.
- The proof of the changed layout pairs its registers with the patched
  synthesis. Its reference is a copy of that synthesis with the 82 unused
  spare flops added, each tied and with no load, because a proof that pairs
  registers leaves them without a partner otherwise. It holds `scan_en` at 0
  and does not look for glitches on clocks and resets, as every proof of the
  project (plan, section Equivalence of the change).
- The router moved three nets that no edit touched (no clock net), within
  the nets_rerouted goal. The goal of 110 comes from the first routing (93
  nets, with the reset taken from the reset register's output), not from the
  released one.
- `make writeback-slacks` times register paths only: its session reads the
  constraints before the clocks are propagated, so port paths count from an
  ideal clock there (it read -87.3 ps of hold at `quad_ready`'s port path).
  Sign-off times the port paths.
- The sign-off structure check reports no constant output among the unused
  combinational spares (inputs tied low, each output on a net that nothing
  reads), and it fails an allow entry that names them as matching nothing. The
  spares therefore stand in no allow entry, and the reason is a comment in the
  sign-off configuration (run record Run 22).
- Chains 3 and 6 have an odd number of flops (769 and 775) and return the
  scan pattern inverted. The integration notes list the chains and which
  invert, and `make check-scan-shift` checks each with its inversion.
- In the layout stages the outputs keep one reference register, which the
  layout tool reads a few ps harsher than sign-off (run record Run 22).
- The hand-off constraints are written and read back in OpenSTA only, since
  they must time every port as OpenSTA times the source constraints. They are
  the one view without a read-back by a second tool.
- DRC ran on a sample of 10 um windows, as the sign-off command samples a die
  of this size, and the kit's deck is the flow's. LVS traces metal and vias to
  the cells' pins and extracts no devices, because ASAP7 has no LVS deck.
  ASAP7 has no antenna rules, so the change's new wires have no antenna
  check. The SRAM is a black box in the GDS: its layout does not exist, and
  the chip's merge must fill it.
- Every SRAM figure (read and write timing, power, IR drop) rests on the
  typical-only model with a 10% derate.
- Mutants that survive the bench: `write_mask[20]` of bank 0 and
  `bank_read[3]` stuck at 1 only add clock pulses and fail the pulse count
  (`make pulse-faults`); `filled[2]` stuck at 0, `filled[0]` stuck at 1,
  `valid[4]` and `valid[5]` stuck at 1 are equivalent or not visible at the
  ports (Quilt-ZROP write-back tests, section Results on the patched RTL, and
  Quilt-ZROP bank clock gating tests, section Mutants). The default draw mutates none of the write-back's own logic,
  which `make writeback-faults` tests instead.
- The gating runs count in the sign-off's bench, coverage and mutants as an
  extra bench, because the bench takes at most twelve runs. The sign-off
  command's release run leaves an extra bench out.
- In the RTL comparison of the sign-off run, some compare points rest on
  random cycles rather than proof (run record Run 26). The project's own
  proofs, `make equivalence-final` for release 3.1 and the two proofs of the
  change, each ended EQUIVALENT in run `release_3_2_1`.
- The lock now holds the specification's limits only. Checkouts of every
  release commit, 1.0 to 3.2.1, read LOCK PASS against it.
- The LEF carries no antenna figures.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with mutants and coverage, the gating runs, the pulse count and its bad cases, the gating faults, the vector check, the write-back faults, flow through the clock tree stage, equivalence, early sign-off of both grades, floorplan checks and the scan chain check |
| `make bench` | the bench on the RTL through the sign-off command |
| `make gating-runs`, `make gating-cases` | the bank clock gating runs in the simulator, and their vectors written again |
| `make pulse-count`, `make pulse-faults`, `make gating-faults` | each bank's clock pulses in every run against the plan's rules, the count on its bad cases, and `gating_model` on RTL copies that follow the pipeline model's rejected rules |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make signoff` | every stage to the GDS, the whole sign-off run of each speed grade (`zrop` at 943 ps, then `zrop-1200` at 833 ps), the project's own checks, the equivalence proof, the power by group and the write-back faults |
| `make writeback-faults`, `make cases-check` | the bench on ten RTL copies that each break one write-back rule, and the bench vectors against the generator's |
| `make fold-equivalence` | release 3.2's patched synthesis, built in a clean copy of 855665d, against the synthesis of the folded sources at a6c44d6, register by register |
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
| `tb/` | the acceptance bench, its vector generator, behavioural SRAM and clock-gate models |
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
