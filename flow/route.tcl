# Routing

source flow/settings.tcl
read_db $::env(FLOW_DIR)/5_cts.odb
source flow/libraries.tcl
source flow/extract.tcl

# Estimate the wires before the constraints, which pick their port references from the arrivals
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set reports $::env(FLOW_DIR)/reports

# Route on gcells
global_route -congestion_report_file $reports/route_congestion.rpt

# Repair setup and hold on the routed estimate, and route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
global_route -end_incremental

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations
check_placement -verbose

# Extract and report
# The SPEF that the next stage reads is extracted from the written DEF.
extract_layout $reports/route.spef
report_worst_slack -max > $reports/route_wns.rpt
report_tns -max >> $reports/route_wns.rpt
report_worst_slack -min >> $reports/route_wns.rpt
report_tns -min >> $reports/route_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/route_paths.rpt
report_design_area > $reports/route_area.rpt

# Save
write_db $::env(FLOW_DIR)/6_route.odb
write_def $::env(FLOW_DIR)/6_route.def
write_verilog -remove_cells $tap_master $::env(FLOW_DIR)/6_route.v
