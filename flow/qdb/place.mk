# once global placement has placed the flops, scan chains are stitched by placement order and the clamps get
# their fences for the detailed placer
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export QDB_SCAN_STITCH = $(LEVEL_DIR)/scan_stitch.tcl
export QDB_CLAMP_FENCES = $(LEVEL_DIR)/clamps.tcl
export QDB_BAND_CORE = $(LEVEL_DIR)/band_core.tcl
export QDB_CLAMP_ENABLES = $(LEVEL_DIR)/clamp_enables.tcl
export QDB_WEST_END = $(LEVEL_DIR)/west_end.tcl
export TILE_SCAN_CHAINS = 6

# the band is 27% full after synthesis; at 0.55 the centre's cells packed between x = 225
# and 375 um and global routing overflowed there by 34,110 (run place1), so they are spread nearer that density
export PLACE_DENSITY = 0.35

# three quarters of the core are tiles during global placement: with the stock step of 1.05 the placer
# diverges (GPL-0307) before the cells have left the tile row, with 1.02 it converges
export MAX_PLACE_STEP_COEF = 1.02
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# a pin swap on a clamp moves the tile output to the enable pin, and the tile output nets are dont_touch
# (ODB-0373 stopped the repair in run place2)
export SKIP_PIN_SWAP = 1

# setup repair after detailed placement, then the supplies of the cells added by placement and repair
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/post_detail_place.tcl
export QDB_SUPPLIES = $(LEVEL_DIR)/supplies.tcl
export TNS_END_PERCENT = 100
