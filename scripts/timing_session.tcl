# Timing session at one corner

# Read the corner's libraries
foreach lib $::env(SESSION_LIBERTY) {
  read_liberty $lib
}

# Read the routed layout from a database or a DEF, or a netlist around the macro's model
set layout $::env(SESSION_LAYOUT)
puts "Reading $layout"
switch [file extension $layout] {
  .odb {
    read_db $layout
  }
  .def {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
      read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
    read_def $layout
  }
  default {
    read_verilog $layout
    link_design $::env(SESSION_TOP)
  }
}

# Read the constraints without the commands named in SESSION_SDC_DROP
set handle [open $::env(SESSION_SDC)]
set kept {}
foreach line [split [read $handle] "\n"] {
  if {[lindex [split [string trim $line]] 0] in $::env(SESSION_SDC_DROP)} continue
  lappend kept $line
}
close $handle
file mkdir $::env(SESSION_DIR)
set constraints [file join $::env(SESSION_DIR) constraints.sdc]
set handle [open $constraints w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $constraints

# Propagate the clocks through the built tree
set_propagated_clock [all_clocks]

# Read the extracted parasitics of a layout
if {$::env(SESSION_SPEF) ne ""} {
  puts "Reading $::env(SESSION_SPEF)"
  read_spef $::env(SESSION_SPEF)

  # Stop on a net with loads that the parasitics leave out, or cover only in part
  # A driver whose net has no other pin (a spare adder output, a tie cell) has no wire to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  puts -nonewline $report
  set unread {}
  set partial 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ partially} $name]} {
      set partial 1
      continue
    }
    if {$name eq "" || [string match "Found *" $name]} continue
    if {$partial || [string first "/" $name] < 0} {
      lappend unread $name
      continue
    }
    set net [[get_pins $name] net]
    if {$net eq "NULL"} continue
    set others 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      if {[get_full_name [$pins next]] ne $name} {
        incr others
      }
    }
    $pins finish
    if {$others} {
      lappend unread $name
    }
  }
  if {[llength $unread]} {
    error "timing_session: FAIL, loaded nets without parasitics in $::env(SESSION_SPEF):\
      [llength $unread], such as the net driven by [lindex $unread 0]"
  }
}
