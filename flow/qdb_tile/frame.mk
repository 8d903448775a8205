# picture groups
PICTURE_GROUPS_qdb_tile := 0 g_lane*0*.u_lane.d_* 1 g_lane*1*.u_lane.d_* 2 g_lane*2*.u_lane.d_* \
  3 g_lane*3*.u_lane.d_* 4 u_cmpl.arrived* 5 u_cmpl.tc_*
