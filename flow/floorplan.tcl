# Floorplan

source flow/settings.tcl

# Read the cells and the synthesized netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design zrop

# Check the constraints
read_sdc constraints/zrop_func.sdc
check_setup -verbose

# Sum the synthesized area, SRAMs included
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Fit whole rows into the die height, the SRAM stack within them
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set stack_height [expr {$sram_rows * $sram_height + ($sram_rows - 1) * $sram_channel}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
if {$stack_height > $core_height} {
  error "SRAM stack of $stack_height um is over the core height of $core_height um"
}

# Size the width by the routed utilization, for comparison
set sized_width [expr {ceil($cell_area * $route_growth / $utilization / $core_height / (2 * $site_width)) * 2 * $site_width}]
puts [format "Floorplan: width for 56%% routed utilization %.3f um, frozen core width %.3f um" \
  $sized_width [expr {$frozen_die_width - 2 * $core_margin}]]

# Keep the outline of RTL freeze
set die_width $frozen_die_width
set core_width [expr {$die_width - 2 * $core_margin}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > $max_aspect} {
  error "die of $die_width x $die_height um is over the aspect limit"
}
puts [format "Floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, synthesized utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / $core_width / $core_height}]]

# Make the die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the SRAMs back to back in the middle, banks 0 to 3 west and 4 to 7 east
# The east column is mirrored so that its pins face east. Each column stands where the middle
# of its M4 pins lies on an M3 track, and the stack's origin sits on the M4 pitch, so that every
# pin lies on a track of both layers. The two columns end up a few nm apart.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2 * $sram_rows} {
  error "found [llength $srams] SRAMs, expected [expr {2 * $sram_rows}]"
}
set m3 [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
set m3_first [ord::dbu_to_microns [lindex [$m3 getGridX] 0]]
set m3_pitch [ord::dbu_to_microns [expr {[lindex [$m3 getGridX] 1] - [lindex [$m3 getGridX] 0]}]]
set pin_box [[lindex [[$sram findMTerm "rdata_out\[0\]"] getMPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set middle [expr {$die_width / 2.0}]
set west_x [expr {floor(($middle - $sram_width + $pin_x - $m3_first) / $m3_pitch) * $m3_pitch + $m3_first - $pin_x}]
set east_x [expr {ceil(($middle + $sram_width - $pin_x - $m3_first) / $m3_pitch) * $m3_pitch + $m3_first - $sram_width + $pin_x}]
set grid 0.048
set stack_bottom [expr {round(($die_height - $stack_height) / 2.0 / $grid) * $grid}]
set sram_pitch [expr {$sram_height + $sram_channel}]
foreach name $srams index {0 1 2 3 4 5 6 7} {
  set row [expr {$sram_rows - 1 - $index % $sram_rows}]
  set y [expr {$stack_bottom + $row * $sram_pitch}]
  if {$index < $sram_rows} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation MY -exact
  }
}
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep M5 and V4 off the pin edge of each SRAM
# The SRAM's M4 supply stripes start 24 nm beside its signal pins, on the same tracks, so a via
# dropped onto a pin from M5 shorts them. The pins are then reached on M4 from outside alone.
set band [ord::microns_to_dbu $sram_pin_band]
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [list [$box xMin] [expr {[$box xMin] + $band}]]
  } else {
    set edge [list [expr {[$box xMax] - $band}] [$box xMax]]
  }
  foreach layer {M5 V4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [lindex $edge 0] [$box yMin] [lindex $edge 1] [$box yMax]
  }
}

# Cut rows around the SRAMs and place taps
# The end halo is wider than half a channel, so no rows stand between stacked SRAMs.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_pins -halo_width_y $sram_halo_ends

# Place the pins
source flow/pins.tcl

# Save
write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
