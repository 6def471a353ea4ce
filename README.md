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

![Routed layout of releases 4.0 and 4.0.1: the eight SRAMs in the middle, the spare cell groups as yellow squares, the bank clock gates circled, and the memory test's placement region shaded over the east strip](runs/zrop_4_0.png)

This is **release 4.0.1** (Quilt-ZROP release 4.0.1 in `doc/`), built from
commit c756d47, which also holds its sign-off record. Every instance tests
its own eight tile cache banks: a ring write to BIST_CTRL starts a March C-
test over two backgrounds and a mask element at the functional clock, and
BIST_RESULT returns done, one fail bit per bank and the first failing row and
bank (Quilt-ZROP interface, section Memory test). Release 3.2's write-back
(broadcast op 3) is part of the sources. Release 4.0.1 is release 4.0 with
the memory test's open cases run: resets across its request handshake, the
message model's traces as bench checks, the pipeline model on the final
sources, scan followed by both resets on the routed netlist, DRC over the
die and further mutant draws. Its RTL, constraints and layout scripts are
release 4.0's, and its final layout is release 4.0's file byte for byte, so
the GDS, LEF, models and every figure of the macro are release 4.0's. Ports,
pins, outline, SRAMs, both speed grades and every limit stay, and every LEF
pin equals release 3.0's. Its figures come from run `release_4_0_1` (run
record Run 33 in `runs/`), in which a clean checkout of c756d47 passed `make
signoff` (exit 0, without `--record`) with **SIGNOFF PASS** for `zrop`
(943 ps) and `zrop-1200` (833 ps), the eight own checks with the scan shift
of every chain and the scan and reset check, the equivalence proof of the
routed netlist against the RTL and the fault copies, then the sign-off
command's release run of both grades and `make handoff`, which builds every
view and reads each back. Commits after c756d47 change only documents, run
records, the order in which CI runs its steps and the reason text of the
broadcast count's crossing entry in the sign-off configuration. After that
change a clean checkout of b46b9f0 passed `make signoff` again with SIGNOFF
PASS for both grades and the same final layout and figures (run
`interface_text`, run record Run 34).

Each release is rebuilt with `make signoff THREADS=8` and `make handoff` in a
clean checkout of its record commit in the table below. The record commit holds
the same sources as the release commit and a `runs/signoff.csv` with that
release's own figures, so the sign-off command's record item (the run's main
figures within 2% of `runs/signoff.csv`) passes without `--record`. For
releases 3.1, 3.2 and 4.0 the release run wrote the record after the release
commit (their run records say so), so a plain `make signoff` of the release
commit compares against the figures of the release before. A clean checkout of
16abc22 failed the record item in that way on both grades (`synth_cells`
32,384 against 31,273, `excepted_endpoints` 892 against 804,
`wire_length_um` 3.287e5 against 3.102e5). Their record commits differ from
the release commits only in documents, run records and, for 3.2, the open list
(`git diff --name-only`). The runs of the other releases compared the record
held in their own release commit and passed.

| release | release commit | record commit | what it is |
|---|---|---|---|
| 1.0 | 0ae5e49 | 0ae5e49 | first signed-off macro |
| 1.1 | 0a49d4d | 0a49d4d | discard broadcast as a functional ECO |
| 2.0 | 681ffab | 681ffab | bank clock gating |
| 3.0 | 2810331 | 2810331 | 1.20 GHz speed grade |
| 3.1 | 47fd762 | 4c7ea95 | spare cells, chains along the clock tree |
| 3.2 | 855665d | b3a75e3 | write-back as a metal-only change on 3.1 (b3a75e3 also lists the open proof in `tb/pending`) |
| 3.2.1 | 304d8f8 | 304d8f8 | the complete proof of that change |
| 4.0 | 16abc22 | e07ebfa | memory test, write-back in the sources |
| 4.0.1 | c756d47 | c756d47 | the memory test's open cases run, release 4.0's layout |

The metal-only change stage, its patches in `eco/` and its proofs stay at the
commits of releases 3.2 and 3.2.1. What remains open is listed under Open
items.

## Targets and results

Every figure below comes from run `release_4_0_1` of commit c756d47, and
equals run `release_4_0`'s, since the layout is the same file. "own"
marks a figure of the project's own checks on the same layout, and the
summary lines are kept in `runs/`. SRAM power, IR drop and paths through the
SRAMs rest on a typical-only SRAM model and are estimates.

| target | limit | 1.06 GHz (`zrop`, 943 ps) | 1.20 GHz (`zrop-1200`, 833 ps) | source |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | setup slack >= 0 | +159.4 ps (TT +234.2, FF +267.7) | +49.4 ps (TT +124.2, FF +157.7) | sign-off slack |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +10.2 ps at FF, +23.2 at SS | +10.2 ps at FF, +23.2 at SS | sign-off slack |
| ring_clk and the scan shift mode | 10 ns | met, shift setup +609.1 ps, hold +10.2 ps | the same mode | sign-off slack |
| period of the grade | 943 ps (locked, longest) | 943 ps | 833 ps, goal at most 0.833 ns | sign-off goals |
| port budgets from the mean clock arrival | quad 470, res 380, L2 510, bcast 330, ring 4000 ps | met | met | sign-off sdc, slack |
| port registers from the mean arrival, every corner | 5% of the period | 20.5 ps of 47.2 (TT 16.5, FF 14.7) | 20.5 ps of 41.6 | sign-off clocks |
| power at the workload run, memory test idle | 43.0 mW (1.06 GHz) | 39.60 mW | 43.80 mW | sign-off power (estimate) |
| energy per cycle | 40.5 pJ (1.20 GHz) | 37.35 pJ | 36.49 pJ | sign-off goals (estimate) |
| static IR drop, worst rail | <= 2% (macro share 1%) | 0.71% (4.95 mV) | 0.78% (5.49 mV) | sign-off ir (estimate) |
| memory test time, boundary to done | <= 8,192 cycles, the same at both grades | 3,077 cycles, 2.90 us | 3,077 cycles, 2.56 us | bench (`bist_count`), reference model |
| memory test faults | one fault of each of eight kinds in one bank, found in that bank at the predicted row | the 24 faults of the list (2 to 4 of each kind) and the stuck cell of run `ring`: each exactly its bank's fail bit, with the row and bank that the reference model predicts | the fault runs use the bench's 943 ps; the fault-free count is also checked at 833 ps | bench, reference model |
| clock insertion delay, every corner, SRAM pins counted | <= 350 ps | 239.3 ps SS, 184.2 TT, 155.9 FF | same tree | own |
| clock skew, every corner, SRAM pins counted | <= 80 ps | 46.8 ps SS, 36.9 TT, 32.7 FF | same tree | own |
| abutment pair at SS (north input to register, register to south output) | <= 330 ps each | 165.0 ps and 182.7 ps (broadcast) | same layout | own |
| seam hold with 40 ps neighbour skew, SS and FF | > 48 ps | 121.6 ps (FF, ring) | same layout | own |
| Liberty models against flat extracted timing | within 10 ps on every port path | 1.2 ps worst of 1,742 paths per corner | one set of models | own |
| north and south pins, and the pins of release 3.0 | identical offsets, layers, widths | 48 pairs match; every LEF pin equals release 3.0's | one LEF | own |
| SLVT share | <= 32% of cells | 19.5% | same layout | own |
| utilization | 56% +- 0.5 points | 56.38% | same layout | own |
| area by part | test counted before its RTL; at least 20 um2 from the hold repair | memory test 86.3 um2 (91 registers, 585 gates), hold cells 91.2 um2 (202.5 in release 3.2), spares 154.3 um2 | same layout | own (`make area-breakdown`, `make hold-cells`) |
| scan chains | core chains within 1% of their mean, ends within the port register spread | 786, 780, 782, 782, 782, 786, 780 and 281 (ring); every chain shifted through | same layout | own |
| outline | 14,432 to 14,433 um2, aspect <= 2:1 | 100.224 x 144.000 um, 14,432.3 um2, aspect 1.44 | same | sign-off goals |
| signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | same | sign-off routing |
| tile-hit throughput | 1 quad per cycle | 1.000 | 1.000 | bench workload |
| tile-hit latency | <= 8 cycles | 4 | 4 | bench workload |
| placed cells | about 50,000 (estimate) | 39,096 cells and 8 SRAMs, 16 lanes | same | sign-off placement |
| DRC, LVS, routing | clean | 0 router and DRC violations, LVS pass; DRC has checked 141 of the die's 165 windows over 20 draws (run drc_windows) | same | sign-off |
| routed netlist against the RTL | proved equal | `make equivalence-final`: EQUIVALENT; sign-off equiv and rtl pass | same netlist | own, sign-off |
| write-back in the sources | function of release 3.2 | synthesis proved equal to release 3.2's patched synthesis register by register (`make fold-equivalence`, run fold) | | own |
| hand-off views | readable without this repository's tools | every view read back by another tool (`make handoff`); all 877 LEF pins equal release 3.0's; the nine constraint files read back in OpenSTA at their corner within 0.001 ps of the source through every port, against 1.0 ps | | own |
| bench coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 99.8%, 99.6%, 28 of 30, 20 of 20; draws of seeds 2 to 5: 29, 29, 29, 30 of 30 and 20, 19, 18, 19 of 20 | the same bench | sign-off |
| fault copies | a bench that fails each rejected rule | write-back 10 of 10, memory test 7 of 7, pipeline model rules 6 of 6, mutant copies 4 of 4, pulse count 6 of 6, scan and reset 1 of 1 | | own (`make writeback-faults`, `make bist-faults`, `make test-faults`, `make mutant-faults`, `make pulse-faults`, `make fault-scan-reset`) |
| scan, then both resets, on the routed netlist | no test runs, BIST_RESULT reads 0, STATUS idle | 20 of 20 runs pass (four loads, two reset sequences and the core reset alone, at 943 and 833 ps) | same netlist | own (`make check-scan-reset`) |
| flat timing across a hierarchy | | not applicable, because the macro is one flat level | | |

## Open items

- The memory test's area came to about 90 um2 in synthesis and 86.3 um2 of
  registers and exclusive gates in the layout, against the plan's count of
  76.4 um2 made before the RTL, which left out the 27 flops that carry each
  read from issue to its compare (Quilt-ZROP release 4.0, section Area).
- The hold repairs no longer pad ends that already meet the 10 ps margin
  against coupling and variation, which no limit asks for and sign-off does
  not time (run record Run 30). Hold slack therefore sits closer to the margin
  than in release 3.2 (+10.2 ps at FF against +12.8).
- The check that the ring side's copy of the test result never loads while
  its request is 1 reads the RTL through probes bound into the memory test
  modules. It runs in every simulation that make runs and in the sign-off's
  extra bench, but not in the sign-off's acceptance bench, whose design check
  refuses a bound module, nor on netlists or mutants, where the handshake
  runs judge the ports alone.
- The handshake runs sweep resets over a request on an idle slice. A ring
  reset that loses a test because quads or broadcasts hold B back is not
  run, and that half of the specification's sentence rests on the RTL.
- `make model` runs commits with one quad per tile, and the pipeline model
  with one tile, no eviction on a miss and the write-back as one step, in
  3 min 54 s. The two-quad commit run and the pipeline model's discards are in
  `make model-earlier` (Quilt-ZROP model checking).
- The first failing row of a mask bit that never writes depends on the
  bank's contents before the test, so the fault list runs that kind from zero
  contents. The fail bit and bank do not depend on them.
- The order of a commit and a broadcast that both waited for a test cannot be
  seen at the ports, since every slot is invalid after the test; the bench
  checks that both follow the test.
- The sign-off structure check reports no constant output among the unused
  combinational spares (inputs tied low, each output on a net that nothing
  reads), and it fails an allow entry that names them as matching nothing. The
  spares therefore stand in no allow entry, and the reason is a comment in the
  sign-off configuration (run record Run 22).
- Chain 7 (the ring chain, 281 flops) has an odd number of flops and returns
  the scan pattern inverted. The integration notes list the chains, and `make
  check-scan-shift` checks each with its inversion.
- In the layout stages the outputs keep one reference register, which the
  layout tool reads a few ps harsher than sign-off (run record Run 22).
- The hand-off constraints are written and read back in OpenSTA only, since
  they must time every port as OpenSTA times the source constraints. They are
  the one view without a read-back by a second tool.
- DRC checks a sample of 36 of the die's 165 windows in a run. Twenty draws
  on the release layout checked 141 windows with no marker outside the rules
  that stock blocks break. The 24 never drawn lie over the SRAM pair, where
  no standard cell stands, or hold few cells (run record Run 32). The kit's
  deck is the flow's. LVS traces metal and vias to the cells' pins and
  extracts no devices, because ASAP7 has no LVS deck. ASAP7 has no antenna
  rules. The SRAM is a black box in the GDS: its layout does not exist, and
  the chip's merge must fill it.
- Every SRAM figure (read and write timing, power, IR drop) rests on the
  typical-only model with a 10% derate.
- Mutants that survive the bench: `filled[2]` stuck at 0, which is not
  visible at the ports, and `write_mask[20]` of bank 0 stuck at 1 in the
  quad's non-zero term, which only adds clock pulses and fails the pulse count
  (`make pulse-faults`). The draws of seeds 2 to 5 leave survivors that are
  equivalent, reach no port or only add pulses. One of them, the ring reset
  held on the ring side's done-seen register, is judged equivalent by
  reasoning, since the sign-off's proof of it did not finish (Quilt-ZROP bank
  clock gating tests, section Draws of seeds 2 to 5 on release 4.0).
- The gating runs and the memory test runs count in the sign-off's bench,
  coverage and mutants as an extra bench, because the bench takes at most
  twelve runs. The sign-off command's release run leaves an extra bench out,
  so there the two design runs that end with a test carry the memory test.
- The exact edge of the broadcast count after a write-back is checked for a
  write-back of no tile on an idle slice only. With dirty slots the count
  moves at the second edge after the last tile write-back, which no case
  pins, and other counts are checked by reading STATUS (Quilt-ZROP
  write-back tests, section Not checked).
- Four more statements of the interface were written from the RTL and no
  bench check pins them at their edge: a second flush, clear or discard
  sampled at the edge at which the first is complete or acts counted as a
  new one (the write-back's case is checked), STATUS reading 0 at the
  fourth `ring_clk` edge after a ring reset (the third is checked), the
  boundary of a memory test on an idle slice (measured at the same edge by
  the handshake runs, not judged), and a count read just after a core reset.
  The bench checks the hop of every ring slot, idle ones too, and judges
  each ring read around a ring reset's fall by the two-edge rule.
- The lock holds the specification's limits only. Checkouts of every release
  commit, 1.0 to 3.2.1, read LOCK PASS against it.
- The LEF carries no antenna figures.
- After scan, a core reset alone with the memory test request left pending
  runs a test that nobody wrote, as design review R41 says, and at its end
  BIST_RESULT reads done with the fields that scan left in the copy for one
  `ring_clk` cycle before the result is copied. The specification requires
  both resets after scan and gives no outcome for a core reset alone. `make
  check-scan-reset` shows that read and does not fail on it.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs the simulation steps and the layout steps as two lanes side by side,
four threads each, and took 938 s from a clean clone of 524adcb (the same 20
steps one after another took 1,436 s).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with mutants and coverage, the gating runs, the pulse count and its bad cases, the gating faults, the pipeline rules' fault copies, the vector check, the fault list check, the write-back faults, the memory test runs and fault copies, the edge case runs and the mutant copies, flow through the clock tree stage, equivalence, early sign-off of both grades, floorplan checks and the scan chain check |
| `make bench` | the bench on the RTL through the sign-off command |
| `make gating-runs`, `make gating-cases` | the bank clock gating runs in the simulator, and their vectors written again |
| `make pulse-count`, `make pulse-faults`, `make gating-faults` | each bank's clock pulses in every run against the plan's rules, the count on its bad cases, and `gating_model` on RTL copies that follow the pipeline model's rejected rules |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make signoff` | every stage to the GDS, the whole sign-off run of each speed grade (`zrop` at 943 ps, then `zrop-1200` at 833 ps), the project's own checks, the scan and reset check's fault copy, the equivalence proof, the power by group, the write-back faults, the area breakdown and the hold cells |
| `make writeback-faults`, `make cases-check` | the bench on ten RTL copies that each break one write-back rule, and the bench vectors against the generator's |
| `make bist-runs`, `make bist-cases` | the memory test runs on the RTL with each bank's clock pulses counted, and their vectors written again from the generator |
| `make bist-faults` | the bench on RTL copies of the memory test that each break one rule (bank 3's fail bit never set, mask element left out, done one cycle late) |
| `make edge-runs`, `make edge-cases`, `make mutant-faults` | the edge case runs (bounds, rounding ties, commit pending) in the simulator, their vectors written again, and the bench on RTL copies that each carry a sign-off mutant that one of these runs or the fault list was written to catch |
| `make bist-faults-check`, `make bist-fault-list` | the memory test's fault list against the reference model's, and the list written again |
| `make area-breakdown` | the routed layout's cell area by part: memory test registers and gates, hold cells, spares |
| `make fold-equivalence` | release 3.2's patched synthesis, built in a clean copy of 855665d, against the synthesis of the folded sources at a6c44d6, register by register |
| `make handoff` | every layout stage, then the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC for each corner (the functional mode for each speed grade, and the shift mode) and pin order into `build/handoff/`, each read back, and every LEF pin compared with release 3.0's |
| `make own-checks`, `make check-faults`, `make handoff-faults` | the project's own checks on the routed layout, and each on its bad inputs |
| `make check-scan-reset`, `make fault-scan-reset` | every flop of the routed netlist loaded through the chains, then both resets or the core reset alone, at 943 and 833 ps, and the same on a netlist copy whose memory test request takes no ring reset, which must fail |
| `make hold-cells`, `make port-correlation` | the hold repair's cells by the pins that they delay, and the layout's port path slacks against a sign-off run of the 1.20 GHz grade |
| `make model`, `make model-earlier` | the Murphi message and pipeline models on the release 4.0 sources, and the rejected rules of earlier releases with the largest passing runs (outside CI, needs the Debian package `rumur`) |
| `make test-faults` | `gating_test` on RTL copies that follow the pipeline model's rejected memory test and write-back rules, each of which must fail it |
| `make drc-windows DRC_RUNS="NAME=FOLDER ..."`, `make fault-drc-windows` | the die windows that sign-off DRC runs checked, placed from each run's window clips, with their union, and the same on a report without its sample note, which must fail |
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
| `doc/` | interface specification, plan, design review, integration notes, model checking, bench pages and release notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the project's tools |
| `tests/` | the gating and memory test runs' generators and run lists, and the memory test's fault list; `tests/cases/` holds the bench vectors, the fault copies and the bad inputs of the project's own checks |
