# North inputs of the slow model load the neighbour's south outputs with 60 fF
/pin("bcast_in_/,/timing()/ {
  s/capacitance : [0-9.]*/capacitance : 60.0/
  s/capacitance_range ([0-9., ]*)/capacitance_range (60.0, 60.0)/
}
