# Hand-off abstract and timing model read back around one instance

# Read the abstract and one corner's model
set corner $::env(READBACK_CORNER)
read_lef $::env(TECH_LEF)
puts "Reading $::env(READBACK_LEF)"
read_lef $::env(READBACK_LEF)
puts "Reading $::env(READBACK_MODEL)"
read_liberty $::env(READBACK_MODEL)

# Link a netlist that holds one instance of the macro
puts "Reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design zrop_context

# Report the abstract that the instance took
set master [[[ord::get_db_block] findInst u_macro] getMaster]
set signals 0
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies "[$term getName] [$term getSigType]"
  } else {
    incr signals
  }
}
set pins [llength [get_pins u_macro/*]]
puts [format "Model readback: %s abstract %s of %.3f x %.3f um, %d signal pins and %s, class %s" $corner \
  [$master getName] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  $signals [join $supplies " and "] [$master getType]]
puts "Model readback: $corner model cell [get_name [get_lib_cells */zrop]] with $pins pins on the instance"
if {$signals != $pins} {
  error "the abstract has $signals signal pins and the model $pins"
}

# Time one path into the macro and one out of it
# One clock on both clock pins and zero port delays only give the paths a frame.
create_clock -name frame -period 1000 [get_ports {core_clk ring_clk}]
set_input_delay -clock frame 0 [all_inputs -no_clocks]
set_output_delay -clock frame 0 [all_outputs]
foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
  set paths [find_timing_paths -$direction $ports -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no path $direction the ports"
  }
  set path [lindex $paths 0]
  puts [format "Model readback: %s path %s the ports, %s to %s, slack %.1f ps" $corner $direction \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_checks -from [all_inputs -no_clocks] -path_delay max -fields {input_pin}
