# net renames before the netlist
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/net_names.tcl

# tile layout in the GDS
export ADDITIONAL_GDS = $(ROOT_DIR)/build/qdb_tile/results/asap7/qdb_tile/base/6_final.gds
