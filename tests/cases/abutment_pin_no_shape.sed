# The pair bcast_in_valid and bcast_out_valid keep their placements but lose their shapes
/^    - bcast_\(in\|out\)_valid + NET/,/;$/ {
  /+ LAYER /d
}
