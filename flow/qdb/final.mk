# nets named as instances are renamed before the final netlist is written
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/net_names.tcl
