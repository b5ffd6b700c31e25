source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. Trunks and leaves are routed on M5 and M6, so
# the tree is built and timed with M5.
set_wire_rc -clock -layer M5
