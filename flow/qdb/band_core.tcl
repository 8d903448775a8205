# the core shrinks to the band, since the detailed placer indexes rows from the core's south edge and stopped
# in a range check on a core that kept the tile row without rows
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
