# hold repair at one corner, on the placed top after its tree (ECO_STAGE placed) or on the routed top
# (ECO_STAGE routed). Sign-off times each corner in a session of its own; with two corners loaded the AXI
# clock's latency mixes them, and the flow's repair saw -310 ps on paths that one corner shows at -162 ps
# (place9), repairing what was not there and leaving what was
set corner $::env(ECO_CORNER)
set routed [expr {$::env(ECO_STAGE) eq "routed"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# the flow's constraints with the tree built; parasitics extracted from the routing, or estimated
set ::clock_tree_built 1
read_sdc $::env(QDB_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# the extractor takes cut resistances from the technology, which has none: the platform's values (kilo-ohms)
proc update_parasitics {} {
  global routed
  if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  } else {
    estimate_parasitics -placement
  }
}

if {$routed} {
  set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $platform_rc] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilo_ohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
    }
  }
  close $platform_rc
  define_process_corner -ext_model_index 0 X
}
update_parasitics

set margin $::env(ECO_HOLD_MARGIN)
set before [sta::format_time [sta::worst_slack_cmd min] 1]
utl::info FLW 971 "hold $::env(ECO_STAGE) $corner: worst hold slack $before ps, margin $margin ps"
if {$before >= $margin} {
  utl::info FLW 972 "hold $::env(ECO_STAGE) $corner: nothing to repair"
  write_db $::env(ECO_OUT)
  exit
}

# each net's pins before the repair, so that the wires of every net that it changes can be removed
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts [list $inst [[$inst getMaster] getName]]
  }
}

if {$routed} {
  remove_fillers
  global_route -start_incremental
}
repair_timing -hold -hold_margin $margin -skip_pin_swap -verbose

# only the new and the resized cells move into place
set locked {}
foreach entry $old_insts {
  lassign $entry inst master
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

if {$routed} {
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 973 "hold routed $corner: $changed nets changed"
  global_route -end_incremental -allow_congestion

  # the detailed router takes the whole design again from the guides: given the old wires of the other nets,
  # it left 685 nets open and crashed (place9, test of this step)
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${corner}_drc.rpt -droute_end_iter 64 -verbose 1
}
source $::env(QDB_SUPPLIES)

update_parasitics
utl::info FLW 974 "hold $::env(ECO_STAGE) $corner: worst hold slack $before ps before, [sta::format_time [sta::worst_slack_cmd min] 1] ps after"
write_db $::env(ECO_OUT)
