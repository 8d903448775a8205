# the platform's layer and via values, with clock wires at M5's resistance (the tree is routed on M4 to M6)
# and M8 and M9, which the platform leaves without resistance, at the extraction rules' values
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-10
