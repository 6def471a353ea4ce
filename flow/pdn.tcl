# Power grid

source flow/settings.tcl
read_db $::env(FLOW_DIR)/1_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the SRAM columns
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend columns [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set columns [lsort -real -unique $columns]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# Core grid with the supply pins on M7
# One VSS and one VDD strap of M7 stand over each SRAM column at a quarter of its width from
# either side, so the M7 pitch is the column width and the offset follows the west column.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
set m7_pitch $sram_width
set m7_offset [expr {fmod([lindex $columns 0] - $core_left + $m7_pitch / 4 - $m7_width / 2, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {$m7_pitch / 2 - $m7_width}]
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
