# block outline, in um
set ::qdb_edge_margin 5.184
set ::qdb_south_margin 5.4
set ::qdb_north_margin 1.08
set ::qdb_channel 8.0
set ::qdb_band 44.55

# tile origins step on 0.432 um, a common multiple of the site width and the M3, M4 and M5 track pitches
set ::qdb_tile_step 0.432

proc qdb_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# tile row and die from the tile's abstract
proc qdb_geometry {} {
  set master [[ord::get_db] findMaster qdb_tile]
  if {$master eq "NULL"} {
    utl::error FLW 950 "qdb_tile abstract not loaded"
  }
  set width [qdb_um [$master getWidth]]
  set height [qdb_um [$master getHeight]]
  set pitch [expr {round(($width + $::qdb_channel) / $::qdb_tile_step) * $::qdb_tile_step}]
  set die_width [expr {2 * $::qdb_edge_margin + 7 * $pitch + $width}]
  set die_height [expr {$::qdb_south_margin + $height + $::qdb_band}]
  return [dict create width $width height $height pitch $pitch \
    x0 $::qdb_edge_margin y0 $::qdb_south_margin die_width $die_width die_height $die_height]
}
