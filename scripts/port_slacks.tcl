# Port path slacks as the layout stages read them

source flow/settings.tcl
read_db $::env(PORT_LAYOUT)
source flow/libraries.tcl

# Read the parasitics ahead of the constraints, as the routed stages do
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORT_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
set_propagated_clock [all_clocks]

# Write the worst path of each endpoint through a port, setup at the slow corner and hold at the fast one
set handle [open $::env(PORT_OUTPUT) w]
puts $handle "# check kind slack_ps endpoint startpoint"
set count 0
foreach {check delay corner} {setup max slow hold min fast} {
  foreach {kind options} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$options -path_delay $delay -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1] {
      puts $handle [format "%s %s %.2f %s %s" $check $kind [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
      incr count
    }
  }
}
close $handle
if {!$count} {
  error "port_slacks: FAIL, no port path was timed"
}
puts "Port timing: $count endpoints written to $::env(PORT_OUTPUT)"
