# a port register more than QDB_SKEW_LATE ps late at SS, alone behind its clock buffer, moves to that
# buffer's input net and the buffer goes; eco_route.tcl routes the net again
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# func at SS, extracted parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(QDB_SDC)
set_propagated_clock [all_clocks]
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
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_skew_slow.spef
write_spef $spef
read_spef $spef

# port registers
set port_regs {}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only] {
  dict set port_regs [get_full_name $cell] 1
}
foreach cell [get_fanout -from [all_inputs] -flat -only_cells -endpoints_only] {
  dict set port_regs [get_full_name $cell] 1
}

# arrivals against the registers' mean
lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $means]} {
  utl::error FLW 964 "eco skew: no clock arrival measured"
}
set mean [lindex [dict values $means] 0]
set late_limit [expr {$::env(QDB_SKEW_LATE) * 1e-12}]
set late {}
set latest 0
dict for {pin corners} $pins {
  set offset [expr {[lindex [dict values $corners] 0] - $mean}]
  set reg [get_full_name [$pin instance]]
  if {[dict exists $port_regs $reg]} {
    set latest [expr {max($latest, $offset)}]
    if {$offset > $late_limit} {
      lappend late [list $reg $offset]
    }
  }
}
utl::info FLW 965 [format "eco skew: mean %.1f ps, latest port register %.1f ps after it, %d of %d port registers over %s ps" \
  [expr {$mean * 1e12}] [expr {$latest * 1e12}] [llength $late] [dict size $port_regs] $::env(QDB_SKEW_LATE)]

set moved 0
set left 0
foreach entry $late {
  lassign $entry name offset
  # escaped brackets, as in the netlist
  set reg [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$reg eq "NULL"} {
    set reg [$block findInst $name]
  }
  set clock_pin [$reg findITerm CLK]
  set net [$clock_pin getNet]
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1} {
    utl::warn FLW 961 [format "eco skew: %s, %.1f ps late, is not the only load of a clock buffer (%s, %d loads); left" \
      $name [expr {$offset * 1e12}] [$net getName] $loads]
    incr left
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  set buffer_name [$driver getName]
  set net_name [$net getName]
  $clock_pin disconnect
  $clock_pin connect $input_net
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
  utl::info FLW 962 [format "eco skew: %s, %.1f ps late, moved from %s to %s, %s removed" \
    $name [expr {$offset * 1e12}] $net_name [$input_net getName] $buffer_name]
  incr moved
}
utl::info FLW 963 "eco skew: $moved registers moved, $left left"
write_db $::env(ECO_OUT)
