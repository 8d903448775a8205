source $::env(QDB_GEOMETRY)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set geometry [qdb_geometry]
set tile_width [dict get $geometry width]
set tile_height [dict get $geometry height]
set tile_pitch [dict get $geometry pitch]
set tile_x0 [dict get $geometry x0]
set tile_y0 [dict get $geometry y0]
set row_height 0.27

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdb_tile" && [regexp {tile\D*(\d+)} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}

# each tile's clamps in a fence right above the tile, 30% of its rows, made after global placement so that
# the detailed placer moves each clamp the short way from where timing-driven placement put it
set fence_low [qdb_um [[$block getCoreArea] yMin]]
foreach index [lsort -integer [dict keys $tiles]] {
  set tile [dict get $tiles $index]
  set clamps {}
  set area 0
  foreach iterm [$tile getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[regexp {^(AND2|OR2)x} [[$inst getMaster] getName]] && [$inst getName] ni $clamps} {
        lappend clamps [$inst getName]
        set area [expr {$area + [qdb_um [[$inst getMaster] getWidth]] * $row_height}]
        # with the inverter that makes an OR clamp's enable: left free, tile 7's stood 124 um from its clamp
        # (run 25)
        foreach enable [$inst getITerms] {
          set enable_net [$enable getNet]
          if {![$enable isInputSignal] || $enable_net eq "NULL" || $enable_net eq [$iterm getNet]} {
            continue
          }
          foreach driver [$enable_net getITerms] {
            set gate [$driver getInst]
            if {[$driver isOutputSignal] && [regexp {^INVx} [[$gate getMaster] getName]] && [$gate getName] ni $clamps} {
              lappend clamps [$gate getName]
            }
          }
        }
      }
    }
  }
  # and the tile's copy of iso_active with its enable gate: left free, that gate went towards scan_mode's pin
  # (place4)
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] ne "g_clamp\[$index\].u_iso_hold"} {
      continue
    }
    lappend clamps [$inst getName]
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && ![[$gate getMaster] isSequential] && [$gate getName] ni $clamps} {
        lappend clamps [$gate getName]
      }
    }
  }
  set x [expr {$tile_x0 + $index * $tile_pitch}]
  set rows [expr {max(4, int(ceil($area / (0.30 * $tile_width * $row_height))))}]
  set fence_high [expr {$fence_low + $rows * $row_height}]
  set region [odb::dbRegion_create $block clamps_tile$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($fence_low * $dbu)}] \
    [expr {round(($x + $tile_width) * $dbu)}] [expr {round($fence_high * $dbu)}]
  set group [odb::dbGroup_create $region clamps_tile$index]
  # a member outside the fence moves to its nearest point in it now, so that the place stage's repair buffers
  # its nets where the detailed placer will put it (run 25)
  set box_x0 [expr {round($x * $dbu)}]
  set box_x1 [expr {round(($x + $tile_width) * $dbu)}]
  set box_y0 [expr {round($fence_low * $dbu)}]
  set box_y1 [expr {round($fence_high * $dbu)}]
  foreach name $clamps {
    set inst [$block findInst $name]
    $group addInst $inst
    set master [$inst getMaster]
    lassign [$inst getLocation] inst_x inst_y
    set fenced_x [expr {min(max($inst_x, $box_x0), $box_x1 - [$master getWidth])}]
    set fenced_y [expr {min(max($inst_y, $box_y0), $box_y1 - [$master getHeight])}]
    if {$fenced_x != $inst_x || $fenced_y != $inst_y} {
      $inst setLocation $fenced_x $fenced_y
    }
  }
  utl::info FLW 959 "tile $index: [llength $clamps] clamps in $rows rows above the tile"
}
