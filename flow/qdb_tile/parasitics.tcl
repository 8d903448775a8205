# the platform's layer and via values, with clock wires at M5's resistance: the tree is routed on M4 to M6
# (20, 19 and 12 ohm/um), where the platform's estimate of 51 ohm/um holds only for the lower layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
