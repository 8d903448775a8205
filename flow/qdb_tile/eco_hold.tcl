# hold at FF on the routed tile's extracted parasitics, func constraints, to ECO_HOLD_MARGIN ps; the changed
# nets lose their wires and eco_route.tcl (flow/qdb) routes them with every other net held. The global-route
# stage's repair aims at its margin on the router's estimate, and sign-off's extraction read -0.9, -0.8 and
# +8.4 ps at FF on three builds (runs/qdb_tile-final15.rst)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# the technology has no cut resistances, so the platform's values (kilo-ohms) are set
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilo_ohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $platform_rc
define_process_corner -ext_model_index 0 X
remove_fillers
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_hold_fast.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
set before [sta::format_time [sta::worst_slack_cmd min] 1]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -verbose
detailed_placement
check_placement
source $::env(QDB_SUPPLIES)

set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 971 "tile hold: $changed nets changed, their wires removed"
utl::info FLW 972 "tile hold: worst hold slack at FF $before ps before, [sta::format_time [sta::worst_slack_cmd min] 1] ps after"
write_db $::env(ECO_OUT)
