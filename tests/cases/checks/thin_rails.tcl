# M1 and M2 rails at ten times the platform's resistance
set_layer_rc -layer M1 -resistance 0.704
set_layer_rc -layer M2 -resistance 0.462
