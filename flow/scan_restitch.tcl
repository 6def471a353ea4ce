# Scan chains along the clock tree

source flow/scan_rules.tcl
set block [ord::get_db_block]

# Read a pin's early and late arrival of the rising clock edge at one corner, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at corner $corner"
  }
  return [list $early $late]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Keep the flops that may end a chain: no synchronizer's first stage
proc chain_ends {flops domain} {
  set usable {}
  foreach inst $flops {
    if {![first_stage $inst $domain]} { lappend usable $inst }
  }
  return $usable
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gather the leaves, the clock nets on the scan flops' CLK pins
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {core_clk ring_clk}} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  set leaf [$net getName]
  if {![dict exists $leaves $leaf]} {
    dict set leaves $leaf [dict create domain $domain flops {}]
  } elseif {[dict get $leaves $leaf domain] ne $domain} {
    error "leaf $leaf clocks flops of both clocks"
  }
  dict set leaves $leaf flops [linsert [dict get $leaves $leaf flops] end $inst]
}

# Measure each leaf: place, and arrival at both corners, as means over its flops
# Arrivals are midway between early and late, as sign-off counts them from the mean. The fast
# corner's early and late arrivals are kept for the hold of a step between two leaves.
foreach domain {core_clk ring_clk} {
  foreach key {count slow fast} { set arrival_total($domain,$key) 0.0 }
}
dict for {leaf fields} $leaves {
  set domain [dict get $fields domain]
  foreach key {x y slow fast fast_early fast_late} { set leaf_sum($key) 0.0 }
  foreach inst [dict get $fields flops] {
    lassign [$inst getLocation] x y
    set leaf_sum(x) [expr {$leaf_sum(x) + $x}]
    set leaf_sum(y) [expr {$leaf_sum(y) + $y}]
    set pin [get_pins [escaped [$inst getName]]/CLK]
    foreach corner {slow fast} {
      lassign [clock_arrival $pin $corner] early late
      set leaf_sum($corner) [expr {$leaf_sum($corner) + ($early + $late) / 2}]
      set arrival_total($domain,$corner) [expr {$arrival_total($domain,$corner) + ($early + $late) / 2}]
    }
    set leaf_sum(fast_early) [expr {$leaf_sum(fast_early) + $early}]
    set leaf_sum(fast_late) [expr {$leaf_sum(fast_late) + $late}]
    set arrival_total($domain,count) [expr {$arrival_total($domain,count) + 1}]
  }
  set count [llength [dict get $fields flops]]
  foreach key {x y slow fast fast_early fast_late} {
    dict set leaves $leaf $key [expr {$leaf_sum($key) / $count}]
  }
}
foreach domain {core_clk ring_clk} {
  foreach corner {slow fast} {
    set arrival_mean($domain,$corner) [expr {$arrival_total($domain,$corner) / $arrival_total($domain,count)}]
  }
  puts [format "Scan: %s mean arrival %.1f ps slow, %.1f ps fast, %d flops" $domain \
    $arrival_mean($domain,slow) $arrival_mean($domain,fast) [expr {int($arrival_total($domain,count))}]]
}

# Trace each leaf up its tree to the clock port
# Each net above a leaf carries the late less the early fast arrival at its driver's output,
# which the timer credits back to a step between two leaves whose clock paths part below it.
proc tree_path {leaf} {
  global tree_paths
  if {[info exists tree_paths($leaf)]} { return $tree_paths($leaf) }
  set path {}
  set net [[ord::get_db_block] findNet $leaf]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lassign [clock_arrival [get_pins [escaped [$inst getName]]/[[$driver getMTerm] getName]] fast] early late
    lappend path [$net getName] [expr {$late - $early}]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  set tree_paths($leaf) $path
  return $path
}

# Hold that a step from one leaf to another misses at the fast corner, against the repair's margin
# A step inside one leaf has scan_step_slack of hold. A step to another leaf loses the difference
# between the capture leaf's late and the launch leaf's early arrival, less the credit of the
# clock path that both share.
proc step_shortfall {from to} {
  global leaves scan_step_slack hold_margin
  set credit 0.0
  set upper [tree_path $to]
  foreach {net value} [tree_path $from] {
    if {[dict exists $upper $net]} {
      set credit $value
      break
    }
  }
  set slack [expr {$scan_step_slack + [dict get $leaves $from fast_early] - [dict get $leaves $to fast_late] + $credit}]
  return [expr {max(0.0, $hold_margin - $slack)}]
}

# Split core_clk into chains of whole leaves
# West and east of the SRAM pair's middle, which the clock tree stage found, get chains in
# proportion to their flops, so that only the ends of an east chain cross the pair. The leaves are taken in a U, north along the west side and south
# along the east, and each chain takes them in turn until it holds its share within scan_balance
# flops; a leaf that would overfill it is left to the next chain. A chain other than the last
# closes on an even count of flops only, because the scan flops have only an inverted output and
# the integration notes promise chains that return the pattern as it was shifted in.
set core_chains [expr {$scan_chains - 1}]
set west {}
set east {}
dict for {leaf fields} $leaves {
  if {[dict get $fields domain] ne "core_clk"} continue
  if {[dict get $fields x] < $middle} {
    lappend west [list $leaf [dict get $fields y]]
  } else {
    lappend east [list $leaf [dict get $fields y]]
  }
}
set queue [lmap entry [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]] {
  lindex $entry 0
}]
set core_flops [expr {int($arrival_total(core_clk,count))}]
set chain_leaves {}
set taken 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  if {$chain == $core_chains - 1} {
    lappend chain_leaves $queue
    break
  }
  set share [expr {round(($chain + 1) * $core_flops / double($core_chains)) - $taken}]
  set members {}
  set skipped {}
  set count 0
  while {[llength $queue] > 0 && $count < $share - $scan_balance && [llength $skipped] < 40} {
    set leaf [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set total [expr {$count + [llength [dict get $leaves $leaf flops]]}]
    if {$total <= $share + $scan_balance && ($total < $share - $scan_balance || $total % 2 == 0)} {
      lappend members $leaf
      set count $total
    } else {
      lappend skipped $leaf
    }
  }
  set queue [concat $skipped $queue]
  lappend chain_leaves $members
  incr taken $count
}
lappend chain_leaves [lmap {leaf fields} $leaves {
  if {[dict get $fields domain] ne "ring_clk"} continue
  set leaf
}]

# Check the balance: the longest core_clk chain within 1% of their mean
set lengths {}
foreach members [lrange $chain_leaves 0 end-1] {
  set length 0
  foreach leaf $members { incr length [llength [dict get $leaves $leaf flops]] }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.01 * $core_flops / $core_chains} {
  error "core_clk chains of $lengths flops: the longest is over 1% above their mean"
}

# Order the flops of a leaf as a short loop, nearest first from a point
proc leaf_loop {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set nearest 1e18
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] fx fy
      set gap [distance $x $y $fx $fy]
      if {$gap < $nearest} {
        set nearest $gap
        set best $index
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

# Order each chain's leaves and flops
# A chain starts and ends on leaves within scan_end_window of the mean arrival at both corners,
# the two such leaves nearest its scan pins. From the start it steps down in arrival to its
# earliest leaf, climbs once to its latest, and steps down again to its end, so that a step into
# a later leaf, which costs hold cells at the fast corner, is taken once. Leaves within
# scan_arrival_window of the latest left are taken nearest first, weighing each ps of hold
# that a step misses as scan_hold_weight um of wire.
set dbu [$block getDbUnitsPerMicron]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chain_leaves $chain]
  set domain [expr {$chain == $scan_ring_chain ? "ring_clk" : "core_clk"}]
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]

  # Choose the ends
  set candidates {}
  foreach leaf $members {
    set fields [dict get $leaves $leaf]
    if {abs([dict get $fields slow] - $arrival_mean($domain,slow)) > $scan_end_window
        || abs([dict get $fields fast] - $arrival_mean($domain,fast)) > $scan_end_window} continue
    lappend candidates [list $leaf [distance $pin_x $pin_y [dict get $fields x] [dict get $fields y]]]
  }
  set ends {}
  foreach entry [lsort -real -index 1 $candidates] {
    set leaf [lindex $entry 0]
    if {[llength $ends] == 1 && [llength [chain_ends [dict get $leaves $leaf flops] $domain]] == 0} continue
    lappend ends $leaf
    if {[llength $ends] == 2} break
  }
  if {[llength $ends] < 2} {
    error "chain $chain has fewer than two leaves within $scan_end_window ps of the mean arrival"
  }
  lassign $ends start end
  if {[dict get $leaves $end fast] > [dict get $leaves $start fast]
      && [llength [chain_ends [dict get $leaves $start flops] $domain]] > 0} {
    lassign [list $end $start] start end
  }

  # Step down from the start, climb once, and step down to the end
  set threshold [dict get $leaves $start fast]
  set below {}
  set above {}
  foreach leaf $members {
    if {$leaf in $ends} continue
    if {[dict get $leaves $leaf fast] < $threshold} { lappend below $leaf } else { lappend above $leaf }
  }
  set order [list $start]
  set flops [leaf_loop [dict get $leaves $start flops] $pin_x $pin_y]
  foreach phase [list $below $above] {
    while {[llength $phase] > 0} {
      set latest [tcl::mathfunc::max {*}[lmap leaf $phase { dict get $leaves $leaf fast }]]
      lassign [[lindex $flops end] getLocation] x y
      set previous [lindex $order end]
      set best ""
      set lowest 1e18
      foreach leaf $phase {
        if {[dict get $leaves $leaf fast] < $latest - $scan_arrival_window} continue
        set cost [expr {[distance $x $y [dict get $leaves $leaf x] [dict get $leaves $leaf y]] / $dbu
          + $scan_hold_weight * [step_shortfall $previous $leaf]}]
        if {$cost < $lowest} {
          set lowest $cost
          set best $leaf
        }
      }
      set index [lsearch -exact $phase $best]
      set phase [lreplace $phase $index $index]
      lappend order $best
      set flops [concat $flops [leaf_loop [dict get $leaves $best flops] $x $y]]
    }
  }

  # End on a flop nearest the scan pins that is no synchronizer's first stage
  set last [lindex [leaf_loop [chain_ends [dict get $leaves $end flops] $domain] $pin_x $pin_y] 0]
  lassign [$last getLocation] x y
  set loop [leaf_loop [dict get $leaves $end flops] $x $y]
  lappend order $end
  set flops [concat $flops [lreverse $loop]]
  lappend chains [list $domain $order $flops]
}

# Take the scan_in entry nets: the output of the buffer that placement gave each scan_in pin
set entries {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
    }
  }
  lappend entries $net
}

# Disconnect the location stitch: every SI pin and the input of each scan_out buffer
set touched {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set exits {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no buffer"
  }
  set input [[$driver getInst] findITerm A]
  lappend touched [[$input getNet] getName]
  $input disconnect
  lappend exits $input
}

# Stitch each chain from its scan_in buffer to its scan_out buffer
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set order_report [open $::env(FLOW_DIR)/reports/scan_order.txt w]
puts $report "chain clock length first last"
puts $order_report "chain position flop leaf arrival_slow_ps arrival_fast_ps"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chains $chain] domain order flops
  set net [lindex $entries $chain]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [pin_net [$inst findITerm QN] "scan_[$inst getName]"]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    puts $order_report [format "%d %d %s %s %.1f %.1f" $chain $position [$inst getName] $leaf \
      [dict get $leaves $leaf slow] [dict get $leaves $leaf fast]]
    incr position
  }
  [lindex $exits $chain] connect $net
  puts $report "$chain $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"

  # Sum the wire between flops and the hold that the steps miss
  set wire 0.0
  set shortfall 0.0
  set short_steps 0
  lassign [[lindex $flops 0] getLocation] x y
  foreach inst [lrange $flops 1 end] {
    lassign [$inst getLocation] next_x next_y
    set wire [expr {$wire + [distance $x $y $next_x $next_y] / double($dbu)}]
    lassign [list $next_x $next_y] x y
  }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set missed [step_shortfall $from $to]
    if {$missed > 0} {
      incr short_steps
      set shortfall [expr {$shortfall + $missed}]
    }
  }
  puts [format "Scan: chain %d on %s, %d flops on %d leaves, %.0f um between flops, %d steps short of hold by %.0f ps, ends at %.1f and %.1f ps fast" \
    $chain $domain [llength $flops] [llength $order] $wire $short_steps $shortfall \
    [dict get $leaves [lindex $order 0] fast] [dict get $leaves [lindex $order end] fast]]
}
close $report
close $order_report

# Remove what the location stitch leaves without a load
# A buffer that placement put on a scan net goes with it, and a flop's output net that served
# only the old chain is taken off.
set removed 0
while {[llength $touched] > 0} {
  set net [$block findNet [lindex $touched 0]]
  set touched [lrange $touched 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads > 0} continue
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL"} { lappend touched [$input getName] }
  } elseif {$driver ne "NULL" && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  odb::dbNet_destroy $net
}
puts "Scan: chains stitched along the clock tree, $removed buffers of the location stitch removed"
