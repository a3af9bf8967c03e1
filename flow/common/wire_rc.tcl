source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5
