set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bus {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    set full [get_full_name $port]
    regexp {\[(\d+)\]$} $full -> index
    lappend bits [list $index $full]
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc core_pins {core} {
  set data [bus d_data*]
  set completion [bus c_data*]
  return [concat \
    [list "d_valid\[$core\]"] [lrange $data [expr {64 * $core}] [expr {64 * $core + 63}]] [list "d_credit\[$core\]"] \
    [list "c_valid\[$core\]"] [lrange $completion [expr {16 * $core}] [expr {16 * $core + 15}]]]
}

# shared pins: configuration and spine in, the clock near the middle of the edge, reset and scan,
# then reports and records out
set shared [concat \
  [bus tile_id*] cfg_we [bus cfg_addr*] [bus cfg_wdata*] tq_valid [bus tq_data*] \
  core_clk rst_n scan_en [bus scan_in*] [bus scan_out*] \
  tq_credit [bus t_backlog*] t_idle tc_valid tc_ready [bus tc_region*] [bus tc_count*]]

# west to east: cores 0 and 1, the shared pins, cores 2 and 3
set order [concat [core_pins 0] [core_pins 1] $shared [core_pins 2] [core_pins 3]]

set placed [lsort $order]
set all [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {$placed ne $all} {
  utl::error FLW 901 "pin order does not list every port of the tile once"
}

# pins alternate between M5 and M3 on an even step across the edge, each on a track of its layer;
# an M5 pin that would meet an M5 power strap moves to M3
set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu}]
set west 1.0
set east [expr {double([$die xMax]) / $dbu - 1.0}]
set step [expr {($east - $west) / ([llength $order] - 1)}]
set length 0.192
set ::pin_layers {M5 {0.012 0.048 0.024} M3 {0.009 0.036 0.018}}

proc on_track {x layer} {
  lassign [dict get $::pin_layers $layer] offset pitch
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# straps repeat from the core's west edge; a pin keeps 0.1 um from them
proc meets_strap {x} {
  set phase [expr {fmod($x - $::env(TILE_MARGIN), $::env(TILE_M5_STRAP_PITCH))}]
  set start [expr {$::env(TILE_M5_STRAP_OFFSET) - 0.1}]
  set end [expr {$::env(TILE_M5_STRAP_OFFSET) + 2 * $::env(TILE_M5_STRAP_WIDTH) + $::env(TILE_M5_STRAP_SPACING) + 0.1}]
  return [expr {$phase >= $start && $phase <= $end}]
}

set index 0
foreach name $order {
  set x [expr {$west + $index * $step}]
  set layer [expr {$index % 2 ? "M3" : "M5"}]
  if {$layer eq "M5" && [meets_strap [on_track $x M5]]} {
    set layer M3
  }
  set x [on_track $x $layer]
  set width [lindex [dict get $::pin_layers $layer] 2]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$top - $length / 2}]] \
    -pin_size [list $width $length]
  incr index
}
utl::info FLW 902 "[llength $order] pins on the north edge, [format %.3f $step] um apart"
