set level qdb_tile
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set results build/$level/results/asap7/$level/base
set config flow/$level/config.mk
set document doc/floorplan_top.rst
foreach {variable name} {CHECK_CONFIG config CHECK_DOC document} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set settings [list $config flow/$level/floorplan.mk]

# the newest placed database; the top is held to its floorplan until it is placed
set database ""
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set newest 0
  foreach stage {3_place 4_cts 5_route 6_final} {
    if {[file exists $results/$stage.odb] && [file mtime $results/$stage.odb] > $newest} {
      set database $results/$stage.odb
      set newest [file mtime $database]
    }
  }
  if {$database eq "" && $level eq "qdb" && [file exists $results/2_floorplan.odb]} {
    set database $results/2_floorplan.odb
  }
}
set floorplan_database $results/2_floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_database $::env(CHECK_FLOORPLAN_DB)
}
if {$database eq "" || ![file exists $database]} {
  if {[info exists ::env(CHECK_OPTIONAL)] && $::env(CHECK_OPTIONAL)} {
    puts "check_floorplan: $level not checked: no database in $results"
    exit 0
  }
  puts "check_floorplan: FAIL no database of $level in $results"
  exit 1
}
puts "check_floorplan: $level database $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set misses 0
proc miss {text} {
  incr ::misses
  if {$::misses <= 40} {
    puts "check_floorplan: MISS $text"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# a make variable as the files set it, the last assignment winning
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

# no pin, and no wire of the nets given (supply or signal), above the top routing layer
proc layers_up_to {top types} {
  set limit [layer_level $top]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni $types} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $limit} {
          miss "[$net getName] has a wire on [$layer getName], above $top"
          return
        }
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit && [$bterm getSigType] in $types} {
          miss "pin [$bterm getName] on [[$box getTechLayer] getName], above $top"
        }
      }
    }
  }
}

# the edge a pin lies on: north, south, west, east or inside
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
  if {[llength $edges] != 1} {
    return "[join $edges +]"
  }
  return $edges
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

if {$level eq "qdb_tile"} {
  # utilisation at the floorplan: synthesised cells, scan flip-flops included, over the core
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
    if {abs($utilisation - $target) > 1.0} {
      miss [format "utilisation %.2f%% at the floorplan, target %.0f%% within 1 point" $utilisation $target]
    }
    odb::dbDatabase_destroy $floorplan
  }

  # signal pins on the north edge, on M3 or M5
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
      miss "pin [$bterm getName]: on the $side edge, not on the north edge"
    } elseif {[llength [lsearch -all -inline -not -regexp $layers {^M[35]$}]]} {
      miss "pin [$bterm getName] on $layers, not on M3 or M5"
    } else {
      incr good
    }
  }
  puts "check_floorplan: signal pins $pins, on the north edge on M3 or M5 $good"

  # routing layers M1 to M6
  set top_layer [setting $settings MAX_ROUTING_LAYER]
  if {$top_layer ne "M6"} {
    miss "MAX_ROUTING_LAYER $top_layer in $config, the tile routes on M1 to M6"
  }
  layers_up_to M6 {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF POWER GROUND}
  puts "check_floorplan: MAX_ROUTING_LAYER $top_layer"
} else {
  # outline about 5:1
  set ratio [expr {$width / $height}]
  puts [format "check_floorplan: outline ratio %.2f, target 4.5 to 5.5" $ratio]
  if {$ratio < 4.5 || $ratio > 5.5} {
    miss [format "outline ratio %.2f, outside 4.5 to 5.5" $ratio]
  }

  # tiles in one row, channels of at most 10 um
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
    miss "[llength $tiles] tiles, 8 expected"
  }
  set channels {}
  set previous ""
  foreach tile $tiles {
    set box [$tile getBBox]
    if {![$tile isPlaced]} {
      miss "[$tile getName] not placed"
    }
    if {$previous ne ""} {
      if {[$box yMin] != [[$previous getBBox] yMin] || [$box yMax] != [[$previous getBBox] yMax]} {
        miss "[$tile getName] not in the row of [$previous getName]"
      }
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      lappend channels $channel
      if {$channel <= 0 || $channel > 10.0} {
        miss [format "channel of %.3f um between %s and %s, at most 10 um" $channel [$previous getName] [$tile getName]]
      }
    }
    set previous $tile
  }
  if {[llength $channels]} {
    puts [format "check_floorplan: %d tiles in one row, channels %.3f to %.3f um" [llength $tiles] \
      [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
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
    set key [lindex [split $name .] 0].[lindex [split $name .] 1]
    if {![dict exists $stated $key]} {
      miss "$document states no orientation for $key"
    } elseif {[$sram getOrient] ne [dict get $stated $key]} {
      miss "$name is [$sram getOrient], $document states [dict get $stated $key]"
    }
  }

  # pin sides: wide interfaces, the clock inputs and the tiles' scan ports north; AXI, the forwarded clock,
  # reset, test controls and the top's own chains west
  set north 0
  set west 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(rast_|ret_|disp_|cmpl_)} $name] || $name in {core_clk scan_clk} ||
        ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit >= 6)} {
      set side north
      incr north
    } elseif {[regexp {^(axi_|scan_)} $name] || $name in {clk_axi_out rst_n}} {
      set side west
      incr west
    } else {
      miss "pin $name belongs to no edge of the floorplan"
      continue
    }
    if {[edge $bterm] ne $side} {
      miss "pin $name: on the [edge $bterm] edge, not on the $side edge"
    }
  }
  puts "check_floorplan: pins north $north, west $west"

  # routing layers M1 to M7
  set top_layer [setting $settings MAX_ROUTING_LAYER]
  if {$top_layer ne "M7"} {
    miss "MAX_ROUTING_LAYER $top_layer in $config, the top routes on M1 to M7"
  }
  layers_up_to M7 {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}
  puts "check_floorplan: MAX_ROUTING_LAYER $top_layer"

  # keep-outs: no row and no cell within the flow's halo of a macro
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
  }
}

if {$misses} {
  puts "check_floorplan: FAIL $misses misses"
  exit 1
}
puts "check_floorplan: PASS"
