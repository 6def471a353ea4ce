# SRAM rows given as an expression, which the check does not evaluate
set sram_rows [expr {2 * 2}]
