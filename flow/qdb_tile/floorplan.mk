# outline from the synthesised cell area; pins by script, so no pin placer step
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

export TILE_WIDTH = 78.03
export TILE_UTILISATION = 0.58
export TILE_MARGIN = 1.08

# power straps, read by the grid and by the pin script, which keeps M5 pins off the M5 straps
export TILE_M5_STRAP_PITCH = 5.4
export TILE_M5_STRAP_OFFSET = 0.3
export TILE_M5_STRAP_WIDTH = 0.12
export TILE_M5_STRAP_SPACING = 0.072
export TILE_M6_STRAP_PITCH = 5.4
export TILE_M6_STRAP_OFFSET = 0.513
export TILE_M6_STRAP_WIDTH = 0.288
export TILE_M6_STRAP_SPACING = 0.096

# parasitic estimates
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/parasitics.tcl
