# Power grid

source flow/settings.tcl
read_db $::env(FLOW_DIR)/1_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the SRAM pair
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend columns [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set columns [lsort -real -unique $columns]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set pair_left [lindex $columns 0]
set pair_right [expr {[lindex $columns end] + $sram_width}]

# Core grid with the supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Count the M5 pattern from the west face of the SRAM pair, so that its last VDD strap stands over
# the row ends there. The rows stop at the halo, and a strap inside the halo feeds no rail, which
# left up to 4.6 um of the 18 nm M2 rails to a strap.
set m5_face [expr {$pair_left - $sram_halo_pins - 0.1 - $m5_width / 2 - $m5_pitch / 2 - $core_left}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {fmod($m5_face, $m5_pitch)}]
# Add a VSS strap over the row ends at each face of the SRAM pair
# The pattern puts VSS 2.7 um or more from a face, and the drop on those VSS rail ends was the
# worst of the macro, 1.06% in run seam_split.
set west_ends [expr {$pair_left - $sram_halo_pins - 0.1 - $m5_width / 2 - $m5_face_gap - $core_left}]
set east_ends [expr {$pair_right + $sram_halo_pins + 0.1 + $m5_width / 2 - $core_left}]
foreach offset [list $west_ends $east_ends] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $offset -number_of_straps 1 -nets VSS
}
# Add a VDD strap over the row ends at the west core edge
# The pattern puts the first VDD strap 6 um in from that edge, so the cells there hang on 6 um of
# 18 nm rails. With the clock root and the quad port's buffers there, that was the worst drop of
# the macro at 833 ps, 0.95% (run baseline_1200).
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]

# Draw the M7 pins over the full height
# Four pairs stand over each SRAM column and a pair every 10.8 um over the logic, counted outward
# from the SRAM pair, so that both bands of logic start the same distance from it.
set sram_pitch [expr {$sram_width / $m7_sram_pairs}]
set sram_pairs [expr {$m7_sram_pairs * [llength $columns]}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $sram_pitch -spacing [expr {$sram_pitch / 2 - $m7_width}] \
  -offset [expr {$pair_left - $core_left + $sram_pitch / 4 - $m7_width / 2}] -number_of_straps $sram_pairs -extend_to_boundary
set west_pairs [expr {int(($pair_left - $core_left - $m7_logic_gap) / $m7_pitch)}]
set west_offset [expr {$pair_left - $core_left - $m7_logic_gap - $west_pairs * $m7_pitch + $m7_pitch / 4 - $m7_width / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -offset $west_offset -number_of_straps $west_pairs -extend_to_boundary
set east_pairs [expr {int(($core_right - $pair_right - $m7_logic_gap) / $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -offset [expr {$pair_right - $core_left + $m7_logic_gap + $m7_pitch / 4 - $m7_width / 2}] -number_of_straps $east_pairs -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# SRAM grid: M5 straps to the M4 supply pins, thin M6 straps up to the M7 pins
# Only M6 crosses the SRAM pair from west to east, so its straps there are about half as wide.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch [expr {$sram_width / 4}] -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width $m6_sram_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen

# Check both supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save
write_db $::env(FLOW_DIR)/2_pdn.odb
write_def $::env(FLOW_DIR)/2_pdn.def
