# The slow model ends in the middle of its pins, as a copy cut short would
/pin("ring_out_valid")/,$d
