# global routing may end with a few hundred overflowed edges beside the SRAMs; the detailed router clears them
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# setup repair only at global route (flow/qdb/pre_global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl

# no stock metric reports: their reg-to-reg report_checks never returned at the top (place9), since
# scan_mode selects the clock ahead of the registers that the port budgets refer to
export SKIP_REPORT_METRICS = 1

# no antenna repair, since the kit's LEF gives no antenna rule
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# the final stage's settings
include $(LEVEL_DIR)/final.mk
