# trunk over the leaves, built ahead of the tree builder. Its root sits at the middle of the top level, not
# under the pin, since from the north edge it left the region buffers up to 55 ps late (cts6).
source $::env(TILE_CLOCK_PROCS)
set block [ord::get_db_block]
set root_net [[$block findBTerm core_clk] getNet]

set items [load_pins $root_net]
set leaves [llength $items]
set level 0
set counts {}
foreach {limit master} $::env(TILE_CLOCK_TRUNK) {
  set buffers {}
  set index 0
  foreach group [split_groups $items $limit] {
    set buffer [drive_group $group $master trunk_${level}_$index]
    lappend buffers [list [$buffer findITerm A] {*}[centre $buffer]]
    incr index
  }
  set items $buffers
  lappend counts $index
  incr level
}

set root [drive_group $items $::env(TILE_CLOCK_ROOT_BUFFER) root]
[$root findITerm A] connect $root_net
utl::info FLW 931 "clock trunk: root, levels of [join [lreverse $counts] {, }] buffers over $leaves leaves"
