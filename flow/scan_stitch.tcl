# Scan chain stitching

set block [ord::get_db_block]

source flow/scan_rules.tcl

# Sort the scan flops into the clock domains
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

# Order a group as a loop from the west edge: east along its upper half, back along its lower half
proc loop_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $flops $half end]]
  return [concat $upper $lower]
}

# Cut core_clk into horizontal bands of equal length, one chain each; ring_clk is one chain
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 2 [dict get $domains core_clk]]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [loop_order $band]
}
lappend chains [loop_order [dict get $domains ring_clk]]

# Stitch each chain from scan_in to scan_out
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
puts $report "chain clock length first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set domain [expr {$chain == $scan_ring_chain ? "ring_clk" : "core_clk"}]
  set flops [lmap flop [lindex $chains $chain] { lindex $flop 0 }]

  # Keep a synchronizer's first stage off the end of the chain, so that its
  # output never reaches scan_out
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [first_stage [lindex $flops end] $domain]} {
    set flops [linsert [lrange $flops 0 end-1] [expr {$last - 1}] [lindex $flops end]]
  }
  if {[first_stage [lindex $flops end] $domain]} {
    error "chain $chain ends on a synchronizer's first stage"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [pin_net [$inst findITerm QN] "scan_[$inst getName]"]
  }

  # Move scan_out from its tie cell to the last flop, and drop the tie cell if nothing else reads it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  puts $report "$chain $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
puts "Scan: [llength $core_flops] core_clk flops in $core_chains chains, [llength [dict get $domains ring_clk]] ring_clk flops in one"
