# global routing ends with a few hundred overflowed edges (484 of 5.1 million in place8, at most 2 a gcell,
# on M2, M4 and M6 beside the SRAMs); the detailed router is left to clear them
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# setup repair only at global route (flow/qdb/pre_global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl

# the stock reports' reg-to-reg report_checks -from never returned at the top (45 minutes in the route stage
# of place9): scan_mode selects the clock ahead of the registers that the port budgets refer to
export SKIP_REPORT_METRICS = 1

# the kit's LEF gives no antenna rule, so its repair only costs time (about 9 minutes in the route stage
# of place9, with nothing repaired)
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# the final stage's settings
include $(LEVEL_DIR)/final.mk
