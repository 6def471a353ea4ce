# Standalone constraints for the hand-off

namespace eval handoff {
  variable text {}
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers current_design}
}

# Read every corner's libraries, each SRAM view under a library name of its own
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(HANDOFF_CELLS_$corner) $::env(HANDOFF_SRAM_$corner)] {
    read_liberty -corner $corner $lib
  }
}

# Read the routed layout and its parasitics ahead of the constraints, as sign-off does
set layout $::env(HANDOFF_LAYOUT)
puts "Reading $layout"
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $layout
puts "Reading $::env(HANDOFF_SPEF)"
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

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

# Read one command of the source in the session and write its expanded form
proc handoff::command {command output} {
  variable text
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
  } else {
    uplevel #0 $command
    set line [expand $words]
    regsub -all {\\\n\s*} $line " " line
    regsub -all {\s*\n\s*} $line " " line
    puts $output $line
  }

  # Write the propagation that a helper did on the side
  set added {}
  foreach name [propagated] {
    if {$name ni $before} {
      lappend added $name
    }
  }
  if {[llength $added]} {
    puts $output "set_propagated_clock \[get_clocks [list $added]\]"
  }
}

# Name a file by the start of its checksum
proc handoff::checksum {path} {
  string range [lindex [exec sha256sum $path] 0] 0 15
}

# Read the source with the tree built, one command at a time, and write the expanded constraints
# The work runs inside a proc, so that no variable of the constraints meets one of its own.
proc handoff::write {source result layout spef corners} {
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "outside a repository"
  } elseif {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with changes"
  }
  set output [open $result.part w]
  puts $output "# Generated by flow/handoff_sdc.tcl from $source, for the routed layout [file tail $layout]"
  puts $output "# (sha256 [checksum $layout]) with its parasitics [file tail $spef] (sha256 [checksum $spef])"
  puts $output "# at commit $commit. The reference pins were chosen with the corners [join $corners {, }]"
  puts $output "# loaded. Every variable and helper call of the source is expanded. Write it again with"
  puts $output "# make handoff rather than by hand."

  # Record the environment that the source reads, such as the speed grade's period
  set handle [open $source]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {::env\((\w+)\)} [read $handle]] { set name }]]
  close $handle
  foreach name $names {
    if {![info exists ::env($name)]} {
      error "$source reads $name, which the environment does not set"
    }
    puts $output "# The source read $name = $::env($name) from the environment."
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

  set ::clock_tree_built 1
  puts "Reading $source"
  set handle [open $source]
  set pending ""
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    if {$pending eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      puts $output $line
      continue
    }
    append pending $line "\n"
    if {[info complete $pending]} {
      command $pending $output
      set pending ""
    }
  }
  close $handle
  if {$pending ne ""} {
    error "$source ends inside a command"
  }
  close $output
  file rename -force $result.part $result
  puts "Handoff SDC: wrote $result"
}

# Write the standalone constraints, or read written ones back where no output is named
if {$::env(HANDOFF_OUTPUT) ne ""} {
  handoff::write $::env(HANDOFF_SOURCE) $::env(HANDOFF_OUTPUT) $layout $::env(HANDOFF_SPEF) $corners
} else {
  puts "Reading $::env(HANDOFF_SOURCE)"
  read_sdc $::env(HANDOFF_SOURCE)
}

# Time the constraints as the timing sessions do, for the read-back to compare with
set_propagated_clock [all_clocks]
source scripts/worst_slack.tcl
write_worst_slacks $::env(HANDOFF_SLACKS) $corners
