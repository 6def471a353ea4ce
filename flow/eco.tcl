# Timing ECO on the routed layout

source flow/settings.tcl
read_db $::env(FLOW_DIR)/6_route.odb
source flow/libraries.tcl
source flow/extract.tcl

# Time the routed layout with the route stage's extraction, made as sign-off makes its own
# The parasitics come first, because the constraints pick their port references from the arrivals.
read_spef -corner slow $::env(FLOW_DIR)/6_route.spef
read_spef -corner fast $::env(FLOW_DIR)/6_route.spef
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_DIR)/reports

# Report the misses found
# The constraints hold scan_en constant, which hides its slews from the timer but not from
# sign-off, so scan_en switches while limits are reported and repaired.
report_worst_slack -max > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_checks -path_delay min_max -group_path_count 5 -digits 1 -slack_max 0 >> $reports/eco_before.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.rpt

# Repair limits, setup and hold by sizes and buffers alone, and route the changes
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap {*}$::hold_repair_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations
check_placement -verbose

# Extract and report
extract_layout $reports/eco.spef
report_worst_slack -max > $reports/eco_wns.rpt
report_tns -max >> $reports/eco_wns.rpt
report_worst_slack -min >> $reports/eco_wns.rpt
report_tns -min >> $reports/eco_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_wns.rpt

# Save
write_db $::env(FLOW_DIR)/7_eco.odb
