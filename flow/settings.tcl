# Layout settings by stage

# Cell choice
# Sub-1x cells are hard to reach on M1, as in the platform's own list. DFFHQx4 has no scan
# twin, and every other flop, scan flop and clock gate of the kit comes only by instance or by
# the scan swap after the floorplan. Flops stay LVT. The fast RVT exclusive-or gates have a
# timing arc that their slow view lacks, which a timer with both corners drops, so they are
# left out as well.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* ICG* DHL* DLL* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
  XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

# Floorplan
# The die is six of the chip's 24 um M8 strap pitches high. Its width was set for 56% routed
# utilization, which the routed runs reached at route_growth times the synthesized area, and
# is fixed since RTL freeze at the value that rule gave for the frozen RTL. The growth is
# 1.17 since the hold repairs keep nothing in hand at ends that meet their margin (56.38% routed
# from 48.2% at placement in the first layout with the memory test), against 1.18 with the
# padding that they added before (55.60% from 47.3% in run grade_margin).
set utilization 0.56
set route_growth 1.17
set frozen_die_width 100.224
set max_aspect 2.0
set die_height 144.0
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 1.08
set sram_master fakeregfile_128x64
set sram_rows 4
# The channel between stacked SRAMs is 50 M4 tracks, so every SRAM origin stays on the M4 pitch
set sram_channel 2.4
set sram_halo_pins 2.0
set sram_halo_ends 2.0
set sram_pin_band 0.3
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_file flow/zrop.pins
set pin_depth 0.24
# North and south pins stand over the west strip, where the ring and broadcast flops are
set pin_end_span {4.32 40.32}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_face_gap 0.54
set m6_width 0.288
set m6_pitch 5.4
set m6_sram_width 0.16
set m7_width 0.544
set m7_pitch 10.8
set m7_sram_pairs 4
set m7_logic_gap 1.0
set m7_cut_pitch 0.078

# Scan
set scan_chains 8
set scan_ring_chain 7
# Chains along the clock tree, stitched again once the tree is built
# A chain's first and last flop are port registers in the functional mode, so both sit on leaves
# within scan_end_window ps of the mean arrival at each corner, half the 41.6 ps that sign-off
# allows at 833 ps. A step between two flops of one leaf has about scan_step_slack ps of hold at
# the fast corner (14.7 to 45.3 ps, 21 ps on average, on the tree of run grade_margin). Leaves
# within scan_arrival_window ps of the latest left are taken nearest first, with each ps of hold
# that a step misses weighed as scan_hold_weight um of wire. A core_clk chain holds its share of
# the flops within scan_balance flops.
set scan_end_window 20
set scan_step_slack 20
set scan_arrival_window 3
set scan_hold_weight 5
set scan_balance 3

# Placement
set place_density 0.62
set place_seed 1
# The memory test's core registers stand in the east strip beside the fill and evict engine that
# it drives (x0 y0 x1 y1 in um). The strip's rows end at 98.6 um, and the box spans the fill beat and
# L2 write data registers. Left free, the placer took the result and row registers 60 um west to
# the ring that copies them, and the sequencer into the east band.
set test_registers {u_core.u_bist_ctrl.*}
set test_region {86.0 40.0 98.6 110.0}
set port_buffer BUFx4_ASAP7_75t_L

# Spare cells
# One group of cells and counts stands at the middle of each tile of the standard-cell area on
# both sides of the SRAM column. The tiles are at most the pitch that puts the seven groups of a
# release 1.1 sized change within reach of a patched D pin at 833 ps. The spares are LVT because
# a metal-only change cannot change their threshold, and RVT spares would reach 16 um instead of 23.
set spare_cells {INVx1 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AO22x1 1 AOI22x1 1 XOR2x1 1 SDFHx1 1}
set spare_ties {TIELOx1 TIEHIx1}
set spare_vt L
set spare_pitch_x 12.9
set spare_pitch_y 10.2

# Clock tree
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_tap_buffer BUFx12f_ASAP7_75t_L
set clock_group_buffer BUFx8_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tap_gap 2.0
# Port registers ahead of the mean arrival by more than this get their leaf delayed, in ps
set port_clock_lead 30
# The layout frees the delay cells for hold repair, which the sub-1x rule above bars. Each SRAM
# input needs about 55 ps of hold, which they give in less area than buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Half the skew limit, and hold margin for what flat timing at the chip adds
set clock_skew_aim 40
set hold_margin 10
# Setup slack kept in hand by the repairs of the clock tree and route stages, about 5% of the
# 833 ps period, for what detailed routing and sign-off's extraction take and for the paths that
# touch the SRAMs, whose timing rests on a typical-only model. High-effort synthesis at 833 ps
# left 11 ps of routed slack and 160 um2 below the utilization bound, which pays for it.
set setup_margin 40

# Extraction
# The technology file gives the cuts no resistance. Each cut gets the ohms of the platform's RC
# settings, as sign-off extracts with them, so that the flow's parasitics match sign-off's.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set route_adjustment 0.25
set route_iterations 64
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
