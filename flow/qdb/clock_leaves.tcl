# register leaves that the tree builder spread too wide are cut by span (TOP_CLOCK_LEAF_SPAN, x plus y
# extent), each new group under a copy of the buffer at its middle (run 15). The builder's wire buffers on a
# leaf are taken out first, so that the leaf is cut as a whole (run 23), and its dummy loads (clkload*) go,
# since they were sized for the whole leaf.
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

# wire buffer of the tree builder
proc qdb_wire_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]] ||
      !([string match wire* [$inst getName]] || [string match max_length* [$inst getName]])} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  return [expr {$out ne "NULL" && [llength [$out getBTerms]] == 0}]
}

# wire buffers that end at loads
proc qdb_wire_ends_at_loads {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[qdb_wire_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ![qdb_wire_ends_at_loads $out]} {
        return 0
      }
    } elseif {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# wire buffers dissolved into the net
proc qdb_dissolve_wires {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [qdb_wire_buffer $driver]} {
    return 0
  }
  set wires {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[qdb_wire_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ![qdb_wire_ends_at_loads $out]} {
        return 0
      }
      lappend wires $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      return 0
    }
  }
  set removed 0
  while {[llength $wires] > 0} {
    set wires [lassign $wires inst]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        if {[qdb_wire_buffer [$iterm getInst]]} {
          lappend wires [$iterm getInst]
        }
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  return $removed
}

set dissolved {}
set wires_removed 0
set clock_net_names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_net_names [$net getName]
  }
}
foreach name $clock_net_names {
  # a wire buffer's net is gone once its leaf has been taken apart
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set removed [qdb_dissolve_wires $net]
  if {$removed > 0} {
    lappend dissolved [$net getName]
    incr wires_removed $removed
  }
}
utl::info FLW 948 "clock leaves: $wires_removed wire buffers taken out of [llength $dissolved] leaves: [join $dissolved { }]"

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
set ::qdb_dummies_removed 0
set copies 0
foreach leaf $leaves {
  lassign $leaf driver net
  set groups [split_groups [load_pins $net] $::env(CTS_CLUSTER_SIZE) $leaf_span]
  if {[llength $groups] < 2 && [lsearch -exact $dissolved [$net getName]] < 0} {
    continue
  }
  set loads 0
  foreach item [load_pins $net] {
    if {![string match clkload* [[[lindex $item 0] getInst] getName]]} {
      incr loads
    }
  }
  if {$loads == 0} {
    utl::warn FLW 949 "clock leaves: [$net getName] drives dummy loads only, left as it is"
    continue
  }
  set dummies 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr dummies
      incr ::qdb_dummies_removed
    }
  }
  if {$dummies > 0} {
    set groups [split_groups [load_pins $net] $::env(CTS_CLUSTER_SIZE) $leaf_span]
  }
  if {[llength $groups] > 1} {
    incr cut
  }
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
utl::info FLW 946 "clock leaves: [llength $leaves] leaves, $cut cut at $::env(TOP_CLOCK_LEAF_SPAN) um into $copies more, $::qdb_dummies_removed dummy loads taken out"
if {$copies > 0 || $wires_removed > 0} {
  estimate_parasitics -placement
  repair_clock_nets
}
