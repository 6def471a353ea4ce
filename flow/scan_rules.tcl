# Scan chain rules

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Find the first stages of synchronizers: flops fed by another clock or by a reset pin
proc first_stage {inst domain} {
  set data [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
  foreach start [get_fanin -to $data -flat -startpoints_only] {
    set name [get_full_name $start]
    set slash [string last / $name]
    if {$slash < 0} {
      if {$name in {core_rst_n ring_rst_n}} { return 1 }
      continue
    }
    set source [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$source eq "NULL"} {
      error "no instance for the fan-in start point $name"
    }

    # A register file's outputs launch from its read clock
    set clock_pin [$source findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$source findITerm rclk] }
    if {$clock_pin eq "NULL"} {
      error "fan-in start point $name has no clock pin"
    }
    set clock [clock_port $clock_pin]
    if {$clock ne "" && $clock ne $domain} { return 1 }
  }
  return 0
}

# Return the net on a pin, making one if it has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}
