# Discard ECO on the release 1.0 layout

source flow/settings.tcl
read_db $::env(DISCARD_START)
source flow/libraries.tcl
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(DISCARD_DIR)
set reports $out/reports
file mkdir $reports

# Every cell and net that the change adds carries this prefix
set ::eco_prefix eco_discard_

# Patches at the D pins, by register
#   and_not_pending  old D and not discard pending
#   and_not_discard  old D and not discard acting
#   or_pending       old D or discard pending, out of reset
#   count            the incremented Gray count when discard acts
set patches {
  {u_core.u_quad_buffer.quad_ready$_DFF_P_} and_not_pending
  {u_core.u_lookup.valid\[*\]$_DFFE_PP_} and_not_discard
  {u_core.u_lookup.dirty\[*\]$_DFFE_PP_} and_not_discard
  {u_core.u_cache_ctrl.busy$_DFF_P_} or_pending
  {u_core.u_cache_ctrl.bcast_count_gray\[*\]$_DFFE_PP_} count
}
set pending_register {u_core.u_cache_ctrl.discard_pending$_DFFE_PP_}

# Index the start layout's instances by their netlist names
set start_cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  dict set registers [string map {\\ {}} [$inst getName]] $inst
}
puts "Discard ECO: [dict size $start_cells] cells in the start layout"

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the start layout"
  }
  return [dict get $::registers $name]
}

# Read the registers that synthesis of the patched RTL changed and added
set changed {}
set added {}
set handle [open $::env(DISCARD_REGISTERS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  lassign $line kind name
  switch -- $kind {
    changed { lappend changed $name }
    added { lappend added $name }
    default { error "register list: '$line' is neither a changed nor an added register" }
  }
}
close $handle

# Match them with the patches: every changed register has exactly one, every patch is used
set patched {}
foreach name $changed {
  set found {}
  foreach {pattern kind} $patches {
    if {[string match $pattern $name]} { lappend found $kind }
  }
  if {[llength $found] != 1} {
    error "changed register $name matches [llength $found] patches"
  }
  lappend patched $name [lindex $found 0]
}
foreach {pattern kind} $patches {
  if {[lsearch -glob $changed $pattern] < 0} {
    error "no changed register matches the patch $pattern"
  }
}
if {$added ne [list $pending_register]} {
  error "synthesis added the registers {$added}, and the ECO adds only $pending_register"
}
puts "Discard ECO: [llength $changed] registers to patch, [llength $added] to add"

# Time the start layout with its own parasitics
proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(DISCARD_START_SPEF)

proc d_pin {inst} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
}

proc d_slack {inst} {
  return [format %.1f [get_property [d_pin $inst] slack_max]]
}

set slack_before [dict create]
foreach {name kind} $patched {
  dict set slack_before $name [d_slack [register $name]]
}
report_worst_slack -max > $reports/eco_start.rpt
report_worst_slack -min >> $reports/eco_start.rpt

# Time from estimates until the ECO's own extraction, so that no stale parasitics meet the edits
estimate_parasitics -placement

# Track every net whose pins change
set ::touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Add one cell: $(prefix)N with its output on a new net, inputs as pin net pairs
set ::eco_count 0
proc add_cell {master inputs {output Y}} {
  set name $::eco_prefix[incr ::eco_count]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot add $master as $name"
  }
  foreach {pin net} $inputs {
    attach [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $::block ${name}_$output]
  attach [$inst findITerm $output] $net
  return $net
}

proc q_n {name} {
  return [[[register $name] findITerm QN] getNet]
}

# Start incremental routing before any change
global_route -start_incremental

# Decode a discard seen at the port
set reset_n [add_cell INVx1_ASAP7_75t_L [list A [q_n {u_core_reset_sync.sync_n$_DFF_P_}]]]
set seen [add_cell INVx1_ASAP7_75t_L [list A [q_n {u_core.u_cache_ctrl.bcast_seen$_SDFF_PP0_}]]]
set op_1 [add_cell INVx1_ASAP7_75t_L [list A [q_n {u_core.u_cache_ctrl.bcast_seen_op[1]$_DFF_P_}]]]
set seen_discard [add_cell AND3x1_ASAP7_75t_L [list A $seen B $op_1 C [q_n {u_core.u_cache_ctrl.bcast_seen_op[0]$_DFF_P_}]]]

# Add the pending flop, a scan flop like every other
set pending_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] ${eco_prefix}pending]
set pending_n [odb::dbNet_create $block ${eco_prefix}pending_QN]
attach [$pending_flop findITerm QN] $pending_n
set pending [add_cell INVx1_ASAP7_75t_L [list A $pending_n]]

# Act when the pipeline is drained, no commit waits and no flush or clear is pending
# The state register is RUN at 0. A commit waits while its request is 1 and its acknowledge 0.
set run_empty [add_cell AND4x1_ASAP7_75t_L [list \
  A [q_n {u_core.u_cache_ctrl.state[0]$_DFF_P_}] B [q_n {u_core.u_cache_ctrl.state[1]$_DFF_P_}] \
  C [q_n {u_core.u_cache_ctrl.state[2]$_DFF_P_}] D [q_n {u_core.u_quad_buffer.head_valid$_DFF_P_}]]]
set stages_empty [add_cell AND4x1_ASAP7_75t_L [list \
  A [q_n {u_core.u_quad_buffer.quad_ready$_DFF_P_}] B [q_n {u_core.u_stages.read_valid$_DFFE_PP_}] \
  C [q_n {u_core.u_stages.test_valid$_DFFE_PP_}] D [q_n {u_core.u_stages.write_valid$_DFFE_PP_}]]]
set commit_req [add_cell INVx1_ASAP7_75t_L [list A [q_n {u_commit_req_sync.sync_out$_DFF_P_}]]]
set commit_free [add_cell NAND2x1_ASAP7_75t_L [list A $commit_req B [q_n {u_core.u_cache_ctrl.commit_ack$_DFFE_PP_}]]]
set nothing_first [add_cell AND4x1_ASAP7_75t_L [list \
  A $commit_free B [q_n {u_core.u_cache_ctrl.flush_pending$_DFFE_PP_}] \
  C [q_n {u_core.u_cache_ctrl.clear_pending$_DFFE_PP_}] D $pending]]
set act [add_cell AND4x1_ASAP7_75t_L [list A $run_empty B $stages_empty C $nothing_first D $reset_n]]
set act_n [add_cell INVx2_ASAP7_75t_L [list A $act]]

# Set pending on a discard seen, clear it when it acts or in reset
set hold_or_seen [add_cell OR2x2_ASAP7_75t_L [list A $pending B $seen_discard]]
set pending_d [add_cell AND3x1_ASAP7_75t_L [list A $hold_or_seen B $act_n C $reset_n]]
attach [$pending_flop findITerm D] $pending_d

# Step the Gray count: flip bit 0 at even parity, else the bit above the lowest 1
set gray {}
set gray_n {}
foreach bit {0 1 2 3} {
  lappend gray_n [q_n "u_core.u_cache_ctrl.bcast_count_gray\[$bit\]\$_DFFE_PP_"]
  lappend gray [add_cell INVx1_ASAP7_75t_L [list A [lindex $gray_n end]]]
}
set parity_low [add_cell XOR2x1_ASAP7_75t_L [list A [lindex $gray 0] B [lindex $gray 1]]]
set parity_high [add_cell XOR2x1_ASAP7_75t_L [list A [lindex $gray 2] B [lindex $gray 3]]]
set parity [add_cell XOR2x1_ASAP7_75t_L [list A $parity_low B $parity_high]]
set flip_1 [add_cell AND2x2_ASAP7_75t_L [list A $parity B [lindex $gray 0]]]
set flip_2 [add_cell AND3x1_ASAP7_75t_L [list A $parity B [lindex $gray_n 0] C [lindex $gray 1]]]
set flip_3 [add_cell AND3x1_ASAP7_75t_L [list A $parity B [lindex $gray_n 0] C [lindex $gray_n 1]]]
set next_gray [list \
  [add_cell XNOR2x1_ASAP7_75t_L [list A [lindex $gray 0] B $parity]] \
  [add_cell XOR2x1_ASAP7_75t_L [list A [lindex $gray 1] B $flip_1]] \
  [add_cell XOR2x1_ASAP7_75t_L [list A [lindex $gray 2] B $flip_2]] \
  [add_cell XOR2x1_ASAP7_75t_L [list A [lindex $gray 3] B $flip_3]]]
set pending_out [add_cell AND2x2_ASAP7_75t_L [list A $pending B $reset_n]]

# Patch each changed register at its D pin, keeping its old D net
foreach {name kind} $patched {
  set inst [register $name]
  set d [$inst findITerm D]
  set old [$d getNet]
  switch -- $kind {
    and_not_pending { set new [add_cell AND2x2_ASAP7_75t_L [list A $old B $pending_n]] }
    and_not_discard { set new [add_cell AND2x2_ASAP7_75t_L [list A $old B $act_n]] }
    or_pending { set new [add_cell OR2x2_ASAP7_75t_L [list A $old B $pending_out]] }
    count {
      regexp {\[([0-9])\]} $name -> bit
      set new [add_cell AO22x1_ASAP7_75t_L [list A1 $act A2 [lindex $next_gray $bit] B1 $act_n B2 $old]]
    }
  }
  attach $d $new
}

# Clock the pending flop from the leaf of flush_pending, an ungated register of the same block
set neighbour [register {u_core.u_cache_ctrl.flush_pending$_DFFE_PP_}]
attach [$pending_flop findITerm CLK] [[$neighbour findITerm CLK] getNet]

# Place each new cell at the mean of the start cells that it connects to, then of new cells
proc eco_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match $::eco_prefix* [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}
set placed [dict create]
foreach round {1 2 3} {
  foreach inst [eco_cells] {
    if {[dict exists $placed [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {[dict exists $start_cells $name] || ($round > 1 && [dict exists $placed $name])} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst [eco_cells] {
  if {![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] connects to nothing placed"
  }
}

# Stitch the pending flop into the core_clk chain of its nearest scan flop
# The flop goes between that flop and the next, so the chain keeps its ends.
lassign [$pending_flop getLocation] fx fy
set best ""
set best_distance ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $pending_flop} continue
  if {[[$inst findITerm CLK] getNet] ne [[$pending_flop findITerm CLK] getNet]} continue
  set next ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
  }
  if {$next eq ""} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$best eq "" || $distance < $best_distance} {
    set best [list $inst $next]
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no scan flop on the pending flop's clock leaf has a successor in its chain"
}
lassign $best previous next
attach [$pending_flop findITerm SI] [[$previous findITerm QN] getNet]
attach [$pending_flop findITerm SE] [[$previous findITerm SE] getNet]
attach $next $pending_n
puts "Discard ECO: pending flop stitched after [$previous getName]"

# Follow the chain from a net to the next scan input or scan_out port, through buffers, inverter pairs
# and delay cells that repair put on the scan path
proc chain_step {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} { return [list port $chain] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  if {$depth < 6} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set found [chain_step [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

# Find the chain by its scan_out port, and write the stitch report with its new length
set net $pending_n
set chain ""
for {set step 0} {$chain eq ""} {incr step} {
  lassign [chain_step $net] kind value
  switch -- $kind {
    port { set chain $value }
    flop { set net [[$value findITerm QN] getNet] }
    default { error "the chain after the pending flop ends nowhere, [$net getName] after $step flops" }
  }
}
set handle [open $::env(DISCARD_SCAN_REPORT)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set report [open $reports/scan_chains.txt w]
puts $report [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  if {[lindex $line 0] eq $chain} {
    set line [lreplace $line 2 2 [expr {[lindex $line 2] + 1}]]
  }
  puts $report [join $line " "]
}
close $report
puts "Discard ECO: chain $chain is one flop longer"

# Take out the fill, then hold every start cell where it is
remove_fillers
foreach inst [$block getInsts] {
  if {![string match $eco_prefix* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Legalize the new cells in the room that fill held
detailed_placement
check_placement -verbose

# Route the changed nets again, from their pins
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "Discard ECO: [dict size $touched] nets rerouted from their pins"

# Repair the new logic alone on the routed estimate
# Every start cell and net is untouchable, so repair can only size and buffer the new logic.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $eco_prefix*]
unset_dont_touch [get_nets $eco_prefix*]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Give what repair added the ECO's prefix
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match $eco_prefix* [$inst getName]]} {
    $inst rename $eco_prefix[$inst getName]
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] > 0 && ![string match $eco_prefix* [$net getName]]} {
    set new 1
    foreach iterm [$net getITerms] {
      if {[dict exists $start_cells [[$iterm getInst] getName]]} { set new 0 }
    }
    if {$new} { $net rename $eco_prefix[$net getName] }
  }
}
detailed_placement
global_route -end_incremental

# Route in detail
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations

# Fill the rows again, and mend what fill touches
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Save the layout before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $out/final.v

# Extract and report
extract_layout $out/final.spef
report_worst_slack -max > $reports/eco_wns.rpt
report_tns -max >> $reports/eco_wns.rpt
report_worst_slack -min >> $reports/eco_wns.rpt
report_tns -min >> $reports/eco_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/eco_paths.rpt
report_checks -through [get_pins $eco_prefix*/*] -path_delay min_max -group_path_count 10 -digits 1 > $reports/eco_cell_paths.rpt

# Setup slack at each patched D pin, before and after
set handle [open $reports/patched_d_slack.txt w]
puts $handle [format "%-52s %8s %8s" register before after]
foreach {name kind} $patched {
  puts $handle [format "%-52s %8s %8s" $name [dict get $slack_before $name] [d_slack [register $name]]]
}
puts $handle [format "%-52s %8s %8s" $pending_register - [d_slack $pending_flop]]
close $handle

# Name the added register as synthesis of the patched RTL does, for the equivalence check
set handle [open $reports/register_names.txt w]
puts $handle "[$pending_flop getName] $pending_register"
close $handle

# Netlist difference against the start layout
set added_cells {}
set resized {}
set moved {}
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *FILLER* $master] || [string match DECAP* $master]} continue
  if {![dict exists $start_cells $name]} {
    lappend added_cells "$name $master [$inst getLocation]"
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_cells $name] start_master start_location
  if {$master ne $start_master} { lappend resized "$name $start_master $master" }
  if {[$inst getLocation] ne $start_location} { lappend moved "$name $start_location [$inst getLocation]" }
}
set removed {}
dict for {name entry} $start_cells {
  set master [lindex $entry 0]
  if {[string match *FILLER* $master] || [string match DECAP* $master]} continue
  if {![dict exists $kept $name]} { lappend removed "$name $master" }
}
set handle [open $reports/netlist_diff.txt w]
puts $handle "added [llength $added_cells]"
foreach line $added_cells { puts $handle "  $line" }
puts $handle "removed [llength $removed]"
foreach line $removed { puts $handle "  $line" }
puts $handle "resized [llength $resized]"
foreach line $resized { puts $handle "  $line" }
puts $handle "moved [llength $moved]"
foreach line $moved { puts $handle "  $line" }
puts $handle "nets reconnected [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $handle "  $name" }
close $handle
puts "Discard ECO: [llength $added_cells] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved, [dict size $touched] nets reconnected"
