# Timing ECO on the routed layout

source flow/settings.tcl
read_db $::env(FLOW_DIR)/6_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(FLOW_DIR)/reports

# Tell whether every net and instance that a parasitics file names is in the layout
proc parasitics_match {path} {
  set block [ord::get_db_block]
  set handle [open $path]
  set match 1
  while {[gets $handle line] >= 0 && ![string match {[*]D_NET*} $line]} {
    if {[regexp {^[*][0-9]+ (.+)$} $line -> name]} {
      regsub -all {\\([^][])} $name {\1} name
      if {[$block findNet $name] eq "NULL" && [$block findInst $name] eq "NULL"} {
        set match 0
        break
      }
    }
  }
  close $handle
  return $match
}

# Read the sign-off parasitics of each corner, or extract them where there are none
# Sign-off extracts the final layout, which is this routed layout with fill as long as the last
# ECO changed nothing. Parasitics that name nets that this layout lacks are from an older layout.
set spef_dir $::env(ECO_PARASITICS)
set slow_spef $spef_dir/$eco_spef_slow
set fast_spef $spef_dir/$eco_spef_fast
if {[file exists $slow_spef] && [file exists $fast_spef] && [parasitics_match $slow_spef] && [parasitics_match $fast_spef]} {
  puts "ECO: parasitics of $spef_dir"
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  puts "ECO: no sign-off parasitics of this layout, extracting"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_DIR)/7_eco_start.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/7_eco_start.spef
  }
}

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
repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations
check_placement -verbose

# Extract and report
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/7_eco.spef
}
report_worst_slack -max > $reports/eco_wns.rpt
report_tns -max >> $reports/eco_wns.rpt
report_worst_slack -min >> $reports/eco_wns.rpt
report_tns -min >> $reports/eco_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_wns.rpt

# Save
write_db $::env(FLOW_DIR)/7_eco.odb
