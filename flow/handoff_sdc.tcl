# Standalone constraints of one corner for the hand-off

namespace eval handoff {
  variable text {}
  variable lines {}
  variable references {}
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers current_design}
}

# Read one corner's libraries, the routed netlist and its parasitics
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
puts "Reading $::env(HANDOFF_NETLIST)"
read_verilog $::env(HANDOFF_NETLIST)
link_design zrop
puts "Reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Turn a result of the session into SDC words: objects by their full names
proc handoff::words {value} {
  set words {}
  foreach item $value {
    if {[regexp {^_[0-9a-f]+_p_(Pin|Port|Clock|Instance|Net|LibertyCell)$} $item -> kind]} {
      set item [expr {$kind eq "Clock" ? [get_name $item] : [get_full_name $item]}]
    }
    lappend words $item
  }
  return $words
}

# Index just past the bracket or brace that closes the one at start
proc handoff::closing {command start} {
  set open [string index $command $start]
  set close [expr {$open eq "\[" ? "\]" : "\}"}]
  set depth 0
  for {set index $start} {$index < [string length $command]} {incr index} {
    set char [string index $command $index]
    if {$char eq "\\"} {
      incr index
    } elseif {$open eq "\[" && $char eq "\{"} {
      set index [expr {[closing $command $index] - 1}]
    } elseif {$char eq $open} {
      incr depth
    } elseif {$char eq $close} {
      incr depth -1
      if {$depth == 0} {
        return [expr {$index + 1}]
      }
    }
  }
  error "unbalanced $open in: $command"
}

# Text of a command with every variable and every helper call replaced by what it stands for
# Object queries stay as they are written, so that the ports keep their source's patterns.
proc handoff::expand {command} {
  variable text
  variable queries
  set out ""
  set length [string length $command]
  for {set index 0} {$index < $length} {} {
    set char [string index $command $index]
    set splice [expr {[string range $command $index $index+3] eq "\{*\}\$"}]
    if {$splice || $char eq "\$"} {
      if {$splice} {
        incr index 3
      }
      if {![regexp -start [expr {$index + 1}] {\A(?:\{([^\}]+)\}|([A-Za-z0-9_:]+))} $command match braced plain]} {
        error "a \$ that names no variable in: $command"
      }
      set name [expr {$braced ne "" ? $braced : $plain}]
      if {![dict exists $text $name]} {
        error "variable $name is used before the constraints set it: $command"
      }
      lassign [dict get $text $name] kind value
      if {$kind eq "query"} {
        if {$splice} {
          error "{*}\$$name spreads an object query: $command"
        }
        append out $value
      } else {
        append out [expr {$splice || [llength $value] == 1 ? [join [lmap word $value { list $word }]] : [list $value]}]
      }
      incr index [expr {1 + [string length $match]}]
    } elseif {$char eq "\{"} {
      set end [closing $command $index]
      append out [string range $command $index $end-1]
      set index $end
    } elseif {$char eq "\["} {
      set end [closing $command $index]
      set inner [string range $command $index+1 $end-2]
      if {[regexp {^\s*(\S+)} $inner -> verb] && $verb in $queries} {
        append out "\[[expand $inner]\]"
      } else {
        append out [list [words [uplevel #0 $inner]]]
      }
      set index $end
    } elseif {$char eq "\\"} {
      append out [string range $command $index $index+1]
      incr index 2
    } else {
      append out $char
      incr index
    }
  }
  return $out
}

# Clocks that the session propagates
proc handoff::propagated {} {
  set names {}
  foreach clock [all_clocks] {
    if {[$clock is_propagated]} {
      lappend names [get_name $clock]
    }
  }
  return $names
}

# Early and late arrival of a clock's rising edge at a register clock pin, in ps
proc handoff::arrivals {pin clock} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report] {
    if {$name eq $clock} {
      return [list $early $late]
    }
  }
  error "no rising $clock arrival at $pin: $report"
}

# Count a port delay from the clock edge where the source counts it from a register clock pin
# OpenSTA takes the pin's late arrival for a -max delay and its early arrival for a -min one,
# derates included. A number of that size serves every timer, whichever side it would take.
proc handoff::from_edge {line} {
  variable references
  if {![regexp {^(set_input_delay|set_output_delay)\s} $line -> verb]
      || ![regexp {\s-reference_pin\s+(?:\{([^\}]*)\}|(\S+))} $line reference braced plain]} {
    return $line
  }
  set pin [expr {$braced ne "" ? $braced : $plain}]
  if {![regexp {\s-clock\s+(\S+)} $line -> clock]} {
    error "a reference pin without its clock: $line"
  }
  if {[regexp {\s-(clock_fall|network_latency_included|source_latency_included)(\s|$)} $line]} {
    error "a reference pin on a falling edge or with latency included: $line"
  }
  set sides [regexp -all -inline {\s-(max|min)\s+(\S+)} $line]
  if {[llength $sides] != 3 || ![string is double -strict [lindex $sides 2]]} {
    error "give -max and -min in commands of their own with a number each: $line"
  }
  lassign $sides given side value

  # Add the arrival to an input delay, take it from an output delay
  lassign [arrivals $pin $clock] early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set delay [expr {$verb eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  dict set references [list $clock $pin] [list $early $late]
  set line [string map [list $reference "" $given " -$side [format %.4f $delay]"] $line]
  return $line
}

# Read one command of the source in the session and keep its expanded form
proc handoff::command {command} {
  variable text
  variable lines
  set before [propagated]
  set words [string trim $command]
  regexp {^(\S+)} $words -> verb
  if {[regexp {^set\s+([A-Za-z0-9_:]+)\s+(.+)$} $words -> name value]} {
    uplevel #0 $command
    set query [expr {[string index $value 0] eq "\[" && [closing $value 0] == [string length $value]}]
    if {$query && [regexp {^\[\s*(\S+)} $value -> inner] && $inner in $handoff::queries} {
      dict set text $name [list query [expand $value]]
    } else {
      dict set text $name [list words [words [uplevel #0 [list set $name]]]]
    }
  } elseif {$verb eq "source"} {
    uplevel #0 $command
    puts "Handoff SDC: left out $words, whose procs are expanded where they are used"
  } elseif {$verb eq "proc"} {
    uplevel #0 $command
    puts "Handoff SDC: left out the proc [lindex $words 1], which is expanded where it is used"
  } else {
    uplevel #0 $command
    set line [expand $words]
    regsub -all {\\\n\s*} $line " " line
    regsub -all {\s*\n\s*} $line " " line
    if {$verb eq "create_clock" && [regexp {\s-waveform\s} $line]} {
      error "the reference arrivals are counted from a rising edge at time 0: $line"
    }
    lappend lines $line
  }

  # Keep the propagation that a helper did on the side
  set added {}
  foreach name [propagated] {
    if {$name ni $before} {
      lappend added $name
    }
  }
  if {[llength $added]} {
    lappend lines "set_propagated_clock \[get_clocks [list $added]\]"
  }
}

# Name a file by the start of its checksum
proc handoff::checksum {path} {
  string range [lindex [exec sha256sum $path] 0] 0 15
}

# Read the source with the tree built, one command at a time, and write the expanded constraints
# The work runs inside a proc, so that no variable of the constraints meets one of its own.
proc handoff::write {source result netlist spef corner} {
  variable lines
  variable references
  set ::clock_tree_built 1
  puts "Reading $source"
  set handle [open $source]
  set pending ""
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    if {$pending eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      lappend lines $line
      continue
    }
    append pending $line "\n"
    if {[info complete $pending]} {
      command $pending
      set pending ""
    }
  }
  close $handle
  if {$pending ne ""} {
    error "$source ends inside a command"
  }

  # Take the arrivals once every constraint is read, as the timing of the source does
  set lines [lmap line $lines { from_edge $line }]

  # Header: source, views, corner and how the port delays were counted
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "outside a repository"
  } elseif {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with changes"
  }
  set name [string toupper $corner]
  set output [open $result.part w]
  puts $output "# Generated by flow/handoff_sdc.tcl from $source for corner $name alone, with"
  puts $output "# the routed netlist [file tail $netlist] (sha256 [checksum $netlist]) and its parasitics [file tail $spef]"
  puts $output "# (sha256 [checksum $spef]), at commit $commit. Every variable and helper call"
  puts $output "# of the source is expanded, and every port delay counts from the ideal clock edge. Where the"
  puts $output "# source counts a delay from a register clock pin, that pin's late arrival at $name is added to a"
  puts $output "# -max input delay and its early arrival to a -min one, and each is taken off an output delay"
  puts $output "# alike. Read this file only in a session of corner $name, and write it again with make handoff"
  puts $output "# rather than by hand."

  # Record the environment that the source reads, such as the speed grade's period
  set handle [open $source]
  set names [lsort -unique [lmap {match word} [regexp -all -inline {::env\((\w+)\)} [read $handle]] { set word }]]
  close $handle
  foreach word $names {
    if {![info exists ::env($word)]} {
      error "$source reads $word, which the environment does not set"
    }
    puts $output "# The source read $word = $::env($word) from the environment."
  }
  dict for {key times} $references {
    lassign $key clock pin
    lassign $times early late
    puts $output "# Reference pin of $clock at $name: $pin"
    puts $output "#   early arrival [format %.4f $early] ps, late arrival [format %.4f $late] ps"
  }
  puts $output ""

  # State the session's units, so that a reader with other library units is warned
  with_output_to_variable units { report_units }
  if {![regexp {time 1(\w+)} $units -> time] || ![regexp {capacitance 1(\w+)} $units -> load]} {
    error "the session's units were not read: $units"
  }
  puts $output "# Units"
  puts $output "set_units -time $time -capacitance $load"
  puts $output ""

  puts $output [join $lines "\n"]
  close $output
  file rename -force $result.part $result
  puts "Handoff SDC: wrote $result, [dict size $references] reference pins turned into numbers"
}

# Write the corner's constraints, then time the source as the read-back times them
handoff::write $::env(HANDOFF_SOURCE) $::env(HANDOFF_OUTPUT) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $corner
source scripts/worst_slack.tcl
write_worst_slacks $::env(HANDOFF_SLACKS) $corner
