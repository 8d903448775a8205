# after global placement
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export QDB_SCAN_STITCH = $(LEVEL_DIR)/scan_stitch.tcl
export QDB_CLAMP_FENCES = $(LEVEL_DIR)/clamps.tcl
export QDB_BAND_CORE = $(LEVEL_DIR)/band_core.tcl
export QDB_CLAMP_ENABLES = $(LEVEL_DIR)/clamp_enables.tcl
export QDB_WEST_END = $(LEVEL_DIR)/west_end.tcl
export TILE_SCAN_CHAINS = 6

# the band is 27% full after synthesis; at 0.55 the centre's cells packed together and global routing
# overflowed there (place1)
export PLACE_DENSITY = 0.35

# three quarters of the core are tiles during global placement: with the stock step of 1.05 the placer
# diverges (GPL-0307)
export MAX_PLACE_STEP_COEF = 1.02
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# no pin swaps: a swap on a clamp moves the tile output to the enable pin, and the tile output nets are
# dont_touch (ODB-0373)
export SKIP_PIN_SWAP = 1

# after detailed placement
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/post_detail_place.tcl
export QDB_SUPPLIES = $(LEVEL_DIR)/supplies.tcl
export QDB_RESET_PATH = $(LEVEL_DIR)/reset_path.tcl
export TNS_END_PERCENT = 100
