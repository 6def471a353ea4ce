# Placement

source flow/settings.tcl
read_db $::env(FLOW_DIR)/3_scan.odb
source flow/libraries.tcl
read_sdc constraints/zrop_func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $::env(FLOW_DIR)/reports

# Place globally, timing driven
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer every port
# buffer_ports passes over scan_en, which the constraints hold constant, so it gets its own.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

# Repair slew, capacitance and fanout, scan_en's tree included
estimate_parasitics -placement
repair_design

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
