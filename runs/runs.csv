run,date,record,stage,die_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
trial_netlist,2026-12-23,01_trial_netlist.rst,place,80.784x152.280,43.6,0,,0 over 100% (15 gcell edges at 101% of derated capacity),,7330,62.4,"slow corner only, ideal clocks"
trial_netlist_draft_route,2026-12-23,02_clock_tree.rst,route,80.784x152.280,13.8,0,10.4,0,0,7752,65.7,"draft tree and route, slow corner only"
corners_draft_tree,2026-12-23,02_clock_tree.rst,cts,102.168x144.000,3.5,0,10.0,,,7882,55.6,"SS and FF; draft tree, 5091 hold cells, SS skew 183 ps"
gates_at_registers,2026-12-23,02_clock_tree.rst,cts,102.168x144.000,25.9,0,9.9,,,7939,56.0,"clock gates moved to their registers; tap trees 90 ps apart, SS skew 157 ps"
trunk_spines_taps,2026-12-23,02_clock_tree.rst,route,102.168x144.000,17.5,0,4.8,0 (954 edges over adjusted capacity),0,7817,55.1,"plan's trunk, taps balanced per spine; routed SS skew 73 ps"
first_signoff,2026-12-23,03_first_signoff.rst,signoff,101.304x144.000,34.4,0,11.3,0 (1092 edges over adjusted capacity),0,7916,56.3,"sign-off FAIL, 12 checks: name clash, scan_en slew, port skew, workload name"
second_signoff,2026-12-23,03_first_signoff.rst,signoff,101.304x144.000,39.1,0,9.0,0,0,7933,56.4,"sign-off FAIL: ir sources from an older DEF, goals, record; drop 0.91% alone"
hold_cells_width,2026-12-23,04_signoff_pass.rst,signoff,99.684x144.000,21.6,0,4.7,0,0,7729,55.9,"delay cells for hold; sign-off FAIL on goal ir_drop_pct 1.13%"
m5_at_sram_faces,2026-12-23,04_signoff_pass.rst,signoff,99.684x144.000,24.3,0,6.9,0 (1373 edges over adjusted capacity),0,7733,55.9,"SIGNOFF PASS; drop 0.90%, SS skew 62.5 ps, insertion 270.3 ps"
release_rebuild,2026-12-23,05_release_run.rst,signoff,99.684x144.000,24.3,0,6.9,0,0,7733,55.9,"clean clone of 588e38d; identical final DEF; SIGNOFF PASS, record passes"
write_dirty,2026-12-23,06_write_dirty.rst,signoff,100.224x144.000,31.7,0,11.6,0,0,7780,56.0,"dirty on write, outline frozen; SIGNOFF PASS after --record"
write_dirty_rebuild,2026-12-23,06_write_dirty.rst,signoff,100.224x144.000,31.7,0,11.6,0,0,7780,56.0,"clean clone of e331343; SIGNOFF PASS with record, own checks and equivalence pass"
seam_split,2026-12-23,07_seam_split.rst,signoff,100.224x144.000,24.5,0,10.2,0,0,,55.7,"seam hold on south outputs, flow extraction as sign-off; clean clone gives the same final DEF; FAIL on goal ir_drop_pct 1.06%"
grid_row_ends,2026-12-23,08_grid_row_ends.rst,signoff,100.224x144.000,24.2,0,10.6,0,0,7741,55.7,"VSS straps over the row ends at the SRAM faces; SIGNOFF PASS with --record, drop 0.86%"
release_1_0,2026-12-23,09_release_1_0.rst,signoff,100.224x144.000,24.2,0,10.6,0,0,7741,55.7,"release 1.0: clean checkout of 0ae5e49; same final DEF as grid_row_ends; make signoff and --release SIGNOFF PASS; make handoff reads back every view"
output_port_timing,2026-12-23,10_output_port_timing.rst,final,100.224x144.000,24.2,0,10.6,0,0,7741,55.7,"output delays from the mean in one-corner sessions; copy rebuilt to the same final DEF as release_1_0; sign-off sdc and slack pass"
discard_eco,2026-12-23,11_discard_eco.rst,signoff,100.224x144.000,24.2,0,10.6,0,0,7746,55.7,"release 1.1 discard ECO on release 1.0: 52 cells added, 0 removed or moved, 101 nets rerouted; SIGNOFF PASS for both configurations with --record"
release_1_1,2026-12-23,12_release_1_1.rst,signoff,100.224x144.000,24.2,0,10.6,0,0,7746,55.7,"release 1.1: clean checkout of 0a49d4d; same final DEFs as discard_eco; make signoff and --release SIGNOFF PASS on both configurations; make handoff reads back every view"
fold_1_1,2026-12-23,13_fold_1_1.rst,signoff,100.224x144.000,31.5,0,5.3,0,0,7698,55.4,"release 1.1 RTL through the flow for the first time; SIGNOFF PASS with --record; own checks 6 of 7 (utilization 55.4% under the 55.5% floor)"
bank_gating,2026-12-23,14_bank_gating.rst,signoff,100.224x144.000,30.0,0,12.7,0,0,7809,56.2,"release 2.0 RTL and flow: SIGNOFF PASS with --record, power 39.2 mW (goal 43.0), own checks 7 of 7, equivalent; read-gate setup +83.4 ps at SS"
release_2_0,2026-12-23,15_release_2_0.rst,signoff,100.224x144.000,30.0,0,12.7,0,0,7809,56.2,"release 2.0: clean checkout of 681ffab; same final DEF as bank_gating; make signoff and --release SIGNOFF PASS, power 39.2 mW; make handoff reads back every view; pulse count equal in all 16 runs"
release_2_0_at_833,2026-12-24,16_baseline_1200.rst,signoff,100.224x144.000,-87.1,-42362,,,,7809,56.2,"release 2.0 layout timed at 833 ps at SS with its own parasitics, no repair: 1542 failing endpoints (S3 loop 578, interpolator 608, ports 321)"
baseline_1200,2026-12-24,16_baseline_1200.rst,signoff,100.224x144.000,14.0,0,12.8,0,,7849,56.46,"release 2.0 RTL and flow at 833 ps, medium synthesis; sign-off timing/power/ir/goals as zrop-1200: timing passes, port registers 40.9 ps (limit 41.65), drop 0.95%, 4558 hold cells"
port_leaf_strap,2026-12-24,17_grade_margin.rst,final,100.224x144.000,16.0,0,11.9,0,0,7860,56.54,"layout tool figures; early port-register leaf buffered, VDD strap at the west edge; utilization over 56.5%, 4758 hold cells"
synth_high,2026-12-24,17_grade_margin.rst,final,100.224x144.000,11.4,0,12.1,0,0,7694,55.35,"layout tool figures; high-effort synthesis (6528.8 um2 with SRAMs); utilization under 55.5%"
margin_25,2026-12-24,17_grade_margin.rst,final,100.224x144.000,40.2,0,11.9,0,0,7712,55.48,"layout tool figures; repairs keep 25 ps of setup; utilization under 55.5%, SLVT 10.4%"
grade_margin,2026-12-24,17_grade_margin.rst,signoff,100.224x144.000,17.2,0,11.8,0,0,7729,55.60,"repairs keep 40 ps; SIGNOFF PASS zrop (943 ps, +127.2 ps, 39.08 mW) and zrop-1200 (833 ps, +17.2 ps, 43.21 mW, 35.99 pJ); own checks 7 of 7, equivalent; recorded"
release_3_0,2026-12-24,18_release_3_0.rst,signoff,100.224x144.000,17.2,0,11.8,0,0,7729,55.60,"release 3.0: clean checkout of 2810331; same final DEF as grade_margin; make signoff SIGNOFF PASS for zrop and zrop-1200 (record compared), both --release runs PASS; make handoff reads back every view but each functional SDC at TT (1.03 ps against 1.0 ps, open)"
port_correlation,2026-12-24,19_port_correlation.rst,final,100.224x144.000,32.9,0,11.7,0,0,7744,55.71,"port paths timed as sign-off times them; sign-off --only timing of zrop-1200: +32.9 ps at SS (layout tool +32.1), hold +11.7 ps at FF; 100 closest port endpoints within 1.5 ps at SS"
spare_cells,2026-12-24,20_spare_cells.rst,final,100.224x144.000,35.3,0,11.2,,,7861,56.55,"spares alone: 84 groups of 18 LVT cells (1,512 cells, 154.3 um2), chains by location; sign-off --only structure, equiv, rtl, power and timing PASS at 943 ps (+145.3 ps, 38.94 mW) and 833 ps (+35.3 ps, 43.06 mW); utilization over 56.5% until the chain step; router violations 0, DRC deck not run; not recorded"
chains_along_tree,2026-12-24,21_chains_along_tree.rst,final,100.224x144.000,31.6,0,13.4,0 (37 gcell edges over the adjusted capacity with free tracks),0,7645.7,55.00,"grade_margin's placement with the scan chains stitched again along the clock tree; sign-off --only slack,clocks,electrical and --only power at both grades (+141.6 ps at 943 ps, +31.6 ps at 833 ps, 39.11 and 43.25 mW); 3325 hold cells (217 on scan hops, 219.6 um2); utilization under 55.5% without the spare cells"
spares_and_chains,2026-12-24,22_spares_and_chains.rst,signoff,100.224x144.000,30.2,0,12.8,0,0,7778,55.96,"spares and chains in one layout; SIGNOFF FAIL on the structure allow entry for the spares only (removed); own abutment check fails, bcast_out_op[0] 369.0 ps of 330 ps after the timing ECO padded the outputs"
closure_3_1,2026-12-24,22_spares_and_chains.rst,final,100.224x144.000,33.9,0,12.9,0,0,7778,55.95,"outputs keep the reference register in the layout stages; layout tool figures; own abutment check passes (bcast 213.5 ps of 330); final DEF a28f9c74, the layout of release 3.1"
release_3_1,2026-12-24,23_release_3_1.rst,signoff,100.224x144.000,33.8,0,12.8,0,0,7778,55.95,"release 3.1: clean checkout of a2f3112; SIGNOFF PASS zrop (943 ps, +143.8 ps, 38.99 mW) and zrop-1200 (833 ps, +33.8 ps, 43.12 mW, 35.92 pJ), recorded; own checks 7 of 7, equivalent; 3,041 hold cells (212 on scan hops), 84 spare groups"
metal_change_trial,2026-12-24,24_metal_change_trial.rst,metal change,100.224x144.000,33.2,0,12.9,,0,7778,55.95,"trial edit lists on the release 3.1 layout in metal only (43 and 56 connections on spares, no pin of the logic moved); 37 nets rerouted each, all touched by the edits; sign-off --only frozen,routing,antenna: frozen and routing PASS, 0 cells added, removed, moved or resized, antenna N/A; layout tool figures at 833 ps; GDS layers M2 to M7 and V1 to V6 differ"
writeback_change,2026-12-24,25_writeback_change.rst,metal change,100.224x144.000,33.5,0,12.8,,0,7778,55.95,"write-back change on the release 3.1 layout in metal only: 30 spares in 15 groups, 147 edits, 93 nets rerouted (7 neighbours), 0 cells added, removed, moved or resized; SIGNOFF PASS zrop_writeback (+143.5 ps, 38.99 mW) and zrop_writeback-1200 (+33.5 ps, 43.12 mW, 35.92 pJ) from the main checkout; own checks 7 of 7"
release_3_2,2026-12-24,26_release_3_2.rst,signoff,100.224x144.000,34.3,0,12.8,,0,7778,55.95,"release 3.2: clean checkout of 855665d; SIGNOFF PASS zrop and zrop-1200 (release 3.1) and zrop_writeback (+144.3 ps, 38.99 mW) and zrop_writeback-1200 (+34.3 ps, 43.13 mW, 35.92 pJ), recorded, release runs PASS; 30 spares in 12 groups, 86 nets rerouted, 0 cells changed; own direct proof of the change INCONCLUSIVE (pending)"
change_proof,2026-12-24,27_change_proof.rst,equivalence,100.224x144.000,,,,,,7778,55.95,"own proof of the release 3.2 change register by register against the patched synthesis: INCONCLUSIVE with 82 unused spare flops unpaired, EQUIVALENT with them added to the reference (6.5 s); NOT EQUIVALENT at the eight valid registers on a change without their end term; the worst paths' 0.5 ps shift traced to the port reference register"
release_3_2_1,2026-12-24,28_release_3_2_1.rst,signoff,100.224x144.000,34.3,0,12.8,,0,7778,55.95,"release 3.2.1: clean checkout of 304d8f8, the release 3.2 layout byte for byte; make signoff exit 0: SIGNOFF PASS zrop, zrop-1200, zrop_writeback (+144.3 ps, 39.00 mW) and zrop_writeback-1200 (+34.3 ps, 43.13 mW, 35.92 pJ), recorded, release runs PASS; own proof of the change EQUIVALENT register by register, NOT EQUIVALENT without the end term; hand-off read back"
fold,2026-12-25,29_fold.rst,synthesis,100.224x144.000,,,,,,,,"write-back folded into the sources at a6c44d6: synthesis equal to release 3.2's patched synthesis register by register (EQUIVALENT, byte-identical netlists, 31,272 cells, 6,525.6 um2); bench, write-back faults 10/10, model tests and vector check pass"
hold_padding,2026-12-25,30_hold_padding.rst,final,100.224x144.000,11.6,0,9.5,,,7676,55.22,"folded sources at 833 ps, hold repairs keep nothing in hand at ends that meet the 10 ps margin: hold cells 3,041 (202.5 um2) to 1,330 (100.2 um2); a 6 ps margin alone saved 3.8 um2; layout tool figures, no sign-off run"
release_4_0,2026-12-25,31_release_4_0.rst,signoff,100.224x144.000,49.4,0,10.2,,0,7837,56.38,"release 4.0 (memory test, write-back in the sources): clean checkout of 16abc22; make signoff exit 0: SIGNOFF PASS zrop (+159.4 ps, 39.60 mW) and zrop-1200 (+49.4 ps, 43.80 mW, 36.49 pJ), recorded; release runs PASS; own checks 7/7; routed netlist EQUIVALENT to the RTL; hold cells 1,217 (91.2 um2), memory test 86.3 um2"
drc_windows,2026-12-25,32_drc_windows.rst,signoff,100.224x144.000,,,,,0,,,"DRC check alone on release 4.0's final layout with seeds 1 to 14 and 101 to 105 (20 draws with run release_4_0's): 141 of 165 windows checked, every draw 0 judged markers; 24 never drawn (12 over the SRAM pair with no standard cell, 12 with 2 to 140 cells)"
release_4_0_1,2026-12-25,33_release_4_0_1.rst,signoff,100.224x144.000,49.4,0,10.2,,0,7837,56.38,"release 4.0.1 (memory test open cases, same layout as 4.0, final DEF c5f5d3f6): clean checkout of c756d47; make signoff exit 0 without --record: SIGNOFF PASS zrop and zrop-1200, record compared; own checks 8/8 with check-scan-reset; release runs PASS"
interface_text,2026-12-25,34_interface_text.rst,signoff,100.224x144.000,49.4,0,10.2,,0,7837,56.38,"interface corrections and the count crossing entry's reason text (b46b9f0), no RTL, constraint or flow change: clean checkout, make signoff exit 0 without --record in 1,569 s, SIGNOFF PASS zrop and zrop-1200 (crossings 10/10), record compared, own checks 8/8, final DEF c5f5d3f6"
