# Synthesis of zrop

set build $::env(SYNTH_DIR)

# Read the cells, standard cells first so that times are in ps and loads in fF
set_thread_count 4
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB_TYPICAL)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)

# Bar cells as the layout does, but keep the clock gate wrapper's cell
source flow/settings.tcl
set_dont_use $dont_use
unset_dont_use ICGx1_ASAP7_75t_L

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top zrop {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build at high effort
# At 833 ps the medium build took 2% more cell area (6,659.9 against 6,528.8 um2 with the
# SRAMs), which the locked outline has no room for.
file mkdir $build/stages
synthesize -effort high -stages $build/stages

# Write the netlist and reports
write_netlist $build/zrop.v
write_register_record $build/registers.tsv
report_results > $build/results.rpt
report_cell_usage -flat > $build/cells.rpt
report_checks -path_count 20 > $build/paths.rpt
