# clock pins over the slew limit get a buffer (clock_slew.tcl), failing input-port paths through shared buffer
# trees get private copies and output ports a buffer (port_paths.tcl), then late port registers at SS on
# extracted parasitics move up the clock tree and early ones take step buffers ahead of their clock buffers
# (port_skew.tcl), registers short of setup on input-port paths take step buffers on their clocks
# (port_delay.tcl); eco_route.tcl routes the changed nets again
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# func at SS, extracted parasitics
source $::env(LAYER_PARASITICS_FILE)
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilo_ohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $platform_rc
define_process_corner -ext_model_index 0 X
remove_fillers
# nets without wires keep the placement estimate made first. The scripts below take the wires off the nets they
# change, and the parasitics are read again before the next one judges slack
proc skew_parasitics {} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_skew_slow.spef
  write_spef $spef
  read_spef $spef
}
skew_parasitics

# constraints after the extraction, so that the port budgets refer to the register nearest the mean on the
# extracted tree, as sign-off takes it. Read before it, on run 31's cleaned database they took
# u_scoreboard.u_order.g_entry[49].value[0], whose clock came 4.8 ps before that of the register nearest the
# mean, and every input-port path read 4.8 ps of setup slack too many
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(QDB_SDC)
set_propagated_clock [all_clocks]

source $::env(QDB_CLOCK_SLEW)
source $::env(QDB_PORT_PATHS)
skew_parasitics
set ::env(SKEW_NAME) "eco skew"
set ::env(QDB_SKEW_TARGET) 0
set ::env(QDB_SKEW_STEP) $::env(TOP_PORT_STEP)
source $::env(QDB_PORT_SKEW)
skew_parasitics
source $::env(QDB_PORT_DELAY)
utl::info FLW 960 "eco skew: [expr {$slew_buffers + $copies + $buffers + $moved + $early_buffers + $delayed}] changes"
write_db $::env(ECO_OUT)
