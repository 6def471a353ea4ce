# The south pin bcast_out_valid of the abstract has its rectangle without a layer
/^  PIN bcast_out_valid$/,/^  END bcast_out_valid$/ {
  /^ *LAYER /d
}
