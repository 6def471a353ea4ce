# Scan flop swap

source flow/settings.tcl
read_db $::env(FLOW_DIR)/2_pdn.odb

# Replace each flop by the scan flop of the same drive, under the same name
# SDFH has the pins of DFFHQN (CLK, D, QN) and adds SE and SI. SI is left open until the
# chains are stitched by location after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $old_master -> drive]} continue
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_L"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$inst getName] ($old_master)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Refuse any other register, clock gates and SRAMs aside
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "Scan: $swapped flops swapped"
global_connect

# Save
write_db $::env(FLOW_DIR)/3_scan.odb
write_def $::env(FLOW_DIR)/3_scan.def
