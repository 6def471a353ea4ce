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
  report_parasitic_annotation
}
