# core_clk moved from the west edge to the north edge. A database without a die (the synthesised netlist in
# CI) is laid out first as the floorplan states it, so that core_clk is the only damage: tile row and die from
# the flow's geometry, SRAMs upright as the macro script places them, clock, test and AXI pins west, and the
# pin order file's ports north in its order.
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]

proc dbu {um} {
  return [expr {round($um * $::dbu)}]
}

proc place_on_edge {bterm layer x0 y0 x1 y1} {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

proc west_pin {name} {
  return [expr {$name in {core_clk scan_clk scan_mode scan_en rst_n clk_axi_out}
    || [regexp {^(scan_in|scan_out)\[\d+\]$} $name] || [string match axi_* $name]}]
}

if {[[$block getDieArea] dx] == 0} {
  source flow/qdb/geometry.tcl
  set geometry [qdb_geometry]
  set die_width [dbu [dict get $geometry die_width]]
  set die_height [dbu [dict get $geometry die_height]]
  set die [odb::Rect]
  $die init 0 0 $die_width $die_height
  $block setDieArea $die

  # tiles and SRAMs
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "qdb_tile" && [regexp {u_tile(\d+)$} [$inst getName] -> index]} {
      $inst setOrient R0
      $inst setLocation [dbu [expr {[dict get $geometry x0] + $index * [dict get $geometry pitch]}]] \
        [dbu [dict get $geometry y0]]
      $inst setPlacementStatus FIRM
    } elseif {$master eq "fakeregfile_128x64"} {
      set width [[$inst getMaster] getWidth]
      set top [expr {$die_height - [dbu 1.08] - [[$inst getMaster] getHeight]}]
      if {[string match *sram_issue* [$inst getName]]} {
        $inst setOrient R0
        $inst setLocation [expr {$die_width / 2 - [dbu 1.0] - $width}] $top
      } else {
        $inst setOrient MY
        $inst setLocation [expr {$die_width / 2 + [dbu 1.0]}] $top
      }
      $inst setPlacementStatus FIRM
    }
  }

  # clock, test and AXI pins on the west edge, in the band
  set band_low [dbu [expr {[dict get $geometry y0] + [dict get $geometry height] + 1.0}]]
  set west {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [west_pin [$bterm getName]]} {
      lappend west $bterm
    }
  }
  set step [expr {($die_height - $band_low) / ([llength $west] + 1)}]
  set index 0
  foreach bterm $west {
    set y [expr {$band_low + (1 + $index) * $step}]
    place_on_edge $bterm $m4 0 [expr {$y - 12}] 240 [expr {$y + 12}]
    incr index
  }

  # the pin order file's ports on the north edge, west to east
  set order {}
  set stream [open flow/qdb/pin_order.txt]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 2 && ![string match #* $line] && ![west_pin [lindex $line 1]]} {
      lappend order [lindex $line 1]
    }
  }
  close $stream
  set step [expr {$die_width / ([llength $order] + 1)}]
  set index 0
  foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set x [expr {(1 + $index) * $step}]
      place_on_edge $bterm $m5 [expr {$x - 12}] [expr {$die_height - 240}] [expr {$x + 12}] $die_height
    }
    incr index
  }
}

# the damage: core_clk at the middle of the north edge
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2 + 36}]
place_on_edge [$block findBTerm core_clk] $m5 [expr {$x - 12}] [expr {[$die yMax] - 240}] [expr {$x + 12}] [$die yMax]
write_db $::env(DAMAGE_OUT)
