# port registers fenced beside their pins before global placement
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/port_fence.tcl
export TILE_FENCE_DENSITY = 0.6

# scan chains are stitched by placement order once global placement has placed the flops
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export TILE_SCAN_CHAINS = 8

export PLACE_DENSITY_LB_ADDON = 0.08
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

