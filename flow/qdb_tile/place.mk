# port register fences
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/port_fence.tcl
export TILE_FENCE_DENSITY = 0.6

# after global placement
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export TILE_CLOCK_PROCS = $(LEVEL_DIR)/clock_procs.tcl
export TILE_CLOCK_LEAVES = $(LEVEL_DIR)/clock_leaves.tcl
export TILE_SCAN_STITCH = $(COMMON_DIR)/scan_stitch.tcl
export TILE_SCAN_CHAINS = 8

# a leaf: a gate copy or leaf buffer with at most 20 flip-flops (15 fF at SS) within 32 um, x plus y extent;
# wider leaves gave 61.3 ps of clock slew at TT (final11)
export TILE_CLOCK_LEAF = 20
export TILE_CLOCK_LEAF_SPAN = 32
export TILE_CLOCK_GATE = ICGx5_ASAP7_75t_L
export TILE_CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L

export PLACE_DENSITY_LB_ADDON = 0.08
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1


# routing headroom in every slew and capacitance repair: nets repaired to the limit at placement came to
# 0.397 ns against 0.32 once extracted (final7)
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
