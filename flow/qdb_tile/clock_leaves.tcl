# clock leaves after global placement, so that the scan chains can follow them: each gate becomes an ICGx5
# that drives its flip-flops directly, cloned for each group of TILE_CLOCK_LEAF, since an ICGx1 cannot drive
# 16 flip-flops; ungated flip-flops get leaf buffers in groups of the same size
source $::env(TILE_CLOCK_PROCS)
set block [ord::get_db_block]
set leaf_limit $::env(TILE_CLOCK_LEAF)
set leaf_span [expr {round($::env(TILE_CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set gate_master [[ord::get_db] findMaster $::env(TILE_CLOCK_GATE)]
set root_net [[$block findBTerm core_clk] getNet]

set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups [split_groups [load_pins $gated 1] $leaf_limit $leaf_span]
  $gate swapMaster $gate_master
  place_at $gate [group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net "[$gated getName]_clone$index"]
    [$clone findITerm GCLK] connect $net
    move_pins $group $net
    place_at $clone [group_centre $group]
    incr clones
  }
}

set index 0
foreach group [split_groups [load_pins $root_net 1] $leaf_limit $leaf_span] {
  set buffer [drive_group $group $::env(TILE_CLOCK_LEAF_BUFFER) leaf_$index]
  [$buffer findITerm A] connect $root_net
  incr index
}
utl::info FLW 930 "clock leaves: [llength $gates] gates, $clones clones, $index leaf buffers"
