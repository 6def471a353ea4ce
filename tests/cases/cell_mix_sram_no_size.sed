# The SRAM abstract gives no size
/^  SIZE /d
