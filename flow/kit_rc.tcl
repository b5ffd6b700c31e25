source $::env(KIT_SET_RC)

# CLOCK WIRES
set_wire_rc -clock -layer M5

# SUPPLY LAYERS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
