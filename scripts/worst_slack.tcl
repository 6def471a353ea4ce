# Worst slack by corner, check and path group

# Write one line a corner, check and group: all paths, paths from the inputs, paths to the outputs
proc write_worst_slacks {path corners} {
  set handle [open $path w]
  puts $handle "# corner check paths slack_ps"
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      foreach {group ends} [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
        set worst ""
        foreach end [find_timing_paths {*}$ends -scenes $corner -path_delay $delay -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        puts $handle "$corner $check $group [if {$worst eq ""} { list none } else { format %.3f $worst }]"
      }
    }
  }
  close $handle
  puts "Worst slack: [llength $corners] corners written to $path"
}
