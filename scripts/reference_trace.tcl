# Port reference register of core_clk at one corner

source scripts/timing_session.tcl

# Find each register's arrival, midway between early and late, as the port budgets take it
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
  lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}] $late]
}
if {![llength $arrivals]} {
  error "reference_trace: FAIL, no register of core_clk has a rising arrival"
}

# Rank them by their distance from the mean
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
set ranked [lmap entry $arrivals {
  lassign $entry name middle late
  list [expr {abs($middle - $mean)}] $name $middle $late
}]

# Write the mean, the nearest registers and the arrivals of the named pins
set handle [open $::env(SESSION_OUTPUT) w]
puts $handle [format "mean %.4f registers %d" $mean [llength $ranked]]
foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 4] {
  lassign $entry gap name middle late
  puts $handle [format "nearest %s middle %.4f late %.4f gap %.4f" $name $middle $late $gap]
}
foreach name $::env(SESSION_PINS) {
  foreach entry $ranked {
    if {[lindex $entry 1] eq $name} {
      puts $handle [format "pin %s middle %.4f late %.4f gap %.4f" $name [lindex $entry 2] [lindex $entry 3] [lindex $entry 0]]
    }
  }
}
close $handle
puts "Change timing: reference_trace wrote $::env(SESSION_OUTPUT)"
