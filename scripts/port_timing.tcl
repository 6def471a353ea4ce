# Worst slack of every port path

source scripts/timing_session.tcl

# Find the worst slack through each port, setup and hold, in the same constraints on either side
proc worst_slack {direction port delay} {
  set worst ""
  set ends [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write one line a port and check
set handle [open $::env(SESSION_OUTPUT) w]
puts $handle "# port check slack_ps"
set count 0
foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
  foreach port $ports {
    foreach {check delay} {setup max hold min} {
      set slack [worst_slack $direction $port $delay]
      puts $handle [format "%s %s %s" [get_full_name $port] $check [expr {$slack eq "" ? "none" : [format %.3f $slack]}]]
    }
    incr count
  }
}
close $handle
if {!$count} {
  error "port_timing: FAIL, the design has no ports to time"
}
puts "Port timing: $count ports written to $::env(SESSION_OUTPUT)"
