# Timing libraries

# Read the slow and fast corners, standard cells first so that times are in ps and loads in fF
# The register file has a typical view only, so it stands in both corners. The constraints
# derate it by twice the margin of the cells.
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(SRAM_LIB_TYPICAL)
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(SRAM_LIB_FAST)

# Set the wire values of the kit
source $::env(PLATFORM_DIR)/setRC.tcl
