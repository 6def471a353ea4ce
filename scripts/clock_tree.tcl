# Clock arrivals at every sink

source scripts/timing_session.tcl

# Take the derates off, so that each sink has its nominal arrival at this corner
unset_timing_derate

# Collect the flop clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] [list flop $pin]
}

# Add every clocked input of the macros, so that both SRAM clock pins count
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $masters] {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
        dict set sinks [get_full_name $pin] [list macro $pin]
      }
    }
  }
}
puts "Clock tree: [dict size $sinks] sinks at corner $::env(SESSION_CORNER)"

# Write the rising-edge arrival of each sink, late and early, and of each clock port
set handle [open $::env(SESSION_OUTPUT) w]
puts $handle "# kind clock late_ps early_ps name"
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  puts $handle [format "port %s %.3f %.3f %s" [get_property $clock name] \
    [get_property $port arrival_max_rise] [get_property $port arrival_min_rise] [get_full_name $port]]
}

# Mark a sink that no clock reaches, so that the check fails on it rather than leaving it out
dict for {name sink} $sinks {
  lassign $sink kind pin
  if {![llength [get_property $pin clocks]]} {
    puts $handle [format "unclocked - - - %s" $name]
  }
  foreach clock [get_property $pin clocks] {
    puts $handle [format "%s %s %.3f %.3f %s" $kind [get_property $clock name] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $name]
  }
}
close $handle
puts "Clock tree: arrivals written to $::env(SESSION_OUTPUT)"
