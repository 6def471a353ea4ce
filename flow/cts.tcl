# Clock tree

source flow/settings.tcl
read_db $::env(FLOW_DIR)/4_place.odb
source flow/libraries.tcl
read_sdc constraints/zrop_func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Estimate clock wires on M5, where the trunk and the upper tree run
set_wire_rc -clock -layer M5

# Find the SRAM pair
set srams {}
set left 1e9
set right 0
set bottom 1e9
set top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  lappend srams $inst
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set right [expr {max($right, [$box xMax])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set top [expr {max($top, [$box yMax])}]
}
set middle [expr {($left + $right) / 2}]
set tap_y [expr {($bottom + $top) / 2}]

# Take the SRAM clock pins off core_clk
# The tree builder would put them on a tree of their own, clocked well before the flops, so they
# join the register tree beside their pins once it is built.
set clock [$block findNet core_clk]
foreach inst $srams {
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# Place the trunk: a root buffer at the clock pin and a tap at each face of the SRAM pair
# No buffer can stand on the SRAMs, so the trunk crosses them unbuffered under a rule of double
# width and spacing, and the tree builder works below the two taps.
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set halo [ord::microns_to_dbu [expr {$sram_halo_pins + $clock_tap_gap}]]
set places [dict create \
  clock_root [list [expr {[$pin_box xMax] + $halo}] [$pin_box yMin]] \
  clock_tap_west [list [expr {$left - $halo - [$trunk_master getWidth]}] $tap_y] \
  clock_tap_east [list [expr {$right + $halo}] $tap_y]]
set nets [dict create \
  clock_root [odb::dbNet_create $block clock_trunk] \
  clock_tap_west [odb::dbNet_create $block clock_west] \
  clock_tap_east [odb::dbNet_create $block clock_east]]
dict for {name place} $places {
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [expr {$name eq "clock_root" ? $clock : [dict get $nets clock_root]}]
  [$buffer findITerm Y] connect [dict get $nets $name]
}

# Hang each sink of core_clk on the tap of its side
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_root"} continue
  lassign [$inst getLocation] x y
  set side [expr {$x < $middle ? "clock_tap_west" : "clock_tap_east"}]
  $iterm disconnect
  $iterm connect [dict get $nets $side]
}
global_connect
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net clock_trunk
detailed_placement

# Build the trees behind the clock gates first, then those below the taps and on ring_clk
# A tap's tree then sees how late each gate's own tree is and balances against it.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated -buf_list $clock_buffers -max_skew $clock_skew_aim
clock_tree_synthesis -clk_nets {clock_west clock_east ring_clk} -buf_list $clock_buffers \
  -root_buf $clock_trunk_buffer -max_skew $clock_skew_aim

# Find the ungated leaves of the register tree
proc tree_root {net} {
  for {set level 0} {$level < 32} {incr level} {
    if {[$net getName] in {clock_west clock_east core_clk}} { return [$net getName] }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [tree_root $net] eq ""} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[$inst getLocation]]
      break
    }
  }
}
# Clock each SRAM from the parent of the nearest leaf on its side
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst $srams {
  set pin [[$inst findITerm rclk] getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set best ""
  set distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {($leaf_x < $middle) != ($x < $middle)} continue
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [$inst getName]"
  }

  # Give the SRAM a buffer of its own beside its pins, fed like the leaf, so that its load
  # does not slow the leaf's flops
  set driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set parent [[$driver findITerm A] getNet]
  set name "[$inst getName]_clock"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set net [odb::dbNet_create $block $name]
  set offset [ord::microns_to_dbu [expr {$sram_halo_pins + 0.5}]]
  set buffer_x [expr {$x < $middle ? $x - $offset - [$sram_buffer getWidth] : $x + $offset}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
}
global_connect
detailed_placement

# Time the built tree: port budgets now count from the mean arrival at the registers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew -setup >> $reports/cts_latency.rpt
report_clock_skew -hold >> $reports/cts_latency.rpt

# Repair setup and hold, then legalize
repair_timing -setup -hold -hold_margin $hold_margin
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
