# Hand-off constraints read back in a session of their own

# Read one corner's libraries, the routed netlist and its parasitics
set corner $::env(READBACK_CORNER)
define_corners $corner
foreach lib $::env(READBACK_LIBERTY) {
  read_liberty $lib
}
puts "Reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design zrop
puts "Reading $::env(READBACK_SPEF)"
read_spef $::env(READBACK_SPEF)

# Read the constraints between two marks, so that their warnings can be told from the libraries'
puts "Readback: reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "Readback: read $::env(READBACK_SDC)"

# Find what the constraints leave untimed
check_setup -verbose
puts "Readback: checked"

source scripts/worst_slack.tcl
write_worst_slacks $::env(READBACK_SLACKS) $corner
