# Placement

source flow/settings.tcl
read_db $::env(FLOW_DIR)/3_scan.odb
source flow/libraries.tcl
read_sdc constraints/zrop_func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $::env(FLOW_DIR)/reports

# Find the SRAM pair's middle
set block [ord::get_db_block]
set srams {}
set left 1e9
set right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  lappend srams $inst
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
}
set middle [expr {($left + $right) / 2}]

# Put each bank's read and write clock gates beside its clock pins, outside the pin halo
# Held in place through global placement, they draw their enable logic toward the pins and leave
# the gated clock net a few microns long.
set sram_gates {}
set offset [ord::microns_to_dbu [expr {$sram_halo_pins + 0.5}]]
foreach inst $srams {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set box [$iterm getBBox]
    set width [[$gate getMaster] getWidth]
    set x [expr {[$box xMin] < $middle ? [$box xMin] - $offset - $width : [$box xMax] + $offset}]
    $gate setLocation $x [$box yMin]
    $gate setPlacementStatus FIRM
    lappend sram_gates $gate
  }
}
puts "Placed [llength $sram_gates] SRAM clock gates beside their pins"

# Place the spare cells on their grid, fixed
source flow/spares.tcl

# Keep the memory test's core registers in the east strip
# The region admits other cells too, so it takes no area from the rest of the placement.
set test_strip [odb::dbRegion_create $block test_strip]
lassign $test_region x0 y0 x1 y1
odb::dbBox_create $test_strip [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
$test_strip setRegionType INCLUSIVE
set test_group [odb::dbGroup_create $test_strip test_strip]
set test_count 0
foreach inst [$block getInsts] {
  if {[string match $test_registers [$inst getName]]} {
    $test_group addInst $inst
    incr test_count
  }
}
if {$test_count == 0} {
  error "no instance matches $test_registers"
}
puts "Placed $test_count memory test registers in the east strip region"

# Place globally, timing driven
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
foreach gate $sram_gates {
  $gate setPlacementStatus PLACED
}

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Move each register clock gate to the middle of its registers
# The placer pulls a gate toward the stall logic that drives its enable, up to 40 um from its
# registers and across the SRAM pair. The gated clock would then cross the die below the tree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# Buffer every port
# buffer_ports passes over scan_en, which the constraints hold constant, so it gets its own.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

# Repair slew, capacitance and fanout, scan_en's tree included
# The constraints hold scan_en constant, which hides its slews from the repair but not from
# sign-off, so the repair sees it switch.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
report_worst_slack -max > $reports/place_wns.rpt
report_tns -max >> $reports/place_wns.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt

# Save
write_db $::env(FLOW_DIR)/4_place.odb
write_def $::env(FLOW_DIR)/4_place.def
write_verilog -remove_cells $tap_master $::env(FLOW_DIR)/4_place.v
