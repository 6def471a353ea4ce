# Final layout

source flow/settings.tcl
read_db $::env(FLOW_DIR)/7_eco.odb
source flow/libraries.tcl
source flow/extract.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_DIR)/reports

# Fill the rows, then mend what fill touches
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/final_drc.rpt -droute_end_iter $route_iterations
check_placement -verbose

# Save the layout before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(FLOW_DIR)/final.v

# Extract and report each corner
# The SPEF of the views is extracted from the written DEF. The constraints follow the parasitics,
# because they pick their port references from the arrivals.
extract_layout $reports/final.spef
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports/final_wns.rpt
report_tns -max >> $reports/final_wns.rpt
report_worst_slack -min >> $reports/final_wns.rpt
report_tns -min >> $reports/final_wns.rpt
foreach corner {slow fast} {
  set handle [open $reports/final_wns.rpt a]
  puts $handle "\n$corner corner"
  close $handle
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1 >> $reports/final_wns.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/final_paths.rpt
report_design_area > $reports/final_area.rpt
report_cell_usage > $reports/final_cells.rpt
