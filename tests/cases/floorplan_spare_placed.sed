# A spare cell of the grid is left free to move
/^    - spare_3_7_nand1 /s/+ FIXED/+ PLACED/
