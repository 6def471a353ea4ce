# Setup slack of every failing or near endpoint

# Write one line an endpoint: slack in ps, endpoint pin, startpoint pin
# The design, constraints and parasitics are loaded already. ENDPOINT_SCENE names the corner to
# time where the session holds several, and ENDPOINT_LIMIT the largest slack written.
proc write_endpoint_slacks {path limit scene} {
  set options [list -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }
  set handle [open $path w]
  puts $handle "# slack_ps endpoint startpoint"
  set count 0
  foreach found [find_timing_paths {*}$options] {
    set slack [get_property $found slack]
    set end [get_full_name [get_property $found endpoint]]
    set start [get_full_name [get_property $found startpoint]]
    puts $handle [format "%.1f %s %s" $slack $end $start]
    incr count
  }
  close $handle
  puts "Endpoint slacks: $count endpoints up to $limit ps written to $path"
}
