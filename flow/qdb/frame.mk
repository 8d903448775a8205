# the top reads the tile's abstract and Liberty
PREREQUISITES_qdb_synth := $(BUILD)/qdb_tile/views/qdb_tile.lef \
  $(foreach corner,slow typical fast,$(BUILD)/qdb_tile/views/qdb_tile_$(corner).lib)

# layout pictures of the top: clamps, then the units of the band's centre
PICTURE_GROUPS_qdb := 0 g_clamp* 1 u_input.* 2 u_scoreboard.* 3 u_picker.* 4 u_merge.* 5 u_walker.* 6 u_regs.*
