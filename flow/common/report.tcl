source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

# extracted parasitics once the layout has them, read for each corner: read once, the fast corner was 6 ps off
set parasitics $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if {[file exists $parasitics]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
} else {
  estimate_parasitics -placement
}

puts "\n== slack"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts "$corner setup [sta::format_time [sta::worst_slack_scene $scene max] 1] ps"
  puts "$corner hold [sta::format_time [sta::worst_slack_scene $scene min] 1] ps"
}
report_tns -digits 1
report_wns -digits 1

# clock insertion and skew
if {[string index $::env(REPORT_STAGE) 0] >= 4} {
  puts "\n== clock"
  foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
  }
}

puts "\n== worst setup endpoints, slow"
report_checks -path_delay max -scenes slow -group_path_count 12 -format end -digits 1

puts "\n== worst setup paths, slow"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1

puts "\n== worst hold endpoints, fast"
report_checks -path_delay min -scenes fast -group_path_count 8 -format end -digits 1

puts "\n== area"
report_design_area
set block [ord::get_db_block]
set cells 0
set area 0.0
set flavours [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
puts [format "cells %d, cell area %.1f um2, core %.1f um2, utilisation %.1f%%" $cells $area $core_area \
  [expr {100.0 * $area / $core_area}]]
puts [format "flavours LVT %d SLVT %d RVT %d, SLVT %.1f%%" [dict get $flavours L] [dict get $flavours SL] \
  [dict get $flavours R] [expr {100.0 * [dict get $flavours SL] / $cells}]]

if {[string index $::env(REPORT_STAGE) 0] < 5} {
  puts "\n== congestion, global route of the placed cells"
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose
}
