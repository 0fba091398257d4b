source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is far above the M5 and M6 that the tree is routed on.
set_wire_rc -clock -layer M5
