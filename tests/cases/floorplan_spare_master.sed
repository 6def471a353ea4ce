# A spare cell of the grid has the wrong master
/^    - spare_0_13_xor1 /s/XOR2x1_ASAP7_75t_L/XNOR2x1_ASAP7_75t_L/
