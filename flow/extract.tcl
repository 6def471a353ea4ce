# Extraction

# Extract the routed layout into a SPEF and read it at both corners
proc extract_layout {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
