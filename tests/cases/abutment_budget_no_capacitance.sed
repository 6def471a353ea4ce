# The north input bcast_in_valid of the slow model gives no pin capacitance
/pin("bcast_in_valid")/,/timing()/ {
  /^ *capacitance : /d
}
