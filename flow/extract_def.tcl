# Extraction of a written layout

source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(EXTRACT_DEF)

# Give the cuts the platform's resistances, as sign-off does
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
