# with no list the builder takes BUFx24 alone, which made the tree 530 um2 (15% of the cell area)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# repair after the SDC is read again with the tree in place
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(LEVEL_DIR)/qdb_tile.sdc

# flat timing across the levels reads hold inside a tile 4 to 6 ps worse than the tile alone
export HOLD_SLACK_MARGIN = 10
