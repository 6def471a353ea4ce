# The report leaves out the ring_clk chain, which the netlist still holds
/^7 /d
