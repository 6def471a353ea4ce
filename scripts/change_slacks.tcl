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
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "change_slacks: FAIL, pin $name is not timed ($setup, $hold)"
  }
  puts $handle [format "%s %.1f %.1f" $name $setup $hold]
}
close $handle
puts "Change timing: change_slacks wrote [llength $names] pins at corner $::env(SESSION_CORNER)"
