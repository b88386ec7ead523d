# The first scan flop of the netlist that is not a spare gets its scan input tied low, so its chain loses every
# bit shifted in ahead of it. The hold space marks that it is done.
/\.SI(spare_/b
/\.SI(/{
  x
  /done/{
    x
    b
  }
  s/.*/done/
  x
  s/\.SI([^)]*)/.SI(1'b0)/
}
