# the core shrinks to the band, where the rows are, since the detailed placer indexes rows from the core's
# south edge (a core that keeps the tile row without its rows stopped it in a range check)
set block [ord::get_db_block]
set south [[$block getCoreArea] yMax]
foreach row [$block getRows] {
  set south [expr {min($south, [[$row getBBox] yMin])}]
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] $south [$core xMax] [$core yMax]]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $south} {
    odb::dbBlockage_destroy $blockage
  }
}
utl::info FLW 962 "core from [format %.2f [expr {$south / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] um"
