# The first placed cell loses its location
0,/+ PLACED ( -*[0-9]* -*[0-9]* ) [A-Z]*/s//+ UNPLACED/
