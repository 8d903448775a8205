# taps and end caps of the tile row are removed: no cell is placed there, and the rails there are not built
source $::env(QDB_GEOMETRY)
set block [ord::get_db_block]
set geometry [qdb_geometry]
set limit [expr {round(([dict get $geometry y0] + [dict get $geometry height] + $::env(MACRO_ROWS_HALO_Y)) \
  * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [[$inst getBBox] yMin] < $limit} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 960 "$removed taps and end caps removed from the tile row"
