# clock wires at M5's resistance from the tree on, since the tree is routed on M4 to M6; M8 and M9 get a
# resistance for the final report's drop analysis (PSM-0021)
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/parasitics.tcl

# clock tree by script
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
# west-end trunk, BUFx24 at most 90 um apart
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_REPEAT = 90
export QDB_CLOCK_PROCS = $(LEVEL_DIR)/../qdb_tile/clock_procs.tcl
export TOP_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export TOP_CLOCK_DELAY = 5 BUFx12_ASAP7_75t_L
export TILE_CLOCK_BRANCH_BUFFER = BUFx24_ASAP7_75t_L
# tile trunk: a buffer over each pair of tile pins and one over each pair of those. A buffer over four pins
# gave u_tile7/core_clk 188 ps of slew at FF (run 15).
export TILE_CLOCK_TRUNK = 2 BUFx24_ASAP7_75t_L 2 BUFx24_ASAP7_75t_L
# trunk repeaters, um apart at most (0: none; flow/qdb/clock_tree.tcl)
export TILE_CLOCK_REPEAT ?= 0
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export TOP_SMALL_GATE = ICGx4_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 40
export CTS_CLUSTER_SIZE = 30
export QDB_CLOCK_LEAVES = $(LEVEL_DIR)/clock_leaves.tcl
export TOP_CLOCK_LEAF_SPAN = 50
# feeders for late register leaves
export QDB_CLOCK_BALANCE = $(LEVEL_DIR)/clock_balance.tcl
export TOP_CLOCK_LATE ?= 30
export TOP_CLOCK_REACH ?= 80
export TOP_CLOCK_FEEDER ?= BUFx24_ASAP7_75t_L

# repair with the tree in place
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export QDB_SDC = $(LEVEL_DIR)/qdb.sdc
export HOLD_SLACK_MARGIN = 10

# the route stage's settings
include $(LEVEL_DIR)/route.mk
