# port registers fenced beside their pins before global placement
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/port_fence.tcl
export TILE_FENCE_DENSITY = 0.6

# once global placement has placed the flops: the clock tree's leaves, then the scan chains by placement
# order, each leaf's flip-flops together
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export TILE_CLOCK_PROCS = $(LEVEL_DIR)/clock_procs.tcl
export TILE_CLOCK_LEAVES = $(LEVEL_DIR)/clock_leaves.tcl
export TILE_SCAN_STITCH = $(COMMON_DIR)/scan_stitch.tcl
export TILE_SCAN_CHAINS = 8

# a leaf is a clock gate copy or a leaf buffer with at most 20 flip-flops (15 fF at SS) within 32 um (x plus
# y extent): lane 3's queue entries spread their 17 flip-flops over 40 to 43 um, and five of them saw 61.3 ps
# of clock slew at TT against 60 ps (tile sign-off at 852a793)
export TILE_CLOCK_LEAF = 20
export TILE_CLOCK_LEAF_SPAN = 32
export TILE_CLOCK_GATE = ICGx5_ASAP7_75t_L
export TILE_CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L

export PLACE_DENSITY_LB_ADDON = 0.08
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1


# headroom for routing in every repair of slew and capacitance: nets repaired to the limit at placement
# (the reset and scan_en trees, BUFx10 into 100 loads) reached 0.397 ns against 0.32 once extracted
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
