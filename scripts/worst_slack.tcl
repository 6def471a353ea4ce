# Worst slack by check and path group, and at every port

# Write one line a check and group of the session's only corner: all paths, paths from the inputs,
# paths to the outputs, then the worst path from each input port and to each output port
proc write_worst_slacks {path corner} {
  set handle [open $path w]
  puts $handle "# corner check paths slack_ps"
  foreach {check delay} {setup max hold min} {
    foreach {group ends} [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
      set worst ""
      foreach end [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $handle "$corner $check $group [if {$worst eq ""} { list none } else { format %.3f $worst }]"
    }

    # A port without a timed path reads INF
    foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
      foreach port $ports {
        set slack [get_property $port slack_$delay]
        set known [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
        puts $handle "$corner $check $direction:[get_full_name $port] [if {$known} { format %.4f $slack } else { list none }]"
      }
    }
  }
  close $handle
  puts "Worst slack: corner $corner written to $path"
}
