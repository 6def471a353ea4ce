# Setup and hold slack at the pins of a metal-only change

source scripts/timing_session.tcl

# Read the pins, one INSTANCE/PIN a line
set handle [open $::env(SESSION_PINS)]
set names [regexp -all -inline {\S+} [read $handle]]
close $handle
if {[llength $names] == 0} {
  error "change_slacks: FAIL, $::env(SESSION_PINS) names no pin"
}

# Write each pin's worst setup and hold slack in ps
set handle [open $::env(SESSION_OUTPUT) w]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "change_slacks: FAIL, no pin $name in $::env(SESSION_LAYOUT)"
  }
  # Take paths that start at registers; port paths count their budget from the tree, which this
  # session does not propagate when it reads the constraints, and are left to sign-off
  set launch [all_registers -clock_pins]
  set setup [get_property [lindex [find_timing_paths -from $launch -to $pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -from $launch -to $pin -path_delay min] 0] slack]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "change_slacks: FAIL, pin $name is not timed ($setup, $hold)"
  }
  puts $handle [format "%s %.1f %.1f" $name $setup $hold]
}
close $handle
puts "Change timing: change_slacks wrote [llength $names] pins at corner $::env(SESSION_CORNER)"
