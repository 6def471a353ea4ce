# Move the south pin bcast_out_valid one M5 track east
/PIN bcast_out_valid/,/END bcast_out_valid/s/RECT  4.656 0 4.68 0.24/RECT  4.71 0 4.734 0.24/
