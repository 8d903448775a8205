# the trunk is built by script before the tree builder (flow/qdb_tile/clock_tree.tcl); the builder is then
# given the pin's net, which drives only the root buffer, so it adds nothing (CTS-0083)
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS = -clk_nets core_clk

# 16 region buffers of about 29 leaves each under the root
export TILE_CLOCK_TRUNK = 32 BUFx24_ASAP7_75t_L
export TILE_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L

# repair after the SDC is read again with the tree in place
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(LEVEL_DIR)/qdb_tile.sdc

# flat timing across the levels reads hold inside a tile 4 to 6 ps worse than the tile alone; a margin of
# 20 ps took 4,773 hold buffers at the tree and stopped (RSZ-0060), since every scan link is a short path
export HOLD_SLACK_MARGIN = 10
