# usage: ARRIVAL_CORNER=SS ARRIVAL_NETLIST=... ARRIVAL_SPEF_DIR=... ARRIVAL_TILE_LIB_DIR=... sta -exit scripts/clock_arrivals.tcl
set corner $::env(ARRIVAL_CORNER)
set view_corner [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(ARRIVAL_TILE_LIB_DIR)/qdb_tile_$view_corner.lib
read_verilog $::env(ARRIVAL_NETLIST)
link_design qdb
set spef $::env(ARRIVAL_SPEF_DIR)/$corner.spef
if {![file exists $spef]} {
  error "clock_arrivals: no parasitics $spef"
}
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/qdb/qdb.sdc
set_propagated_clock [all_clocks]
puts "arrivals at $corner, func, parasitics $spef (ps: early late)"
foreach tile {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_tile$tile/core_clk]
  puts [format "u_tile%d/core_clk %.1f %.1f" $tile [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set sum 0.0
set count 0
foreach pin [sta::all_registers -clock_pins -clock [get_clocks core_clk]] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  error "clock_arrivals: no register clocked by core_clk"
}
puts [format "registers of core_clk: %d, mean arrival %.1f (midway between early and late)" $count [expr {$sum / $count}]]
