# once global placement has placed the flops, scan chains are stitched by placement order and the clamps get
# their fences for the detailed placer
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export QDB_SCAN_STITCH = $(COMMON_DIR)/scan_stitch.tcl
export QDB_CLAMP_FENCES = $(LEVEL_DIR)/clamps.tcl
export TILE_SCAN_CHAINS = 6

# the band is a quarter full; at 0.55 the centre's cells packed between x = 225 and 375 um and global routing
# overflowed there by 34,110 (run place1), so they are spread nearer the band's own density
export PLACE_DENSITY = 0.30

# three quarters of the core are tiles: with the stock step of 1.05 the placer diverges (GPL-0307) before the
# cells have left the tile row, with 1.02 it converges
export MAX_PLACE_STEP_COEF = 1.02
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
