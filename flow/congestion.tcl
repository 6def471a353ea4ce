# Global route of the placed design

source flow/settings.tcl
read_db $::env(FLOW_DIR)/4_place.odb
source flow/libraries.tcl
read_sdc constraints/zrop_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_DIR)/reports

# Route on gcells, keeping any overflow for the report
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Count the nets whose routes cross the SRAM pair from west to east, layer by layer
set block [ord::get_db_block]
set left 1e9
set right 0
set bottom 1e9
set top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set top [expr {max($top, [$box yMax])}]
}
set middle [expr {($left + $right) / 2}]
set crossing [dict create]
foreach net [$block getNets] {
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $middle && [$box xMax] > $middle && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    dict incr crossing $layer
  }
}
set handle [open $reports/sram_crossing.rpt w]
puts $handle [format "SRAM pair x %.2f to %.2f um, y %.2f to %.2f um" \
  [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
puts $handle "layer nets_crossing tracks_over_pair"
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks 0
  foreach y [$grid getGridY] {
    if {$y > $bottom && $y < $top} { incr tracks }
  }
  set nets [expr {[dict exists $crossing $layer] ? [dict get $crossing $layer] : 0}]
  puts $handle "$layer $nets $tracks"
}
close $handle

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_wns.rpt
report_tns -max >> $reports/groute_wns.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 -path_group core_clk > $reports/groute_paths.rpt

# Save the routes for the picture
write_guides $::env(FLOW_DIR)/4_place.guide
