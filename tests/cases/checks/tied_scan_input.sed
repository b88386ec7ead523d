# The first scan flop of the netlist gets its scan input tied low, so its chain loses every bit
# shifted in ahead of it.
0,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/
