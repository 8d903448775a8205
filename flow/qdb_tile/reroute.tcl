# the tile routed again in full after its hold session: with every other net held, the routing left 7
# violations after 13 passes on final15 (runs/qdb_tile-final15.rst)
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_reroute_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(QDB_SUPPLIES)
write_db $::env(ECO_OUT)
