# The quad_valid pin is cut out of the pins, which still declare their full count
/^    - quad_valid + NET/,/;$/d
