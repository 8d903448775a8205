source $::env(QDB_GEOMETRY)

set geometry [qdb_geometry]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::qdb_edge_margin $::qdb_south_margin \
  [expr {$die_width - $::qdb_edge_margin}] [expr {$die_height - $::qdb_north_margin}]]
utl::info FLW 951 "die [format %.3f $die_width] x [format %.3f $die_height] um, tile pitch [dict get $geometry pitch] um"

# clamps and clock gates are not marked, since the resizer cannot buffer a net whose loads are (RSZ-3006); the
# clock gates are dont_use, so they keep their size
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *clock_mux* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 952 "$kept clock mux cells kept as instantiated"

