# wire parasitics: the platform's, with clock wires on M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M4 and M5; the platform's clock estimate is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5
