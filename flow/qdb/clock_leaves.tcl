# leaves of the register tree that the tree builder spread too wide: a leaf buffer whose loads (no buffer, no
# tile: the tile trunk is built by flow/qdb/clock_tree.tcl) span more than
# TOP_CLOCK_LEAF_SPAN (x plus y extent) is cut by span, the first group keeps the buffer, each other group gets
# a copy of it on the same input net at its middle; then long clock wires get buffers. In run 15 leaves of
# 30 to 34 registers spread over up to 205 um gave 113.4 ps of clock slew at TT (139 pins against 60 ps), and
# the leaf of u_scoreboard.u_order.read_ptr[2], behind two wire buffers, came 81.5 ps after the mean at SS
source $::env(QDB_CLOCK_PROCS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {round($::env(TOP_CLOCK_LEAF_SPAN) * $dbu)}]

proc qdb_leaf_driver {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ([string match BUF* [[[$iterm getInst] getMaster] getName]] ||
                                          [[[$iterm getInst] getMaster] isBlock])} {
      return NULL
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return NULL
  }
  return $driver
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [qdb_leaf_driver $net]
  if {$driver ne "NULL"} {
    lappend leaves [list $driver $net]
  }
}

set cut 0
set copies 0
foreach leaf $leaves {
  lassign $leaf driver net
  set groups [split_groups [load_pins $net] $::env(CTS_CLUSTER_SIZE) $leaf_span]
  if {[llength $groups] < 2} {
    continue
  }
  incr cut
  set input_net [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  lassign [group_centre [lindex $groups 0]] x y
  place_at $driver [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "[$driver getName]_span$index"]
    set copy_net [clock_net "[$net getName]_span$index"]
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    move_pins $group $copy_net
    lassign [group_centre $group] x y
    place_at $copy [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
    incr copies
  }
}
utl::info FLW 946 "clock leaves: [llength $leaves] leaves, $cut cut at $::env(TOP_CLOCK_LEAF_SPAN) um into $copies more"
if {$copies > 0} {
  estimate_parasitics -placement
  repair_clock_nets
}
