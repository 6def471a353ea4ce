# Setup slack at the D pins that release 1.1 patched

foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB_TYPICAL)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(REACH_DEF)
set ::clock_tree_built 1
read_sdc constraints/zrop_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(REACH_SPEF)

# Patched registers, with the spare levels and the cell of each level that the mapping gives them
# The valid bits have the most slack, so three of them take the two-level form.
set patches {
  {u_core.u_quad_buffer.quad_ready$_DFF_P_} 1 AND2x2
  {u_core.u_cache_ctrl.busy$_DFF_P_} 1 OR2x2
}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend patches "u_core.u_lookup.dirty\\\[$bit\\\]\$_DFFE_PP_" 1 AND2x2
  lappend patches "u_core.u_lookup.valid\\\[$bit\\\]\$_DFFE_PP_" [expr {$bit < 5 ? 1 : 2}] [lindex {AND2x2 AND2x2 AO22x1 AO22x1 AO22x1 NAND2x1 NAND2x1 NAND2x1} $bit]
}
foreach bit {0 1 2 3} {
  lappend patches "u_core.u_cache_ctrl.bcast_count_gray\\\[$bit\\\]\$_DFFE_PP_" 1 AO22x1
}

# Write one line per register: name, slack in ps, place in um, levels, cell
set handle [open $::env(REACH_OUT) w]
foreach {name levels cell} $patches {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in $::env(REACH_DEF)"
  }
  set slack [get_property [get_pins -of_objects [get_cells $name] -filter "name == D"] slack_max]
  lassign [$inst getLocation] x y
  puts $handle [format "%s %.1f %.2f %.2f %d %s" [string map {\\ {}} $name] $slack \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $levels $cell]
}
close $handle
puts "patched_slacks: [expr {[llength $patches] / 3}] registers written to $::env(REACH_OUT)"
