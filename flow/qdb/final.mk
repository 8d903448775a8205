# nets named as instances are renamed before the final netlist is written
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/net_names.tcl

# the tile's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(ROOT_DIR)/build/qdb_tile/results/asap7/qdb_tile/base/6_final.gds
