# Cut the first scan connection of the netlist: its flop's SI is tied low
0,/\.SI([^)]*)/s//.SI(1'b0)/
