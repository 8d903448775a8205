source $::env(QDB_GEOMETRY)

# the core shrinks to the band once the tiles are placed: the rows under the tiles go, so the tile row gets no
# taps, and the detailed placer's row index starts at the band (it stops in a range check on a core that keeps
# the tile row without its rows). The floorplan itself needs a core that holds the tiles (IFP-0002).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set geometry [qdb_geometry]
set row_height 0.27
set tile_top [expr {[dict get $geometry y0] + [dict get $geometry height] + $::env(MACRO_ROWS_HALO_Y)}]
set band_y0 [expr {round(([dict get $geometry y0] + ceil(($tile_top - [dict get $geometry y0]) / $row_height - 1e-6) * $row_height) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_y0} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] $band_y0 [$core xMax] [$core yMax]]
utl::info FLW 961 "core from [format %.2f [qdb_um $band_y0]] um, $removed rows under the tiles removed, [llength [$block getRows]] left"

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
