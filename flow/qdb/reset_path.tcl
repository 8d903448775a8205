# rst_n to the isolation flops' copies (g_clamp[*].u_iso_hold). Their D is iso_next, which u_power forms from
# !rst_n and its state at the west end; synthesis takes !rst_n from the reset tree's shared inverter, and
# placement puts that inverter near the tree's centre of gravity. The path then ran east to the inverter and back
# west to the iso_next gates before it crossed the die to tile 7 (run 31: rst_n pin at x 0, input buffer at 65.7
# um, inverter at 221.2 um, iso_next gates at 55.2 um, g_clamp[7].u_iso_hold beyond 600 um; sign-off setup
# -63.1 ps at SS). Each gate in the iso_next cone that takes rst_n, or its inverse, from the reset tree takes it
# instead from the net of rst_n's input buffer, through an inverter of its own beside the gate where the tree
# gave the inverse.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc qdb_rp_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc qdb_rp_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc qdb_rp_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx} $master]} {
    return buffer
  }
  if {[regexp {^INVx} $master]} {
    return inverter
  }
  return gate
}

# rst_n's port net and its input buffer's net
set port [$block findBTerm rst_n]
if {$port eq "NULL"} {
  utl::error FLW 940 "reset path: no port rst_n"
}
set port_net [$port getNet]
set port_loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
if {[llength $port_loads] != 1 || [qdb_rp_kind [[lindex $port_loads 0] getInst]] ne "buffer"} {
  utl::error FLW 941 "reset path: rst_n has [llength $port_loads] loads, not one input buffer"
}
set input_buffer [[lindex $port_loads 0] getInst]
set source_net [[qdb_rp_output $input_buffer] getNet]

# polarity of every net of the reset tree: 0 for rst_n, 1 for its inverse, through buffers and inverters
set polarity [dict create [$source_net getName] 0]
set queue [list $source_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set level [dict get $polarity [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [qdb_rp_kind $inst]
    if {$kind eq "gate"} {
      continue
    }
    set out [qdb_rp_output $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set next [$out getNet]
    if {[dict exists $polarity [$next getName]]} {
      continue
    }
    dict set polarity [$next getName] [expr {$kind eq "inverter" ? 1 - $level : $level}]
    lappend queue $next
  }
}

# the iso_next gates: from each u_iso_hold's D back through buffers to the first gate, then that gate's fanin
# gates to three levels
set holds {}
foreach inst [$block getInsts] {
  if {[string match {g_clamp*u_iso_hold} [$inst getName]]} {
    lappend holds $inst
  }
}
if {[llength $holds] != 8} {
  utl::error FLW 942 "reset path: found [llength $holds] of the 8 u_iso_hold flops"
}
set cone {}
foreach hold $holds {
  set net [[$hold findITerm D] getNet]
  set driver [qdb_rp_driver $net]
  while {$driver ne "NULL" && [qdb_rp_kind $driver] eq "buffer"} {
    set driver [qdb_rp_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 943 "reset path: no gate drives [$hold getName]/D"
  }
  if {[lsearch -exact $cone $driver] < 0} {
    lappend cone $driver
  }
}
set frontier $cone
for {set depth 0} {$depth < 3} {incr depth} {
  set next_frontier {}
  foreach gate $frontier {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [dict exists $polarity [[$iterm getNet] getName]]} {
        continue
      }
      set driver [qdb_rp_driver [$iterm getNet]]
      while {$driver ne "NULL" && [qdb_rp_kind $driver] ne "gate"} {
        set net [[lindex [lmap t [$driver getITerms] { if {[$t isInputSignal]} { set t } else { continue } }] 0] getNet]
        if {[dict exists $polarity [$net getName]]} {
          set driver NULL
          break
        }
        set driver [qdb_rp_driver $net]
      }
      if {$driver ne "NULL" && [lsearch -exact $cone $driver] < 0 && [[$driver getMaster] getType] eq "CORE"
          && ![string match *DFF* [[$driver getMaster] getName]] && ![string match *SDF* [[$driver getMaster] getName]]} {
        lappend cone $driver
        lappend next_frontier $driver
      }
    }
  }
  set frontier $next_frontier
}

# every pin of the cone on the reset tree, other than the input buffer's own net, moves to that net where the
# tree's driver stands farther from the gate than the input buffer; an inverse takes a new inverter beside its gate
set moved 0
set inverters 0
foreach gate $cone {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $polarity [$net getName]] || $net eq $source_net} {
      continue
    }
    # only where the tree's driver stands farther from the gate than the input buffer does
    lassign [$gate getLocation] x y
    lassign [[qdb_rp_driver $net] getLocation] driver_x driver_y
    lassign [$input_buffer getLocation] buffer_x buffer_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= abs($buffer_x - $x) + abs($buffer_y - $y)} {
      continue
    }
    set old [$net getName]
    $iterm disconnect
    if {[dict get $polarity $old] == 0} {
      $iterm connect $source_net
    } else {
      set name "reset_path_inv_$inverters"
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_L] $name]
      set inverse [odb::dbNet_create $block "reset_path_n_$inverters"]
      [$inverter findITerm A] connect $source_net
      [$inverter findITerm Y] connect $inverse
      $iterm connect $inverse
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      incr inverters
    }
    incr moved
    utl::info FLW 944 [format "reset path: %s/%s from %s to the input buffer's net%s, gate at (%.1f, %.1f) um" \
      [$gate getName] [[$iterm getMTerm] getName] $old [expr {[dict get $polarity $old] ? " through an inverter" : ""}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
utl::info FLW 945 "reset path: [llength $cone] gates in the iso_next cone, $moved pins moved, $inverters inverters added"
