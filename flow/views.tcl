# Hand-off views at one corner

# Read the corner's libraries, SRAM included
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}

# Read the routed layout
set layout $::env(VIEW_LAYOUT)
puts "Reading $layout"
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SRAM_LEF)
  read_def $layout
}

# Read the functional constraints without port drivers and derates
# The timing model would count a port's driver into every arc, the clock pin's into all of them.
# The chip derates the model's arcs itself, so the model holds nominal delays.
set handle [open $::env(VIEW_SDC)]
set kept {}
foreach line [split [read $handle] "\n"] {
  if {[lindex [split [string trim $line]] 0] in {set_driving_cell set_timing_derate}} continue
  lappend kept $line
}
close $handle
file mkdir $::env(VIEW_DIR)
set constraints [file join $::env(VIEW_DIR) views_$::env(VIEW_CORNER).sdc]
set handle [open $constraints w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $constraints

# Time the built tree with the extracted parasitics
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
report_clock_latency

# Write the timing model of this corner alone
set model [file join $::env(VIEW_DIR) zrop_$::env(VIEW_CORNER).lib]
write_timing_model -library_name zrop_$::env(VIEW_CORNER) -cell_name zrop $model
puts "Views: wrote $model"

# Write the abstract in the session that is asked for it
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "Views: wrote $::env(VIEW_LEF)"
}
