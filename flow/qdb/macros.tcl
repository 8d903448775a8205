source $::env(QDB_GEOMETRY)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set geometry [qdb_geometry]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set tile_width [dict get $geometry width]
set tile_height [dict get $geometry height]
set tile_pitch [dict get $geometry pitch]
set tile_x0 [dict get $geometry x0]
set tile_y0 [dict get $geometry y0]
set core [$block getCoreArea]
set core_top [qdb_um [$core yMax]]
set row_height 0.27

# tiles in a row, u_tile0 west
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdb_tile" && [regexp {tile\D*(\d+)} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 956 "found [dict size $tiles] of the 8 tiles"
}
foreach index [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $index]
  set x [expr {$tile_x0 + $index * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $tile_y0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAMs upright at the north of the band's centre, pins facing outwards (SRAM I R0 to the west, SRAM R MY to
# the east): turned by R90, their pins lay on one M4 track where the router found no access point (DRT-0073)
set srams {}
foreach role {issue retire} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match *sram_$role* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 957 "found [llength $found] SRAMs for $role"
  }
  lappend srams [lindex $found 0]
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [qdb_um [$sram_master getWidth]]
set sram_height [qdb_um [$sram_master getHeight]]
set sram_gap 2.0
set middle [expr {$die_width / 2}]
set sram_y [expr {$core_top - $sram_height}]
set x [expr {$middle - $sram_width - $sram_gap / 2}]
set m4_pitch 0.048
set m5_pitch 0.048
foreach inst $srams orient {R0 MY} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]

  # pin centres on M4 and M5 tracks
  set pin [[$inst findITerm {raddr_in[0]}] getBBox]
  set pin_x [qdb_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [qdb_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set shift_x [expr {round(($pin_x - 0.012) / $m5_pitch) * $m5_pitch + 0.012 - $pin_x}]
  set shift_y [expr {floor(($pin_y - 0.012) / $m4_pitch) * $m4_pitch + 0.012 - $pin_y}]
  $inst setLocation [expr {round(($x + $shift_x) * $dbu)}] [expr {round(($sram_y + $shift_y) * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width + $sram_gap}]
}
