# Rename one quad port, which the netlist then lacks
s/{quad_valid /{quad_valid_lost /
