source $::env(QDB_GEOMETRY)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set geometry [qdb_geometry]
set tile_height [dict get $geometry height]
set tile_y0 [dict get $geometry y0]
set core [$block getCoreArea]

# no standard cell in the tile row: a hard blockage over it keeps the channels free for the grid. The rows stay,
# since the detailed placer indexes rows from the core's south edge; their taps go after tap insertion.
set halo $::env(MACRO_ROWS_HALO_Y)
set tile_top [expr {$tile_y0 + $tile_height}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {round(($tile_top + $halo) * $dbu)}]

# a tile output reaches its clamp unbuffered: a buffer there would be on VDD with a floating input while VDD_SE
# is off. Marked after the floorplan's timing repair, whose pin swaps would reconnect the clamps (ODB-0373).
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "qdb_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 958 "$held tile output nets held unbuffered"
