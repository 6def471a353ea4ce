# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set site_dbu [ord::microns_to_dbu $site_width]

# Find the SRAM column with its halos
set column_left 1e12
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set column_left [expr {min($column_left, [$box xMin] - [ord::microns_to_dbu $sram_halo_pins])}]
  set column_right [expr {max($column_right, [$box xMax] + [ord::microns_to_dbu $sram_halo_pins])}]
}
if {$column_right == 0} {
  error "spares: no $sram_master in the block"
}

# Find the standard-cell area on each side of the column from the rows
# Rows stop at the halos, so every row lies wholly on one side, and no row stands over a channel.
set sides [dict create west {1e12 1e12 0 0} east {1e12 1e12 0 0}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $column_left} {
    set side west
  } elseif {[$box xMin] >= $column_right} {
    set side east
  } else {
    error "spares: row [$row getName] reaches into the SRAM column or its halos"
  }
  lassign [dict get $sides $side] x0 y0 x1 y1
  dict set sides $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  lappend rows [list $side [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

# Keep the taps and the cells already placed (the SRAM clock gates) as obstacles
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {obstacles x0 y0 x1 y1} {
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Lay out one group in two rows: the flop, the complex gates and the ties above, the simple gates below
set upper {}
set lower {}
foreach {cell count} $spare_cells {
  for {set n 1} {$n <= $count} {incr n} {
    if {$cell in {SDFHx1 XOR2x1 AOI22x1 AO22x1}} {
      lappend upper [list $cell $n]
    } else {
      lappend lower [list $cell $n]
    }
  }
}
foreach cell $spare_ties {
  lappend upper [list $cell 1]
}
proc row_width {cells vt} {
  set width 0
  foreach entry $cells {
    incr width [[[ord::get_db] findMaster [lindex $entry 0]_ASAP7_75t_$vt] getWidth]
  }
  return $width
}
set group_width [expr {max([row_width $upper $spare_vt], [row_width $lower $spare_vt])}]
set row_dbu [ord::microns_to_dbu $row_height]

# Short names of the kinds, for instance names
set kinds {INVx1 inv BUFx2 buf NAND2x1 nand NOR2x1 nor AND2x2 and OR2x2 or AO22x1 ao AOI22x1 aoi XOR2x1 xor
  SDFHx1 flop TIELOx1 tielo TIEHIx1 tiehi}

# Place the groups at the middles of equal tiles, no tile larger than the spare pitch
set clock [$block findNet core_clk]
set scan_enable [$block findNet scan_en]
set report [open $::env(FLOW_DIR)/reports/spares_placed.txt w]
puts $report "instance master x y orientation"
set groups 0
set column_base 0
foreach side {west east} {
  lassign [dict get $sides $side] x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / double([ord::microns_to_dbu $spare_pitch_x]) - 1e-9))}]
  set tiers [expr {int(ceil(($y1 - $y0) / double([ord::microns_to_dbu $spare_pitch_y]) - 1e-9))}]
  set pitch_x [expr {($x1 - $x0) / double($columns)}]
  set pitch_y [expr {($y1 - $y0) / double($tiers)}]
  puts [format "Spares: %s side %.2f x %.2f um, %d columns and %d rows, pitch %.2f x %.2f um" $side \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] $columns $tiers \
    [ord::dbu_to_microns [expr {round($pitch_x)}]] [ord::dbu_to_microns [expr {round($pitch_y)}]]]
  for {set column 0} {$column < $columns} {incr column} {
    for {set tier 0} {$tier < $tiers} {incr tier} {
      set center_x [expr {$x0 + ($column + 0.5) * $pitch_x}]
      set center_y [expr {$y0 + ($tier + 0.5) * $pitch_y}]
      set name "spare_[expr {$column_base + $column}]_$tier"

      # Take the two rows whose common edge is nearest the middle of the tile
      set bottom [expr {$y0 + round(($center_y - $y0) / $row_dbu - 1) * $row_dbu}]
      set pair {}
      foreach row $rows {
        lassign $row row_side row_y
        if {$row_side eq $side && ($row_y == $bottom || $row_y == $bottom + $row_dbu)} {
          lappend pair $row
        }
      }
      if {[llength $pair] != 2} {
        error "spares: $name has no pair of rows at y [ord::dbu_to_microns $bottom]"
      }
      set pair [lsort -integer -index 1 $pair]
      lassign [lindex $pair 0] - - row_x0 row_x1

      # Start on a site near the middle and step aside, a site at a time, off taps and placed cells
      set start [expr {$row_x0 + round(($center_x - $group_width / 2.0 - $row_x0) / $site_dbu) * $site_dbu}]
      set found ""
      for {set step 0} {$step < 200} {incr step} {
        set x [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_dbu}]
        if {$x < $row_x0 || $x + $group_width > $row_x1} continue
        if {![overlaps $obstacles $x $bottom [expr {$x + $group_width}] [expr {$bottom + 2 * $row_dbu}]]} {
          set found $x
          break
        }
      }
      if {$found eq ""} {
        error "spares: no free place for $name near [ord::dbu_to_microns [expr {round($center_x)}]] [ord::dbu_to_microns $bottom]"
      }
      lappend obstacles [list $found $bottom [expr {$found + $group_width}] [expr {$bottom + 2 * $row_dbu}]]

      # Create the cells, fixed, each row's cells in the row's orientation
      set low [odb::dbNet_create $block ${name}_low]
      set high [odb::dbNet_create $block ${name}_high]
      foreach cells [list $lower $upper] row [lsort -integer -index 1 $pair] {
        lassign $row - row_y - - orientation
        set x $found
        foreach entry $cells {
          lassign $entry cell n
          set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
          set inst [odb::dbInst_create $block $master ${name}_[dict get $kinds $cell]$n]
          $inst setOrient $orientation
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          puts $report "[$inst getName] [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y] $orientation"
          incr x [$master getWidth]

          # Tie every input low; the flop takes the clock and scan enable, and SI from the stitch
          foreach mterm [$master getMTerms] {
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set iterm [$inst findITerm $pin]
            if {$cell eq "TIELOx1"} {
              $iterm connect $low
            } elseif {$cell eq "TIEHIx1"} {
              $iterm connect $high
            } elseif {[$mterm getIoType] ne "INPUT"} {
              # Give each output a net of its own, so the netlist shows the spare's constant
              if {$cell ne "SDFHx1"} {
                $iterm connect [odb::dbNet_create $block [$inst getName]_$pin]
              }
              continue
            } elseif {$cell eq "SDFHx1" && $pin eq "CLK"} {
              $iterm connect $clock
            } elseif {$cell eq "SDFHx1" && $pin eq "SE"} {
              $iterm connect $scan_enable
            } elseif {$cell eq "SDFHx1" && $pin eq "SI"} {
              continue
            } else {
              $iterm connect $low
            }
          }
        }
      }
      incr groups
    }
  }
  incr column_base $columns
}
close $report
global_connect

# Keep the repairs off the spares
# The flop stays free, because the clock tree and the scan stitch reconnect its pins.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spares: $groups groups of [expr {[llength $upper] + [llength $lower]}] cells placed and fixed"
