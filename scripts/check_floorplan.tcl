set level qdb_tile
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set config flow/$level/config.mk
set document doc/floorplan_top.rst
foreach {variable name} {CHECK_CONFIG config CHECK_DOC document} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set settings [list $config flow/$level/floorplan.mk]

# one line for the summary report: check, level, database, verdict and the figures gathered
set figures {}
proc summary {verdict} {
  puts "summary: floorplan $::level [file tail $::database] [join [linsert $::figures 0 $verdict] {, }]"
}

# the database of the stage that make names, and the level's floorplan database
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set floorplan_database [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : ""}]
if {$database eq "" || $floorplan_database eq ""} {
  puts "check_floorplan: FAIL CHECK_DB and CHECK_FLOORPLAN_DB name the databases (make floorplan-check sets them)"
  set database none
  lappend figures "no database named"
  summary FAIL
  exit 1
}
if {![file isfile $database]} {
  puts "check_floorplan: FAIL no database $database"
  lappend figures "no database $database"
  summary FAIL
  exit 1
}
puts "check_floorplan: $level database $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# the first 40 misses of each kind are printed, the rest counted
set misses 0
set miss_kinds [dict create]
proc miss {text {kind other}} {
  incr ::misses
  dict incr ::miss_kinds $kind
  if {[dict get $::miss_kinds $kind] <= 40} {
    puts "check_floorplan: MISS $text"
  }
}

# a stage database older than the floorplan database is of an earlier floorplan
if {[file normalize $database] ne [file normalize $floorplan_database] && [file exists $floorplan_database]
    && [file mtime $database] < [file mtime $floorplan_database]} {
  miss "$database is older than $floorplan_database, so of an earlier floorplan" input
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# make variable, last assignment wins
proc setting {files name} {
  set value ""
  foreach file $files {
    if {![file exists $file]} {
      continue
    }
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[regexp "^\\s*(export\\s+)?$name\\s*(\\?|:)?=\\s*(.*?)\\s*$" $line -> export kind found]} {
        if {$kind ne "?" || $value eq ""} {
          set value $found
        }
      }
    }
    close $stream
  }
  if {$value eq ""} {
    miss "$name is set in none of $files"
  }
  return $value
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}

# no pin, and no wire of the nets given (supply or signal), above the top routing layer: the grid is read from
# the special wires, the routing from each net's wire
proc layers_up_to {top types} {
  set limit [layer_level $top]
  set levels [dict create]
  set decoder [odb::dbWireDecoder]
  set routed 0
  set above 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni $types} {
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend layers [$via getTopLayer]
        } else {
          lappend layers [$box getTechLayer]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
          lappend layers [[$decoder getVia] getTopLayer]
        } else {
          lappend layers [$decoder getLayer]
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      if {$layer eq "NULL"} {
        continue
      }
      if {![dict exists $levels $layer]} {
        dict set levels $layer [$layer getRoutingLevel]
      }
      if {[dict get $levels $layer] > $limit} {
        miss "[$net getName] has a wire on [$layer getName], above $top" layers
        incr above
        break
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit && [$bterm getSigType] in $types} {
          miss "pin [$bterm getName] on [[$box getTechLayer] getName], above $top" layers
        }
      }
    }
  }
  puts "check_floorplan: nets with a wire above $top $above, routed signal nets read $routed"
  lappend ::figures "nets with a wire above $top $above of $routed routed"
}

# edge of a pin
proc edge {bterm} {
  set die [$::block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend edges north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend edges south
      } elseif {[$box xMin] == [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  set edges [lsort -unique $edges]
  if {![llength $edges]} {
    return unplaced
  }
  if {[llength $edges] != 1} {
    return "[join $edges +]"
  }
  return $edges
}

proc where {side} {
  if {$side eq "unplaced"} {
    return "not placed"
  }
  return "on the $side edge"
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "check_floorplan: die %.3f x %.3f um" $width $height]
lappend figures [format "die %.3f x %.3f um" $width $height]

if {$level eq "qdb_tile"} {
  # utilisation: synthesised cells, scan flip-flops included, over the core
  set target 58.0
  set utilisation_setting [setting $settings TILE_UTILISATION]
  if {$utilisation_setting ne "" && abs($utilisation_setting * 100 - $target) > 1e-6} {
    miss "TILE_UTILISATION is $utilisation_setting, the floorplan target is [expr {$target / 100}]"
  }
  if {![file exists $floorplan_database]} {
    miss "no floorplan database $floorplan_database"
  } else {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $floorplan_database
    set floorplan_block [[$floorplan getChip] getBlock]
    set area 0.0
    set cells 0
    foreach inst [$floorplan_block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
      }
    }
    set core [$floorplan_block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilisation [expr {100.0 * $area / $core_area}]
    puts [format "check_floorplan: utilisation at the floorplan %.2f%% (%d cells, %.1f um2 over a core of %.1f um2), target %.0f%% +-1" \
      $utilisation $cells $area $core_area $target]
    lappend figures [format "utilisation %.2f%% at the floorplan" $utilisation]
    if {abs($utilisation - $target) > 1.0} {
      miss [format "utilisation %.2f%% at the floorplan, target %.0f%% within 1 point" $utilisation $target]
    }
    odb::dbDatabase_destroy $floorplan
  }

  # north signal pins, M3 or M5
  set pins 0
  set good 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set side [edge $bterm]
    set layers [pin_layers $bterm]
    if {$side ne "north"} {
      miss "pin [$bterm getName]: [where $side], not on the north edge"
    } elseif {[llength [lsearch -all -inline -not -regexp $layers {^M[35]$}]]} {
      miss "pin [$bterm getName] on $layers, not on M3 or M5"
    } else {
      incr good
    }
  }
  puts "check_floorplan: signal pins $pins, on the north edge on M3 or M5 $good"
  lappend figures "signal pins on the north edge on M3 or M5 $good of $pins"

  # routing layers M1 to M6
  set top_layer [setting $settings MAX_ROUTING_LAYER]
  if {$top_layer ne "M6"} {
    miss "MAX_ROUTING_LAYER $top_layer in $config, the tile routes on M1 to M6"
  }
  layers_up_to M6 {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF POWER GROUND}
  puts "check_floorplan: MAX_ROUTING_LAYER $top_layer"
  lappend figures "MAX_ROUTING_LAYER $top_layer"
} else {
  # outline about 5:1
  if {$height <= 0 || $width <= 0} {
    miss "die of $width x $height um has no area"
  } else {
    set ratio [expr {$width / $height}]
    puts [format "check_floorplan: outline ratio %.2f:1 (%.3f x %.3f um), target 4.5 to 5.5" $ratio $width $height]
    lappend figures [format "outline ratio %.2f:1" $ratio]
    if {$ratio < 4.5 || $ratio > 5.5} {
      miss [format "outline ratio %.2f:1, outside 4.5 to 5.5" $ratio] outline
    }
  }

  # tiles in one row; channels and the margins to the die's west, east and south edges at most 10 um
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      qdb_tile {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
      }
      fakeregfile_128x64 {
        lappend srams $inst
      }
    }
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
  if {[llength $tiles] != 8} {
    miss "[llength $tiles] tiles, 8 expected" outline
  }
  set channels {}
  set previous ""
  foreach tile $tiles {
    set box [$tile getBBox]
    if {![$tile isPlaced]} {
      miss "[$tile getName] not placed" outline
    }
    if {$previous ne ""} {
      if {[$box yMin] != [[$previous getBBox] yMin] || [$box yMax] != [[$previous getBBox] yMax]} {
        miss "[$tile getName] not in the row of [$previous getName]" outline
      }
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      lappend channels $channel
      if {$channel <= 0 || $channel > 10.0} {
        miss [format "channel of %.3f um between %s and %s, at most 10 um" $channel [$previous getName] [$tile getName]] outline
      }
    }
    set previous $tile
  }
  if {[llength $channels]} {
    puts [format "check_floorplan: %d tiles in one row, channels %.3f to %.3f um, at most 10 um" [llength $tiles] \
      [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
    lappend figures [format "%d tiles in one row, channels %.3f to %.3f um" [llength $tiles] \
      [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
  }
  if {[llength $tiles]} {
    set first [[lindex $tiles 0] getBBox]
    set last [[lindex $tiles end] getBBox]
    set margins [list west [um [expr {[$first xMin] - [$die xMin]}]] east [um [expr {[$die xMax] - [$last xMax]}]] \
      south [um [expr {[tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]] - [$die yMin]}]]]
    foreach {side margin} $margins {
      if {$margin < 0 || $margin > 10.0} {
        miss [format "%s margin of %.3f um between the tile row and the die edge, at most 10 um" $side $margin] outline
      }
    }
    puts [format "check_floorplan: margins west %.3f, east %.3f, south %.3f um, at most 10 um" {*}[dict values $margins]]
    lappend figures [format "margins west %.3f, east %.3f, south %.3f um" {*}[dict values $margins]]
  }

  # each SRAM's orientation as the top's floorplan document states it, on the line that names the instance
  set stated [dict create]
  if {![file exists $document]} {
    miss "no $document, so no SRAM orientation to hold the SRAMs to"
  } else {
    set stream [open $document]
    foreach line [split [read $stream] \n] {
      if {[regexp {(u_scoreboard\.u_sram_\w+)} $line -> sram_name]
          && [regexp {\m(R0|R90|R180|R270|MX|MY|MXR90|MYR90)\M} $line -> orient]
          && ![dict exists $stated $sram_name]} {
        dict set stated $sram_name $orient
      }
    }
    close $stream
  }
  if {[llength $srams] != 2} {
    miss "[llength $srams] SRAMs, 2 expected"
  }
  foreach sram $srams {
    set name [string map {\\ ""} [$sram getName]]
    puts "check_floorplan: $name [$sram getOrient]"
    lappend figures "[lindex [split $name .] 1] [$sram getOrient]"
    set key [lindex [split $name .] 0].[lindex [split $name .] 1]
    if {![dict exists $stated $key]} {
      miss "$document states no orientation for $key"
    } elseif {[$sram getOrient] ne [dict get $stated $key]} {
      miss "$name is [$sram getOrient], $document states [dict get $stated $key]"
    }
  }

  # west edge: clock, reset and test pins, AXI and the forwarded clock, found by name; the clock pins first,
  # so that their misses are always printed
  set west_names {core_clk scan_clk scan_mode scan_en rst_n clk_axi_out}
  set west_pins {}
  foreach name $west_names {
    if {[$block findBTerm $name] eq "NULL"} {
      miss "no port $name" west
    } else {
      lappend west_pins $name
    }
  }
  set wide_pins {}
  set other_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $west_names} {
      continue
    }
    if {[regexp {^(scan_in|scan_out)\[\d+\]$} $name] || [string match axi_* $name]} {
      lappend west_pins $name
    } elseif {[regexp {^(rast_|ret_|disp_|cmpl_)} $name]} {
      lappend wide_pins $name
    } else {
      lappend other_pins $name
    }
  }
  foreach pattern {scan_in scan_out axi_} {
    if {![llength [lsearch -all -glob $west_pins $pattern*]]} {
      miss "no port $pattern*" west
    }
  }

  # north pin order: one "group port" a line, west to east; comments and blank lines aside
  set pin_order flow/qdb/pin_order.txt
  set pin_order_setting [setting $settings QDB_PIN_ORDER]
  if {$pin_order_setting ne ""} {
    set pin_order [string map [list {$(LEVEL_DIR)} flow/$level] $pin_order_setting]
  }
  if {[info exists ::env(CHECK_PIN_ORDER)]} {
    set pin_order $::env(CHECK_PIN_ORDER)
  }
  set listed {}
  if {[string match {*$*} $pin_order]} {
    miss "QDB_PIN_ORDER $pin_order_setting: no file name" input
  } elseif {![file exists $pin_order]} {
    miss "no pin order file $pin_order" input
  } else {
    set stream [open $pin_order]
    set number 0
    foreach line [split [read $stream] \n] {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+([A-Za-z_]\w*(\[\d+\])?)$} $line -> group name]} {
        miss "$pin_order line $number not read: $line" input
        continue
      }
      lappend listed $name
    }
    close $stream
  }

  # the order holds the wide-interface pins alone, each once
  set order {}
  set seen [dict create]
  foreach name $listed {
    if {[dict exists $seen $name]} {
      miss "$pin_order lists $name twice" order
    } elseif {$name in $west_pins} {
      miss "$pin_order lists $name, a west-edge pin" order
    } elseif {$name ni $wide_pins} {
      miss "$pin_order lists $name, not a wide-interface port of qdb" order
    } else {
      lappend order $name
    }
    dict set seen $name 1
  }
  foreach name $wide_pins {
    if {![dict exists $seen $name]} {
      miss "pin $name: not in $pin_order" order
    }
  }

  # edges
  set on_edges [dict create north 0 south 0 west 0 east 0]
  set west_good 0
  set north_good 0
  set positions [dict create]
  foreach name [concat $west_pins $wide_pins $other_pins] {
    set bterm [$block findBTerm $name]
    set side [edge $bterm]
    dict incr on_edges $side
    if {$name in $other_pins} {
      miss "pin $name belongs to no edge of the floorplan ([where $side])" other
    } elseif {$name in $wide_pins} {
      if {$side ne "north"} {
        miss "pin $name: [where $side], not on the north edge" north
      } else {
        incr north_good
        set box [[lindex [$bterm getBPins] 0] getBBox]
        dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    } elseif {$side ne "west"} {
      miss "pin $name: [where $side], not on the west edge" west
    } else {
      incr west_good
    }
  }
  puts "check_floorplan: pins by edge: [join [lmap {side count} $on_edges {format "%s %d" $side $count}] {, }]"
  puts "check_floorplan: clock, test and AXI pins [llength $west_pins], on the west edge $west_good"
  puts "check_floorplan: wide-interface pins [llength $wide_pins], on the north edge $north_good"
  lappend figures "clock, test and AXI pins on the west edge $west_good of [llength $west_pins]" \
    "wide-interface pins on the north edge $north_good of [llength $wide_pins]"

  # pin order west to east
  set previous ""
  set in_order 0
  foreach name $order {
    if {![dict exists $positions $name]} {
      continue
    }
    set x [dict get $positions $name]
    if {$previous ne "" && $x <= [dict get $positions $previous]} {
      miss [format "pin %s at x %.3f um, not east of %s at x %.3f um, which %s lists before it" \
        $name [um $x] $previous [um [dict get $positions $previous]] $pin_order] order
    } else {
      incr in_order
    }
    set previous $name
  }
  puts "check_floorplan: north pins in the order of $pin_order: $in_order of [llength $order] listed"
  lappend figures "north pins in the pin order $in_order of [llength $order]"

  # routing layers M1 to M7
  set top_layer [setting $settings MAX_ROUTING_LAYER]
  if {$top_layer ne "M7"} {
    miss "MAX_ROUTING_LAYER $top_layer in $config, the top routes on M1 to M7"
  }
  layers_up_to M7 {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}
  puts "check_floorplan: MAX_ROUTING_LAYER $top_layer"
  lappend figures "MAX_ROUTING_LAYER $top_layer"

  # macro keep-outs
  set halo_x [setting $settings MACRO_ROWS_HALO_X]
  set halo_y [setting $settings MACRO_ROWS_HALO_Y]
  if {$halo_x ne "" && $halo_y ne ""} {
    set rows [lmap row [$block getRows] {box_list [$row getBBox]}]
    # before placement only the taps stand where they will stay
    set cells {}
    set unplaced 0
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if {$type eq "CORE" && ![$inst isPlaced]} {
        incr unplaced
      }
      if {$type ne "BLOCK" && [$inst isPlaced]} {
        lappend cells [list [$inst getName] [box_list [$inst getBBox]] $type]
      }
    }
    if {$unplaced} {
      puts "check_floorplan: $unplaced cells not placed yet: rows and taps held to the keep-outs, cells not"
      set cells [lsearch -all -inline -index 2 $cells CORE_WELLTAP]
    }
    set kept 0
    foreach macro [concat $tiles $srams] {
      lassign [box_list [$macro getBBox]] x0 y0 x1 y1
      set grown [list [expr {$x0 - round($halo_x * $dbu) + 1}] [expr {$y0 - round($halo_y * $dbu) + 1}] \
        [expr {$x1 + round($halo_x * $dbu) - 1}] [expr {$y1 + round($halo_y * $dbu) - 1}]]
      set rows_inside 0
      set cells_inside {}
      foreach row $rows {
        if {[overlaps $row $grown]} {
          incr rows_inside
        }
      }
      foreach cell $cells {
        if {[overlaps [lindex $cell 1] $grown]} {
          lappend cells_inside [lindex $cell 0]
        }
      }
      if {$rows_inside || [llength $cells_inside]} {
        miss "[$macro getName]: $rows_inside rows and [llength $cells_inside] cells inside its keep-out of $halo_x x $halo_y um,\
          first [lindex [concat $cells_inside -] 0]"
      } else {
        incr kept
      }
    }
    puts "check_floorplan: keep-outs of $halo_x x $halo_y um clear around $kept of [expr {[llength $tiles] + [llength $srams]}] macros"
    lappend figures "keep-outs clear around $kept of [expr {[llength $tiles] + [llength $srams]}] macros"
  }
}

dict for {kind count} $miss_kinds {
  if {$count > 40} {
    puts "check_floorplan: [expr {$count - 40}] more misses of kind $kind not printed"
  }
}
if {$misses} {
  puts "check_floorplan: FAIL $misses misses"
  summary "FAIL $misses misses"
  exit 1
}
puts "check_floorplan: PASS"
summary PASS
