# the trunk is built by script before the tree builder, which is then given the pin's net with only the root
# buffer on it, so it adds nothing (CTS-0083)
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS = -clk_nets core_clk

# 16 region buffers under the root
export TILE_CLOCK_TRUNK = 32 BUFx24_ASAP7_75t_L
export TILE_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L

# repair with the tree in place
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(LEVEL_DIR)/qdb_tile.sdc

# a margin of 20 ps, for the 4 to 6 ps by which flat timing reads hold worse, stopped the tree's repair
# (RSZ-0060), since every scan link is a short path
export HOLD_SLACK_MARGIN = 10
