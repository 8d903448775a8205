# SRAM clock pins onto the leaf net of the nearest register
global qdb_sram_clock_pins qdb_sram_clock_flops
set block [ord::get_db_block]
foreach entry $qdb_sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best_net ""
  set best_distance 0
  foreach flop_name $qdb_sram_clock_flops {
    set clock_pin [[$block findInst $flop_name] findITerm CLK]
    lassign [$clock_pin getAvgXY] found flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net [$clock_pin getNet]
      set best_distance $distance
    }
  }
  $iterm connect $best_net
  utl::info FLW 942 "$inst_name/$pin_name on [$best_net getName], [expr {$best_distance / 1000.0}] um from its register"
}

# port delays move to the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(QDB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# global_connect skips dont_touch cells, such as the clamp enable buffers: they are released for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
source $::env(QDB_SUPPLIES)
foreach inst $held {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
