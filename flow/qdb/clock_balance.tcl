# late register leaves get a feeder from an earlier point of the tree. The tree builder hangs far leaves on a
# buffer at the band's middle, and their registers came about 100 ps after the mean (run 18). Each group of
# late leaves gets its feeder at its middle: hung straight on the nearest nets, the leaves made the gates on
# those nets late instead.
source $::env(QDB_CLOCK_PROCS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set late $::env(TOP_CLOCK_LATE)
set reach [expr {round($::env(TOP_CLOCK_REACH) * $dbu)}]
# wire delay a um, a guess that the next round corrects; global, since the flow sources this file inside a
# procedure
set ::qdb_wire_ps_per_um 0.3

proc qdb_sta_pin {inst name} {
  return [get_pins -quiet "[string map {\\ \\\\ [ \\[ ] \\] \$ \\\$} [$inst getName]]/$name"]
}

proc qdb_late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

# ungated path to the root
proc qdb_ungated {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {[$inst getName] eq "clkbuf_top_root"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set inst [[$input getNet] getFirstDriverInst]
    if {$inst eq "NULL"} {
      return 0
    }
  }
  return 0
}

# clock input of a leaf driver
proc qdb_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] && [qdb_ungated $inst]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
    set net [$input getNet]
    if {$net ne "NULL" && [$net getFirstDriverInst] ne "NULL" && [qdb_ungated [$net getFirstDriverInst]]} {
      return $input
    }
  }
  return ""
}

proc qdb_remove_unloaded {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}


# {unit {sum count}}: mean register arrival under each ungated buffer
proc qdb_register_arrivals {} {
  set axi_pins [dict create]
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks axi_clk]] {
    dict set axi_pins [get_full_name $pin] 1
  }
  set leaves [dict create]
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks core_clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [dict exists $axi_pins [get_full_name $pin]]} {
      continue
    }
    set arrival [qdb_late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    set driver [[$iterm getNet] getFirstDriverInst]
    if {$driver eq "NULL" || [qdb_clock_input $driver] eq ""} {
      continue
    }
    dict lappend leaves [$driver getName] $arrival
  }
  return [list [expr {$sum / $count}] $leaves]
}

proc qdb_average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ungated buffers and arrivals
proc qdb_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_tiles_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![qdb_ungated $inst]} {
      continue
    }
    set pin [qdb_sta_pin $inst Y]
    if {$pin eq ""} {
      continue
    }
    set arrival [qdb_late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lappend candidates [list $inst $net $arrival {*}[centre $inst]]
  }
  return $candidates
}

# best feeder source
proc qdb_best_source {inst delay mean candidates exclude} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $inst] x0 y0
  set best ""
  set best_error ""
  foreach candidate $candidates {
    lassign $candidate driver net arrival x y
    if {[lsearch -exact $exclude [$driver getName]] >= 0} {
      continue
    }
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > 2 * $::env(TOP_CLOCK_REACH)} {
      continue
    }
    set error [expr {abs($arrival + $::qdb_wire_ps_per_um * $distance + $delay - $mean)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return [list $best $best_error]
}

# subtree of a buffer
proc qdb_subtree {inst} {
  set names [list [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend names {*}[qdb_subtree [$iterm getInst]]
      }
    }
  }
  return $names
}

set feeder_master [[ord::get_db] findMaster $::env(TOP_CLOCK_FEEDER)]
set feeders {}
estimate_parasitics -placement
lassign [qdb_register_arrivals] mean leaves
set late_leaves {}
dict for {name arrivals} $leaves {
  set leaf [$block findInst $name]
  set sink [qdb_average $arrivals]
  if {$sink > $mean + $late} {
    lappend late_leaves [list [qdb_clock_input $leaf] {*}[centre $leaf]]
  }
}
set index 0
foreach group [split_groups $late_leaves 16 $reach] {
  set feeder [odb::dbInst_create $block $feeder_master clkbuf_feeder_$index]
  set net [clock_net clknet_feeder_$index]
  [$feeder findITerm Y] connect $net
  set source [[lindex $group 0 0] getNet]
  [$feeder findITerm A] connect $source
  move_pins $group $net
  lassign [group_centre $group] x y
  place_at $feeder [list [expr {$x - [$feeder_master getWidth] / 2}] [expr {$y - [$feeder_master getHeight] / 2}]]
  lappend feeders $feeder
  incr index
}
utl::info FLW 951 "clock balance: mean [format %.1f $mean] ps at SS, [llength $late_leaves] register leaves later than [format %.1f [expr {$mean + $late}]] ps under [llength $feeders] feeders"

# feeder rounds, the last only measures
set rounds 5
for {set round 1} {$round <= $rounds && [llength $feeders] > 0} {incr round} {
  estimate_parasitics -placement
  lassign [qdb_register_arrivals] mean leaves
  set candidates [qdb_candidates]
  set moved 0
  foreach feeder $feeders {
    set arrivals {}
    foreach item [load_pins [[$feeder findITerm Y] getNet]] {
      set leaf [[lindex $item 0] getInst]
      if {[dict exists $leaves [$leaf getName]]} {
        lappend arrivals {*}[dict get $leaves [$leaf getName]]
      }
    }
    set sink [qdb_average $arrivals]
    set input_arrival [qdb_late_arrival [qdb_sta_pin $feeder A]]
    set delay [expr {$sink - $input_arrival}]
    lassign [qdb_best_source $feeder $delay $mean $candidates [qdb_subtree $feeder]] best error
    set input [$feeder findITerm A]
    set from [[$input getNet] getName]
    if {$round < $rounds && abs($sink - $mean) > $late / 2.0 && $best ne "" && [lindex $best 1] ne [$input getNet] &&
        $error < abs($sink - $mean)} {
      $input disconnect
      $input connect [lindex $best 1]
      incr moved
    }
    utl::info FLW 952 "clock balance round $round: [$feeder getName] registers at [format %.1f $sink] ps (mean [format %.1f $mean] ps), from $from to [[$input getNet] getName], [format %.1f $error] ps off expected"
  }
  utl::info FLW 953 "clock balance round $round: [qdb_remove_unloaded] unloaded buffers removed, $moved feeders moved"
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement
