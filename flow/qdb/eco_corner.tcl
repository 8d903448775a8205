# held nets are special wires while eco_route.tcl routes again, and the detailed router does not check corner
# spacing against special wires (run 21). Each corner-spacing marker between facing convex corners gets a
# patch that carries one shape past the other's edge, so that the two run side by side.
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set overlap [expr {round($::env(ECO_CORNER_OVERLAP) * $units)}]
set clear [expr {round($::env(ECO_CORNER_CLEAR) * $units)}]
# corner spacing by layer: M2 and M3 CONVEXCORNER SPACING 0.02, M4 and M5 CONVEXCORNER CORNERONLY 0.048
# SPACING 0.04 (LEF58_CORNERSPACING); a patch on M4 or M5 runs beside the other shape, so the marker's gap across
# it must reach those layers' minimum spacing, 0.024
set corner_of [dict create M2 [expr {round(0.020 * $units)}] M3 [expr {round(0.020 * $units)}] \
  M4 [expr {round(0.040 * $units)}] M5 [expr {round(0.040 * $units)}]]
set side_of [dict create M2 0 M3 0 M4 [expr {round(0.024 * $units)}] M5 [expr {round(0.024 * $units)}]]

# rule check without the guides
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set report $::env(ECO_OUT).drc.rpt
drt::check_drc -output_file $report -marker_name eco_corner
set markers {}
# shorts and unpatched markers for eco_free.tcl
set left {}
set counts [dict create]
set in [open $report]
set lines [split [string trimright [read $in]] \n]
close $in
if {[llength $lines] % 3 != 0} {
  utl::error FLW 995 "eco corner: $report has [llength $lines] lines, not three a marker"
}
foreach {type_line srcs_line box_line} $lines {
  if {![regexp {^violation type: (.+)$} $type_line -> type] || ![regexp {^\s*srcs:(.*)$} $srcs_line -> srcs] ||
      ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box_line -> \
        x1 y1 x2 y2 layer]} {
    utl::error FLW 995 "eco corner: unread marker in $report: $type_line | $srcs_line | $box_line"
  }
  dict incr counts $type
  if {$type eq "Short"} {
    lappend left [join [list $type_line $srcs_line $box_line] \n]
  }
  if {$type ne "Corner Spacing"} {
    continue
  }
  set nets {}
  foreach src [regexp -all -inline {\S+} $srcs] {
    if {[string match net:* $src]} {
      set net [$block findNet [string range $src 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 995 "eco corner: net of $src not found"
      }
      lappend nets $net
    }
  }
  lappend markers [list $layer $nets {*}[lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $units)} }] \
    [join [list $type_line $srcs_line $box_line] \n]]
}
set found [llength $markers]
utl::info FLW 996 "eco corner: markers by type: $counts"

# shapes on the markers' layers, 1 um bins
set bin $units
set layers [lsort -unique [lmap marker $markers { lindex $marker 0 }]]
array set bins {}
proc add_shape {owner layer x1 y1 x2 y2} {
  global bins bin
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      lappend bins($layer,$i,$j) [list $owner $x1 $y1 $x2 $y2]
    }
  }
}
# wire boxes of a net on a layer
source [file join [file dirname [info script]] wire_patches.tcl]
set patches [dict create]
if {$found > 0} {
  set patches [wire_patches $block {} $::env(ECO_OUT).def]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_boxes {net layer} {
  global path path_shape patches
  set boxes {}
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] \
              [expr {[$box yMax] + $y}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      if {[lindex $patch 0] eq $layer} {
        lappend boxes [lrange $patch 1 4]
      }
    }
  }
  return $boxes
}
if {$found > 0 && $::env(ECO_CORNER_PATCH)} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
      foreach layer $layers {
        foreach box [wire_boxes $net $layer] {
          add_shape $name $layer {*}$box
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
          add_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}
# a box as seen from an upward patch
proc to_frame {direction x1 y1 x2 y2} {
  switch $direction {
    up { return [list $x1 $y1 $x2 $y2] }
    down { return [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
    right { return [list $y1 $x1 $y2 $x2] }
    left { return [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
  }
}
# a patch is clear when no shape of another net lies on it, on its track within ECO_CORNER_CLEAR ahead, or
# beside it with a corner nearer than the corner spacing
proc patch_clear {layer own direction x1 y1 x2 y2} {
  global bins bin clear corner_of
  set corner [dict get $corner_of $layer]
  set reach [expr {max($clear, $corner)}]
  lassign [list $x1 $y1 $x2 $y2] qx1 qy1 qx2 qy2
  switch $direction {
    up { set qy2 [expr {$y2 + $reach}]; set qx1 [expr {$x1 - $corner}]; set qx2 [expr {$x2 + $corner}] }
    down { set qy1 [expr {$y1 - $reach}]; set qx1 [expr {$x1 - $corner}]; set qx2 [expr {$x2 + $corner}] }
    right { set qx2 [expr {$x2 + $reach}]; set qy1 [expr {$y1 - $corner}]; set qy2 [expr {$y2 + $corner}] }
    left { set qx1 [expr {$x1 - $reach}]; set qy1 [expr {$y1 - $corner}]; set qy2 [expr {$y2 + $corner}] }
  }
  lassign [to_frame $direction $x1 $y1 $x2 $y2] fx1 fy1 fx2 fy2
  for {set i [expr {$qx1 / $bin}]} {$i <= $qx2 / $bin} {incr i} {
    for {set j [expr {$qy1 / $bin}]} {$j <= $qy2 / $bin} {incr j} {
      if {![info exists bins($layer,$i,$j)]} {
        continue
      }
      foreach shape $bins($layer,$i,$j) {
        lassign $shape owner sx1 sy1 sx2 sy2
        if {$owner eq $own} {
          continue
        }
        if {$sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} {
          set ::why "$owner on the patch"
          return 0
        }
        lassign [to_frame $direction $sx1 $sy1 $sx2 $sy2] tx1 ty1 tx2 ty2
        if {$ty1 < $fy2} {
          continue
        }
        set dy [expr {$ty1 - $fy2}]
        set dx [expr {max(0, $tx1 - $fx2, $fx1 - $tx2)}]
        if {($dx == 0 && $dy < $clear) || ($dx > 0 && $dx * $dx + $dy * $dy < ($corner + 2) * ($corner + 2))} {
          set ::why "$owner ahead, $dx by $dy nm"
          return 0
        }
      }
    }
  }
  return 1
}

# candidate patches, on M2 to M5 (run 27 left markers on M4 and M5, run 28 two on M4)
set patched 0
set blind 0
set crowded 0
set other_layers 0
set repeated 0
set fixes {}
foreach marker $markers {
  lassign $marker layer nets mx1 my1 mx2 my2 text
  set along_y [expr {$my2 - $my1 <= $mx2 - $mx1}]
  set across [expr {$along_y ? $mx2 - $mx1 : $my2 - $my1}]
  if {$layer ni {M2 M3 M4 M5} || $across < [dict get $side_of $layer]} {
    lappend left $text
    incr other_layers
    utl::warn FLW 997 "eco corner: marker on $layer at [expr {$mx1 / double($units)}] [expr {$my1 / double($units)}] um not patched"
    continue
  }
  set candidates {}
  set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $net $layer] {
      lassign $box x1 y1 x2 y2
      if {$along_y && ($x2 == $mx1 || $x1 == $mx2)} {
        if {$y2 == $my1} {
          lappend candidates [list $net up $x1 $y2 $x2 [expr {$my2 + $overlap}] \
            [expr {($x1 + $x2) / 2}] [expr {max($y1, $y2 - $half)}]]
        } elseif {$y1 == $my2} {
          lappend candidates [list $net down $x1 [expr {$my1 - $overlap}] $x2 $y1 \
            [expr {($x1 + $x2) / 2}] [expr {min($y2, $y1 + $half)}]]
        }
      } elseif {!$along_y && ($y2 == $my1 || $y1 == $my2)} {
        if {$x2 == $mx1} {
          lappend candidates [list $net right $x2 $y1 [expr {$mx2 + $overlap}] $y2 \
            [expr {max($x1, $x2 - $half)}] [expr {($y1 + $y2) / 2}]]
        } elseif {$x1 == $mx2} {
          lappend candidates [list $net left [expr {$mx1 - $overlap}] $y1 $x1 $y2 \
            [expr {min($x2, $x1 + $half)}] [expr {($y1 + $y2) / 2}]]
        }
      }
    }
  }
  if {[llength $candidates] == 0} {
    lappend left $text
    incr blind
    utl::warn FLW 997 "eco corner: no shape found at the marker on $layer at [expr {$mx1 / double($units)}] [expr {$my1 / double($units)}] um"
    continue
  }
  # shortest clear patch
  set choice {}
  set reasons {}
  foreach more {0 1 2} {
    foreach candidate $candidates {
      lassign $candidate net direction px1 py1 px2 py2
      set step [expr {$more * $overlap}]
      switch $direction {
        up { set py2 [expr {$py2 + $step}] }
        down { set py1 [expr {$py1 - $step}] }
        right { set px2 [expr {$px2 + $step}] }
        left { set px1 [expr {$px1 - $step}] }
      }
      if {[patch_clear $layer [$net getName] $direction $px1 $py1 $px2 $py2]} {
        set choice [lreplace $candidate 2 5 $px1 $py1 $px2 $py2]
        break
      }
      lappend reasons "[$net getName] $direction +$step: $::why"
    }
    if {$choice ne ""} {
      break
    }
  }
  if {$choice eq ""} {
    lappend left $text
    incr crowded
    utl::warn FLW 997 "eco corner: no clear patch at the marker on $layer at [expr {$mx1 / double($units)}] [expr {$my1 / double($units)}] um ([join [lrange $reasons 0 1] {; }])"
    continue
  }
  # a patch that the wire already holds is not made again: OpenROAD's check reports such a marker where
  # sign-off's routing check reads none
  lassign $choice net direction px1 py1 px2 py2
  set covered 0
  foreach box [wire_boxes $net $layer] {
    lassign $box x1 y1 x2 y2
    if {$x1 <= $px1 && $y1 <= $py1 && $px2 <= $x2 && $py2 <= $y2} {
      set covered 1
      break
    }
  }
  if {$covered} {
    incr repeated
    continue
  }
  lappend fixes [list $layer {*}$choice]
}

if {$::env(ECO_CORNER_PATCH)} {
  foreach fix $fixes {
    # anchored half a width inside the shape
    lassign $fix layer net direction x1 y1 x2 y2 x y
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    $encoder end
    incr patched
  }
}
write_db $::env(ECO_OUT)
set out [open $::env(ECO_OUT).left.rpt w]
foreach text $left {
  puts $out $text
}
close $out
utl::info FLW 998 "eco corner: $patched patches; not patched: $repeated patched before, $crowded without a clear patch, $blind without a shape, $other_layers on other layers or narrower across than the layer's spacing"
utl::info FLW 999 "eco corner: $found corner-spacing markers"
