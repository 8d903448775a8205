# once global placement has placed the flops, scan chains are stitched by placement order and the clamps get
# their fences for the detailed placer
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export QDB_SCAN_STITCH = $(COMMON_DIR)/scan_stitch.tcl
export QDB_CLAMP_FENCES = $(LEVEL_DIR)/clamps.tcl
export TILE_SCAN_CHAINS = 6

export PLACE_DENSITY = 0.55

# three quarters of the core are tiles: with the stock step of 1.05 the placer diverges (GPL-0307) before the
# cells have left the tile row, with 1.02 it converges
export MAX_PLACE_STEP_COEF = 1.02
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
