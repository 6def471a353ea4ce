# Metal-only change

source flow/settings.tcl
read_db $::env(CHANGE_START)
source flow/libraries.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set out $::env(CHANGE_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Note every cell's master, place, orientation and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Write the start's wiring, for the list of rerouted nets
write_def $out/start.def

# Read the edit list
set edits {}
set handle [open $::env(CHANGE_EDITS)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] > 0} {
    lappend edits [list $number {*}$words]
  }
}
close $handle
if {[llength $edits] == 0} {
  error "change: $::env(CHANGE_EDITS) holds no edit"
}

# Stop on a line that cannot be carried out
proc edit_error {number text} {
  error "change: $::env(CHANGE_EDITS):$number: $text"
}

# Find a signal pin of a cell that the start holds, with its master unchanged
proc find_pin {number name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    edit_error $number "no instance $name"
  }
  set name [$inst getName]
  if {![dict exists $::start_cells $name]} {
    edit_error $number "$name is not a cell of the start"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $::start_cells $name] 0]} {
    edit_error $number "$name is $master, not [lindex [dict get $::start_cells $name] 0] as at the start"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    edit_error $number "$master has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    edit_error $number "$name/$pin is a supply pin"
  }
  return $iterm
}

# Lift dont_touch from a net that an edit touches, and note it to be given back after routing
# The spares' nets carry the mark, and the database refuses to edit their pins under it.
set held {}
proc free_net {net} {
  dict set ::touched [$net getName] 1
  if {[$net isDoNotTouch]} {
    lappend ::held [$net getName]
    $net setDoNotTouch 0
  }
}

# Move a pin to a net, or off its net, with the cell's dont_touch lifted for the edit
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    free_net [$iterm getNet]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    free_net $net
    $iterm connect $net
  }
  $inst setDoNotTouch $touch
}

# Start an incremental route, so that the global router follows the edits
global_route -start_incremental

# Carry out each edit
set touched [dict create]
set removed {}
foreach edit $edits {
  set words [lassign $edit number command]
  switch -- $command {
    connect {
      if {[llength $words] != 3} {
        edit_error $number "connect takes INSTANCE PIN NET"
      }
      lassign $words name pin net_name
      set iterm [find_pin $number $name $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "Change: line $number creates net $net_name"
      } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        edit_error $number "$net_name is a supply net"
      }
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && $other ne $iterm} {
            edit_error $number "$net_name is already driven by [[$other getInst] getName]/[[$other getMTerm] getName]"
          }
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "INPUT"} {
            edit_error $number "$net_name is already driven by port [$port getName]"
          }
        }
      }
      set old_name "no net"
      if {[$iterm getNet] ne "NULL"} {
        set old_name [[$iterm getNet] getName]
      }
      if {$old_name eq $net_name} {
        edit_error $number "$name/$pin is already on $net_name"
      }
      move_pin $iterm $net
      puts "Change: line $number moves $name/$pin from $old_name to $net_name"
    }
    disconnect {
      if {[llength $words] != 2} {
        edit_error $number "disconnect takes INSTANCE PIN"
      }
      lassign $words name pin
      set iterm [find_pin $number $name $pin]
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        edit_error $number "$name/$pin is on no net"
      }
      move_pin $iterm NULL
      puts "Change: line $number takes $name/$pin off [$old getName]"
    }
    remove_net {
      if {[llength $words] != 1} {
        edit_error $number "remove_net takes NET"
      }
      set net_name [lindex $words 0]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        edit_error $number "no net $net_name"
      }
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins > 0} {
        edit_error $number "$net_name still has $pins pins"
      }
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
      dict unset touched $net_name
      set held [lsearch -all -inline -exact -not $held $net_name]
      lappend removed $net_name
      puts "Change: line $number removes net $net_name"
    }
    default {
      edit_error $number "unknown edit $command"
    }
  }
}
puts "Change: [llength $edits] edits, [dict size $touched] nets touched, [llength $removed] removed"

# Refuse a touched net that is left without pins or without a driver
set loose 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    puts "Change: net $net_name is left without pins and is not removed"
    incr loose
  } elseif {$drivers == 0} {
    puts "Change: net $net_name is left with $loads loads and no driver"
    incr loose
  } elseif {$loads == 0} {
    puts "Change: net $net_name is left with a driver and no load"
  }
}
if {$loose > 0} {
  error "change: $loose touched nets have no pins or no driver"
}

# Destroy the touched nets' wires
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations

# Count the touched nets that break an antenna rule
# The incremental global route already moves such a net to other layers, and no diode can be added
# to a frozen layout. repair_antennas is not called, because it reroutes every net of the design
# that breaks a rule, the start's own included. A technology without antenna rules (ASAP7) has
# nothing to check, and the report says so.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr rules
  }
}
set handle [open $out/antenna.rpt w]
if {$rules == 0} {
  set antennas "not applicable"
  puts $handle "not applicable: the technology LEF has no antenna rule"
} else {
  set antennas 0
  foreach net_name [lsort [dict keys $touched]] {
    set found [check_antennas -net $net_name]
    if {$found > 0} {
      puts $handle "$net_name $found"
      incr antennas
    }
  }
}
close $handle
if {$antennas ne "not applicable" && $antennas > 0} {
  error "change: $antennas touched nets break an antenna rule, see $out/antenna.rpt"
}

# Give the spares' nets their dont_touch back
foreach net_name [lsort -unique $held] {
  [$block findNet $net_name] setDoNotTouch 1
}

# Compare every cell with the start
set differences {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    lappend differences "$name was added ($now)"
  } elseif {$now ne [dict get $start_cells $name]} {
    lappend differences "$name is $now, was [dict get $start_cells $name]"
  }
  dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
  lappend differences "$name was removed"
}
foreach line $differences {
  puts "Change: cell $line"
}
if {[llength $differences] > 0} {
  error "change: [llength $differences] cells differ from the start"
}
puts "Change: every cell keeps its master, place and orientation"

# Save before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $out/final.v

# Read each net's routing statements from a DEF
proc def_wiring {path} {
  set wiring [dict create]
  set handle [open $path]
  set inside 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line - name]} {
      dict set wiring $name {}
    } elseif {[regexp {^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*?)\s*;?\s*$} $line - statement]} {
      dict lappend wiring $name $statement
    }
  }
  close $handle
  if {!$inside} {
    error "change: $path has no NETS section"
  }
  return $wiring
}

# List the nets whose wiring differs from the start
set before [def_wiring $out/start.def]
set after [def_wiring $out/final.def]
set rerouted {}
set moved 0
dict for {name statements} $after {
  set old {}
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
  }
  if {[lsort $old] ne [lsort $statements]} {
    lappend rerouted $name
    if {![dict exists $touched $name]} {
      incr moved
    }
  }
}
foreach name $removed {
  if {[dict exists $before $name] && [llength [dict get $before $name]] > 0} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  if {![dict exists $touched $name] && [$block findNet $name] ne "NULL"} {
    puts "Change: net $name ([[$block findNet $name] getSigType]) was rerouted, though no edit touched it"
  }
}
set handle [open $out/rerouted_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
file delete $out/start.def
puts "Change: [llength $rerouted] nets rerouted, [expr {[llength $rerouted] - $moved}] of them touched by the edits and $moved others"

# Count the router's violations
set violations 0
set handle [open $out/route_drc.rpt]
set report [read $handle]
close $handle
if {[string trim $report] ne ""} {
  set violations [regexp -all -line {^violation type:} $report]
  if {$violations == 0} {
    error "change: $out/route_drc.rpt is not empty but names no violation"
  }
}
if {[string is integer $antennas]} {
  puts "Change: $violations router violations, $antennas touched nets breaking an antenna rule"
} else {
  puts "Change: $violations router violations, antennas $antennas"
}

# Time the changed layout
extract_layout $out/change.spef
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max > $out/change_wns.rpt
report_tns -max >> $out/change_wns.rpt
report_worst_slack -min >> $out/change_wns.rpt
report_tns -min >> $out/change_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/change_wns.rpt
