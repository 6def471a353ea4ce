# Clock tree

source flow/settings.tcl
read_db $::env(FLOW_DIR)/4_place.odb
source flow/libraries.tcl
read_sdc constraints/zrop_func.sdc
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Estimate clock wires on M5, where the trunk and the upper tree run
set_wire_rc -clock -layer M5

# Find the SRAM pair and the height of each bank
set srams {}
set bank_heights {}
set left 1e9
set right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  lappend srams $inst
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
  lappend bank_heights [expr {([$box yMin] + [$box yMax]) / 2}]
}
set bank_heights [lsort -integer -unique $bank_heights]
set middle [expr {($left + $right) / 2}]

# Place a clock buffer and give it its output net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  return $net
}

# Each SRAM clock pin hangs on its own clock gate, which placement put beside the pin
# Behind the gates, the tree builder balances the pins against the registers instead of building
# a macro tree of its own, clocked early.
set clock [$block findNet core_clk]

# Build the trunk: a root buffer at the clock pin, a spine driver on each face of the SRAM pair,
# and on each spine a tap at the height of each bank
# No buffer can stand on the SRAMs, so the trunk crosses them on M6 without one, and the tree
# builder works below the eight taps.
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set gap [ord::microns_to_dbu [expr {$sram_halo_pins + $clock_tap_gap}]]
set root_net [clock_buffer clock_root $clock_trunk_buffer \
  [expr {[$pin_box xMax] + $gap}] [$pin_box yMin] $clock]
set trunk_nets [list $root_net]
set taps {}
foreach side {west east} {
  if {$side eq "west"} {
    set spine_x [expr {$left - $gap - [$trunk_master getWidth]}]
    set tap_x [expr {$left - $gap - [$tap_master getWidth]}]
  } else {
    set spine_x [expr {$right + $gap}]
    set tap_x [expr {$right + $gap}]
  }
  set spine_net [clock_buffer clock_spine_$side $clock_trunk_buffer $spine_x [$pin_box yMin] $root_net]
  lappend trunk_nets $spine_net
  foreach height $bank_heights bank {0 1 2 3} {
    lappend taps [list $side $height [clock_buffer clock_tap_${side}_$bank $clock_tap_buffer $tap_x $height $spine_net]]
  }
}

# Give the trunk double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Hang each sink of core_clk on the tap of its side nearest to it
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_root"} continue
  lassign [$inst getLocation] x y
  set side [expr {$x < $middle ? "west" : "east"}]
  set best ""
  set distance 1e12
  foreach tap $taps {
    lassign $tap tap_side height net
    if {$tap_side eq $side && abs($y - $height) < $distance} {
      set distance [expr {abs($y - $height)}]
      set best $net
    }
  }
  $iterm disconnect
  $iterm connect $best
}

# Gather the flops of each tap behind a buffer of their own, amid them
# The tree builder balances what stands behind gates and buffers, but places flops that hang on a
# tap directly about 40 ps ahead of the gated ones.
set tap_nets [lmap tap $taps { [lindex $tap 2] getName }]
set groups {}
foreach tap $taps {
  set tap_net [lindex $tap 2]
  set flops {}
  foreach iterm [$tap_net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "[$tap_net getName]_flops"
  set net [clock_buffer $name $clock_group_buffer [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $tap_net]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $net
  }
  lappend groups [$net getName]
}
global_connect
detailed_placement

# Build the trees behind the clock gates and flop buffers first, then those below the taps and on
# ring_clk, then even out the taps of each spine and the two spines
# Each call sees how late the trees behind its nets are and balances against them. The trees are
# built for skew alone, since the tree builder otherwise spends the skew limit on purpose.
set gated $groups
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set spine_nets [lmap net [lrange $trunk_nets 1 end] { $net getName }]
clock_tree_synthesis -clk_nets $gated -buf_list $clock_buffers -max_skew $clock_skew_aim -no_timing
clock_tree_synthesis -clk_nets [concat $tap_nets ring_clk] -buf_list $clock_buffers \
  -root_buf $clock_trunk_buffer -max_skew $clock_skew_aim -no_timing
clock_tree_synthesis -clk_nets $spine_nets -buf_list $clock_buffers -max_skew $clock_skew_aim -no_timing
clock_tree_synthesis -clk_nets [$root_net getName] -buf_list $clock_buffers -max_skew $clock_skew_aim -no_timing
global_connect
detailed_placement

# Delay the leaves whose port registers arrive well ahead of the mean
# Sign-off holds every register on a port path within 5% of the period of the mean arrival at the
# registers, 41.6 ps at 833 ps. A small leaf of the broadcast and quad valid flops came out about
# 42 ps early. Each leaf with a port register more than port_clock_lead ahead gets one buffer in
# front of all its sinks, placed amid them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [dict create]
set sum 0.0
foreach pin [get_fanout -from [get_ports core_clk] -endpoints_only] {
  if {![string match {SDFH*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [dict size $arrivals]}]
set port_registers [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set early_nets {}
foreach cell $port_registers {
  set name [get_full_name $cell]
  if {![dict exists $arrivals $name] || [dict get $arrivals $name] > $mean - $port_clock_lead} continue
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {[lsearch -exact $early_nets $net] < 0} {
    lappend early_nets $net
  }
}
puts "Port registers: [llength $port_registers], mean arrival [format %.1f $mean] ps, [llength $early_nets] early leaves"
foreach net $early_nets {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "[$net getName]_late"
  set late_net [clock_buffer $name $clock_group_buffer [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $late_net
  }
  puts "Port registers: [llength $loads] sinks of [$net getName] moved behind $name"
}
global_connect
detailed_placement

# Stitch the scan chains again along the tree
source flow/scan_restitch.tcl

# Time the built tree: port budgets now count from the mean arrival at the registers
# The wires are estimated first, because the constraints pick their port references from the arrivals.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew -setup >> $reports/cts_latency.rpt
report_clock_skew -hold >> $reports/cts_latency.rpt

# Repair setup and hold at both corners, then legalize
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_wns.rpt
report_tns -max >> $reports/cts_wns.rpt
report_worst_slack -min >> $reports/cts_wns.rpt
report_tns -min >> $reports/cts_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/cts_paths.rpt

# Save
write_db $::env(FLOW_DIR)/5_cts.odb
write_def $::env(FLOW_DIR)/5_cts.def
