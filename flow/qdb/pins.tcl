source $::env(QDB_GEOMETRY)

set block [ord::get_db_block]
set geometry [qdb_geometry]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set tile_width [dict get $geometry width]
set tile_height [dict get $geometry height]
set tile_pitch [dict get $geometry pitch]
set tile_x0 [dict get $geometry x0]
set tile_y0 [dict get $geometry y0]

# track positions of a layer
proc qdb_tracks {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend tracks [qdb_um $position]
  }
  return $tracks
}

# pins spread over a span
proc qdb_spread {pins low high tracks} {
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set placed {}
  set last -1
  for {set index 0} {$index < $count} {incr index} {
    set want [expr {$low + ($index + 0.5) * $step}]
    set track [expr {max($last + 1, int(round(($want - [lindex $tracks 0]) / $pitch)))}]
    lappend placed [lindex $pins $index] [lindex $tracks $track]
    set last $track
  }
  if {[lindex $placed end] > $high + $pitch} {
    utl::error FLW 953 "[lindex $pins 0]: $count pins do not fit between $low and $high um"
  }
  return $placed
}

# north edge in channel order
set groups [dict create]
set order {}
set file [open $::env(QDB_PIN_ORDER)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line group pin
  if {![dict exists $groups $group]} {
    lappend order $group
  }
  dict lappend groups $group $pin
}
close $file

# core spans on the tile edge
set master [[ord::get_db] findMaster qdb_tile]
set core_span [dict create]
foreach mterm [$master getMTerms] {
  if {![regexp {^(d_valid|d_data|d_credit|c_valid|c_data)\[(\d+)\]$} [$mterm getName] -> base bit]} {
    continue
  }
  set local [expr {$bit / [dict get {d_valid 1 d_data 64 d_credit 1 c_valid 1 c_data 16} $base]}]
  set box [$mterm getBBox]
  set x [qdb_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[dict exists $core_span $local]} {
    lassign [dict get $core_span $local] low high
    dict set core_span $local [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  } else {
    dict set core_span $local [list $x $x]
  }
}

# rast_ and ret_ straddle the channel between tiles 3 and 4, three M5 tracks a pin, and push cores 15 and 16
# aside where they meet
set centre_pitch 0.144
set channel_middle [expr {$tile_x0 + 3 * $tile_pitch + $tile_width + ($tile_pitch - $tile_width) / 2}]
set centre_half [expr {[llength [dict get $groups centre]] * $centre_pitch / 2}]
set centre_low [expr {$channel_middle - $centre_half}]
set centre_high [expr {$channel_middle + $centre_half}]
set gap 0.3

set north_tracks [qdb_tracks M5 x]
foreach group $order {
  if {$group eq "centre"} {
    set low $centre_low
    set high $centre_high
  } else {
    set core [string range $group 4 end]
    set origin [expr {$tile_x0 + ($core / 4) * $tile_pitch}]
    lassign [dict get $core_span [expr {$core % 4}]] low high
    set low [expr {$origin + $low}]
    set high [expr {$origin + $high}]
    if {$core == 15} {
      set high [expr {min($high, $centre_low - $gap)}]
    }
    if {$core == 16} {
      set low [expr {max($low, $centre_high + $gap)}]
    }
  }
  foreach {pin x} [qdb_spread [dict get $groups $group] $low $high $north_tracks] {
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_height - 0.12}]] -pin_size {0.024 0.24} -force_to_die_boundary
  }
}

# west edge, north to south: AXI, forwarded clock, reset, test controls, scan chains, then the clocks at the
# band's first row, where the trunk runs east
proc qdb_bus {block base} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend found [list -1 $name]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 954 "no port $base"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

set west_pins {}
foreach base {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp
  clk_axi_out rst_n scan_mode scan_en} {
  lappend west_pins {*}[qdb_bus $block $base]
}
foreach in [qdb_bus $block scan_in] out [qdb_bus $block scan_out] {
  lappend west_pins $in $out
}
lappend west_pins scan_clk core_clk

# all beside the band, since a buffer beside the tile row would have no row within reach
set band_low [expr {$tile_y0 + $tile_height + 1.0}]
set band_high [expr {$die_height - 0.5}]
foreach {pin y} [qdb_spread [lreverse $west_pins] $band_low $band_high [qdb_tracks M4 y]] {
  place_pin -pin_name $pin -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024} -force_to_die_boundary
}

# every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 955 "ports without a place: [lrange $missing 0 9]"
}
