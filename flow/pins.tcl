# Pin placement

# Read the pin order
set slots [dict create west {} east {} north {} south {}]
set handle [open $pin_file]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line edge layer name
  dict lappend slots $edge [list $layer $name]
}
close $handle

# Spread each edge's slots over its span, on the tracks of their layer
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set spans [dict create \
  west [list $core_margin [expr {$die_height - $core_margin}]] \
  east [list $core_margin [expr {$die_height - $core_margin}]] \
  north $pin_end_span \
  south $pin_end_span]

dict for {edge list} $slots {
  lassign [dict get $spans $edge] start end
  set step [expr {($end - $start) / [llength $list]}]
  set index 0
  foreach slot $list {
    lassign $slot layer name
    set offset [expr {$start + ($index + 0.5) * $step}]
    incr index
    if {$name eq "gap"} continue

    # Snap to the nearest track of the layer
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set track [expr {round(([ord::microns_to_dbu $offset] - $first) / double($pitch))}]
    set offset [ord::dbu_to_microns [expr {$first + $track * $pitch}]]

    # Place the pin at the die edge
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set half [expr {$pin_depth / 2.0}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list $half $offset] -pin_size [list $pin_depth $width] }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $half}] $offset] -pin_size [list $pin_depth $width] }
      south { place_pin -pin_name $name -layer $layer -location [list $offset $half] -pin_size [list $width $pin_depth] }
      north { place_pin -pin_name $name -layer $layer -location [list $offset [expr {$die_height - $half}]] -pin_size [list $width $pin_depth] }
    }
  }
}
