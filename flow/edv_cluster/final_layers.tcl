# Resistance of the supply layers M8 and M9 (ohm a square)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
