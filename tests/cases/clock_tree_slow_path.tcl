# Clock path of one flop made of delay cells

source scripts/timing_session.tcl

# Swap every buffer from the clock pin of one core_clk flop back to the clock port for a delay cell
# with the same pins. The nets stay as they are, so the extracted parasitics still fit the layout.
set pin [lindex [all_registers -clock core_clk -clock_pins -edge_triggered] 0]
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set net [$block findNet [get_full_name [get_property $pin net]]]
set swapped {}
while {$net ne "NULL"} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
  $driver swapMaster $delay_cell
  lappend swapped [$driver getName]
  set net [[$driver findITerm A] getNet]
}
puts "Clock tree: [llength $swapped] buffers ahead of [get_full_name $pin] are now delay cells: $swapped"

# Save the bad layout
write_db $::env(SESSION_OUTPUT)
