# held nets are special wires while eco_route.tcl routes again, and the detailed router does not check corner
# spacing against special wires (run 21). Each corner-spacing marker between facing convex corners gets a
# patch that carries one shape past the other's edge, so that the two run side by side, where the patch keeps
# its net's shapes on the layer one rectangle and the check of the patched database reads no new marker at it.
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

# no guides in the result
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
# a check report as {type srcs layer x1 y1 x2 y2 text}, coordinates in um as printed
proc read_markers {report} {
  set in [open $report]
  set body [string trimright [read $in]]
  close $in
  set lines [expr {$body eq "" ? {} : [split $body \n]}]
  if {[llength $lines] % 3 != 0} {
    utl::error FLW 995 "eco corner: $report has [llength $lines] lines, not three a marker"
  }
  set result {}
  foreach {type_line srcs_line box_line} $lines {
    if {![regexp {^violation type: (.+)$} $type_line -> type] || ![regexp {^\s*srcs:(.*)$} $srcs_line -> srcs] ||
        ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box_line -> \
          x1 y1 x2 y2 layer]} {
      utl::error FLW 995 "eco corner: unread marker in $report: $type_line | $srcs_line | $box_line"
    }
    lappend result [list $type $srcs $layer $x1 $y1 $x2 $y2 [join [list $type_line $srcs_line $box_line] \n]]
  }
  return $result
}
# the router's rule check in a session of its own (corner_check.tcl): a second check in one session reads
# the wires as they were at its first, and the router's copy of the design would stay in memory here
set checker [file join [file dirname [info script]] corner_check.tcl]
proc check_rules {database report} {
  global checker
  file delete $report
  set ::env(ECO_CHECK_IN) $database
  set ::env(ECO_CHECK_OUT) $report
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $checker >& [file rootname $report].log
  return [read_markers $report]
}
set report $::env(ECO_OUT).drc.rpt
set before [check_rules $::env(ECO_IN) $report]
set markers {}
# shorts and unpatched markers for eco_free.tcl
set left {}
set counts [dict create]
foreach marker $before {
  lassign $marker type srcs layer x1 y1 x2 y2 text
  dict incr counts $type
  if {$type eq "Short"} {
    lappend left $text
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
  lappend markers [list $layer $nets {*}[lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $units)} }] $text]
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

# M2 to M5 are rect-only (LEF58_RECTONLY): the patch and the net's shapes on its layer that it touches, and
# those they touch, must make one rectangle that runs along the layer's direction and is at least the layer's
# width across it. A patch across the direction bends the wire (run 31: Rect Only, M4.AUX.3, M4.W.5 on M4).
proc patch_shape {net layer x1 y1 x2 y2} {
  global tech units
  set group [list [list $x1 $y1 $x2 $y2]]
  set rest [wire_boxes $net $layer]
  set grown 1
  while {$grown} {
    set grown 0
    set apart {}
    foreach box $rest {
      lassign $box bx1 by1 bx2 by2
      set joined 0
      foreach shape $group {
        lassign $shape sx1 sy1 sx2 sy2
        if {$bx1 <= $sx2 && $sx1 <= $bx2 && $by1 <= $sy2 && $sy1 <= $by2} {
          set joined 1
          break
        }
      }
      if {$joined} {
        lappend group $box
        set grown 1
      } else {
        lappend apart $box
      }
    }
    set rest $apart
  }

  # every cell of the bounding box's grid covered
  set xs [lsort -integer -unique [concat {*}[lmap shape $group { list [lindex $shape 0] [lindex $shape 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap shape $group { list [lindex $shape 1] [lindex $shape 3] }]]]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set cx1 [lindex $xs [expr {$i - 1}]]
    set cx2 [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set cy1 [lindex $ys [expr {$j - 1}]]
      set cy2 [lindex $ys $j]
      set covered 0
      foreach shape $group {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sx1 <= $cx1 && $cx2 <= $sx2 && $sy1 <= $cy1 && $cy2 <= $sy2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        return "not a rectangle with [llength $group] shapes, gap at [expr {$cx1 / double($units)}] [expr {$cy1 / double($units)}] um"
      }
    }
  }
  set width_x [expr {[lindex $xs end] - [lindex $xs 0]}]
  set width_y [expr {[lindex $ys end] - [lindex $ys 0]}]
  set routing_layer [$tech findLayer $layer]
  if {[$routing_layer getDirection] eq "HORIZONTAL"} {
    lassign [list $width_x $width_y] along across
  } else {
    lassign [list $width_y $width_x] along across
  }
  if {$across > $along || $across < [$routing_layer getWidth]} {
    return "a rectangle $width_x by $width_y nm across the layer's direction or under its width"
  }
  return ""
}

# candidate patches, on M2 to M5 (run 27 left markers on M4 and M5, run 28 two on M4)
set patched 0
set blind 0
set crowded 0
set bent 0
set taken_back 0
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
  set shaped 0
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
      set misshape [patch_shape $net $layer $px1 $py1 $px2 $py2]
      if {$misshape ne ""} {
        lappend reasons "[$net getName] $direction +$step: $misshape"
        incr shaped
        continue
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
  if {$choice eq "" && $shaped == [llength $reasons]} {
    lappend left $text
    incr bent
    utl::warn FLW 997 "eco corner: no patch of a legal shape at the marker on $layer at [expr {$mx1 / double($units)}] [expr {$my1 / double($units)}] um ([join [lrange $reasons 0 1] {; }])"
    continue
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
  lappend fixes [list $layer {*}$choice $text]
}

proc add_patch {fix} {
  global tech
  # anchored half a width inside the shape
  lassign $fix layer net direction x1 y1 x2 y2 x y
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
}
if {$::env(ECO_CORNER_PATCH) && [llength $fixes] > 0} {
  # each patched net's wire as it was, unattached, to take patches back
  set saved [dict create]
  foreach fix $fixes {
    set net [lindex $fix 1]
    if {![dict exists $saved [$net getName]]} {
      set copy [odb::dbWire_create $block 0]
      $copy append [$net getWire]
      dict set saved [$net getName] $copy
    }
  }
  foreach fix $fixes {
    add_patch $fix
  }

  # the router's check on the patched database: a patch with a marker within 100 nm of it on its layer (past
  # M4 and M5's wide-metal spacing, 72 nm, and end-of-line extension, 48 nm) that the first check did not
  # report is taken back, with its net's other patches made again, and its marker is left for eco_free.tcl;
  # checked again until no patch is taken back
  set near [expr {round(0.1 * $units)}]
  set known [dict create]
  foreach marker $before {
    dict set known [lrange $marker 0 6] 1
  }
  set check 0
  while {[llength $fixes] > 0} {
    incr check
    write_db $::env(ECO_OUT)
    set added {}
    foreach marker [check_rules $::env(ECO_OUT) $::env(ECO_OUT).patched_$check.rpt] {
      if {![dict exists $known [lrange $marker 0 6]]} {
        lappend added $marker
      }
    }
    set kept {}
    set undone [dict create]
    foreach fix $fixes {
      lassign $fix layer net direction x1 y1 x2 y2
      set found_near {}
      foreach marker $added {
        lassign $marker type srcs marker_layer mx1 my1 mx2 my2
        lassign [lmap v [list $mx1 $my1 $mx2 $my2] { expr {round($v * $units)} }] mx1 my1 mx2 my2
        if {$marker_layer eq $layer && $mx1 <= $x2 + $near && $x1 - $near <= $mx2 && $my1 <= $y2 + $near &&
            $y1 - $near <= $my2} {
          set found_near $marker
          break
        }
      }
      if {$found_near eq ""} {
        lappend kept $fix
      } else {
        dict set undone [$net getName] $net
        lappend left [lindex $fix end]
        incr taken_back
        utl::warn FLW 997 "eco corner: patch on [$net getName] $layer [lmap v [list $x1 $y1 $x2 $y2] { expr {$v / double($units)} }] um taken back: [lindex $found_near 0] at [lrange $found_near 3 6] um"
      }
    }
    utl::info FLW 994 "eco corner: check $check of the patched database: [llength $added] new markers, patches of [dict size $undone] nets taken back"
    set fixes $kept
    if {[dict size $undone] == 0} {
      break
    }
    dict for {name net} $undone {
      set copy [odb::dbWire_create $block 0]
      $copy append [dict get $saved $name]
      $copy attach $net
      foreach fix $fixes {
        if {[lindex $fix 1] eq $net} {
          add_patch $fix
        }
      }
    }
  }
  # an unattached wire cannot be destroyed: each goes with a net made for it
  dict for {name copy} $saved {
    set holder [odb::dbNet_create $block eco_corner_saved]
    $copy attach $holder
    odb::dbNet_destroy $holder
  }
  set patched [llength $fixes]
}
write_db $::env(ECO_OUT)
set out [open $::env(ECO_OUT).left.rpt w]
foreach text $left {
  puts $out $text
}
close $out
utl::info FLW 998 "eco corner: $patched patches; not patched: $repeated patched before, $crowded without a clear patch, $bent without a patch of a legal shape, $taken_back taken back after the check, $blind without a shape, $other_layers on other layers or narrower across than the layer's spacing"
utl::info FLW 999 "eco corner: $found corner-spacing markers"
