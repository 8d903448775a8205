source $::env(QDB_GEOMETRY)

# the tile row has no rows, so it gets no taps or rails, and a hard blockage keeps the global placer out of
# it. The core keeps the tile row until global placement is done, since the floorplan (IFP-0002) and the global
# placer (GPL-0119) refuse macros taller than the core; flow/qdb/band_core.tcl then shrinks it to the band.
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
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_y0
utl::info FLW 961 "$removed rows under the tiles removed, [llength [$block getRows]] left, blockage up to [format %.2f [qdb_um $band_y0]] um"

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
