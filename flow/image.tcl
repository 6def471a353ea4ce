# Layout picture, with the places of marked cells

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# Draw the whole die at a known scale
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
save_image -area [list 0 0 $width $height] -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)

# Write the pixel centre of each marked cell, the image's top row being the die's north edge
# IMAGE_MARK holds one pattern for each file of IMAGE_MARKS.
if {![info exists ::env(IMAGE_MARK)]} {
  exit
}
set scale [expr {$::env(IMAGE_WIDTH) / $width}]
foreach pattern $::env(IMAGE_MARK) file $::env(IMAGE_MARKS) {
  set handle [open $file w]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {round((([$box xMin] + [$box xMax]) / 2.0 / $dbu) * $scale)}]
    set y [expr {round(($height - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) * $scale)}]
    puts $handle "$x $y"
  }
  close $handle
}
