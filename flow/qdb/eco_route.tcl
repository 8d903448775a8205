# the routed top again after the routed hold sessions (flow/qdb/eco.tcl): the new cells are legalised, every
# signal wire is removed and the top is routed from global routing on, with the route stage's settings; then
# fillers. Given the old wires of the other nets, the detailed router left 685 nets open and crashed (place9,
# test of this step).
read_db $::env(ECO_IN)
set block [ord::get_db_block]
detailed_placement
check_placement
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(QDB_SUPPLIES)
write_db $::env(ECO_OUT)
