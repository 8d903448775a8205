# flip-flops count at their scan twin's area, since the swap follows in this stage
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx} [$master getName] SDFHx twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [expr {double([$site getHeight]) / $dbu}]
  }
}
set width $::env(TILE_WIDTH)
set margin $::env(TILE_MARGIN)
set core_width [expr {$width - 2 * $margin}]
set rows [expr {int(ceil($cell_area / $::env(TILE_UTILISATION) / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 900 [format "tile outline %.2f x %.2f um, cell area %.1f um2 with scan flops, %d rows" \
  $width $height $cell_area $rows]
