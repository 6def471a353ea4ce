# Timing libraries

# Read the slow corner, standard cells first so that times are in ps and loads in fF
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB_TYPICAL)

# Set the wire values of the kit
source $::env(PLATFORM_DIR)/setRC.tcl
