# The model's res_ready pin with 60 fF in place of its extracted load
/pin("res_ready")/,/timing()/ {
  s/capacitance : [0-9.]*/capacitance : 60.0/
  s/capacitance_range ([0-9., ]*)/capacitance_range (60.0, 60.0)/
}
