# The south output bcast_out_valid of the slow model goes under another name
s/pin("bcast_out_valid")/pin("bcast_spare_valid")/
