# one mode and corner a session, as sign-off times them: with two corners loaded the AXI clock's latency
# mixes them, and the repair chased misses that neither corner has (place9)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set routed [expr {$::env(ECO_STAGE) eq "routed"}]
set session "$::env(ECO_STAGE) $mode $corner"
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "hold"}]
set fix_round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) eq "fix"}]
if {$repair eq "setup"} {
  set session "$session setup"
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# the technology has no cut resistances, so the platform's values (kilo-ohms) are set
if {$routed} {
  set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $platform_rc] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilo_ohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
    }
  }
  close $platform_rc
  define_process_corner -ext_model_index 0 X
  remove_fillers
}
# extract_parasitics does not annotate the timer, so the parasitics go through a SPEF file. Nets without
# wires keep the placement estimate made first.
proc update_parasitics {} {
  global routed mode corner
  if {$routed} {
    estimate_parasitics -placement
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_routed_${mode}_$corner.spef
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
if {$routed} {
  update_parasitics
}

# constraints of the mode, tree built. On the routed top they are read after the extraction, so that the
# port budgets refer to the register that sign-off takes (8 ps later at FF otherwise, run 24).
if {$mode eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
}
set ::clock_tree_built 1
read_sdc $::env(QDB_SDC)
set_propagated_clock [all_clocks]
# in shift the SDC holds scan_en, the AXI gate's test pin, at 1, and OpenSTA then leaves the AXI registers
# untimed: the repair frees it
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {!$routed} {
  update_parasitics
}
# setup guard: the first session (func, slow) lists the nets under ECO_SETUP_GUARD of setup slack, and every
# later session holds them, since a repair at FF or in shift sees no func setup at SS
set guard_file $::env(RESULTS_DIR)/eco_$::env(ECO_STAGE)_setup_nets.txt
set held_nets {}
if {$repair eq "setup"} {
  # nothing held
} elseif {$mode eq "func" && $corner eq "slow"} {
  set guarded {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $::env(ECO_SETUP_GUARD)} {
      lappend guarded [get_full_name [get_nets -of_objects $pin]]
    }
  }
  foreach port [get_ports -filter "direction == input" *] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && $slack < $::env(ECO_SETUP_GUARD)} {
      lappend guarded [[[$block findBTerm [get_full_name $port]] getNet] getName]
    }
  }
  set guarded [lsort -unique $guarded]
  set out [open $guard_file w]
  puts $out [join $guarded "\n"]
  close $out
  utl::info FLW 975 "hold $session: [llength $guarded] nets under $::env(ECO_SETUP_GUARD) ps of setup slack listed"
} else {
  if {![file exists $guard_file]} {
    utl::error FLW 976 "hold $session: no list of setup-critical nets ($guard_file): func slow runs first"
  }
  set in [open $guard_file]
  foreach name [split [string trim [read $in]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  close $in
  utl::info FLW 977 "hold $session: [llength $held_nets] setup-critical nets held"
}
proc release_held {} {
  global held_nets
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# pins of each net before the session
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
set old_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts [list $inst [[$inst getMaster] getName]]
  }
}

# repeaters on output ports far from their driver, since repair_design leaves a net to a port as it is; the
# port's own net keeps its name, and eco_route.tcl legalises the repeaters
proc qdb_port_repeaters {limit_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set added 0
  set ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] ||
        [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 0 || [llength [$net getBTerms]] != 1} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count [expr {int(ceil(double(abs($port_x - $driver_x) + abs($port_y - $driver_y)) / $limit)) - 1}]
    if {$count < 1} {
      continue
    }
    # names not taken by an earlier session's repeaters (the fix round's setup session of run 25 stopped on
    # port_repeat_5_5, ODB-0440)
    set tag $ports
    while {[$block findNet "port_repeat_net_${tag}_0"] ne "NULL"} {
      incr tag
    }
    set from [odb::dbNet_create $block "port_repeat_net_${tag}_0"]
    $driver disconnect
    $driver connect $from
    for {set step 1} {$step <= $count} {incr step} {
      set buffer [odb::dbInst_create $block $master "port_repeat_${tag}_$step"]
      set fraction [expr {double($step) / ($count + 1)}]
      set x [expr {round($driver_x + $fraction * ($port_x - $driver_x))}]
      set y [expr {round($driver_y + $fraction * ($port_y - $driver_y))}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $from
      if {$step < $count} {
        set from [odb::dbNet_create $block "port_repeat_net_${tag}_$step"]
      } else {
        set from $net
      }
      [$buffer findITerm Y] connect $from
      incr added
    }
    utl::info FLW 978 "[$bterm getName]: $count repeaters over [expr {(abs($port_x - $driver_x) + abs($port_y - $driver_y)) / $dbu}] um"
    incr ports
  }
  return $added
}

# loads over the slew limit (ps, the SDC's set_max_transition) less a margin after repair_design get a buffer
# halfway from their driver, one a net: on routed nets repair_design found such pins and inserted nothing (run
# 28's skew stage: 4 slew violations, 0 buffers; sign-off read 396.6 ps at place7491/A, 161 um from its driver)
proc qdb_slew_repeaters {limit margin master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set_max_transition [expr {$limit - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set loads {}
  set seen {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    dict lappend loads [$net getName] [list $pin $iterm $slew]
  }
  set added 0
  dict for {name entries} $loads {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      lassign $entry pin iterm slew
      lappend pins $pin
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round(($driver_x + $sum_x / [llength $pins]) / 2.0)}]
    set y [expr {round(($driver_y + $sum_y / [llength $pins]) / 2.0)}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    while {[$block findInst slew_repeat_$added] ne "NULL"} {
      incr added
    }
    # -net only with several loads (RSZ-0069)
    set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
    insert_buffer -buffer_cell $master_name {*}$on_net -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_repeat_$added \
      -net_name slew_repeat_net_$added
    utl::info FLW 939 [format "slew repeaters: %s, %d loads up to %.1f ps: slew_repeat_%d at (%.1f, %.1f) um" $name \
      [llength $pins] [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]] $added [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
    incr added
  }
  return $added
}

# the routed setup session also repairs the scan_mode port's net, which the place stage holds; the clock mux
# on it is released and the case analysis lifted meanwhile
if {$routed && $repair eq "setup"} {
  set kept {}
  foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  unset_case_analysis [get_ports scan_mode]
  # scan_en too: held constant, its net got no slew repair (run 28: 332.6 ps at wire7687/A, on the scan_en
  # net to the clamp hold registers' SE pins, at sign-off)
  unset_case_analysis [get_ports scan_en]
  qdb_port_repeaters $::env(ECO_PORT_REPEAT) $::env(ECO_PORT_REPEATER)
  # the fix round reads the routing: the placement estimate missed a 402.7 ps slew on a long clamp net (run 20)
  if {$fix_round} {
    update_parasitics
  } else {
    estimate_parasitics -placement
  }
  # margins for the routing again after this session
  repair_design -slew_margin 10 -cap_margin 10
  # the SDC's 320 ps, less 30 ps for the routing again
  qdb_slew_repeaters 320 30 $::env(ECO_PORT_REPEATER)
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_mode]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# the iteration limit stops a repair that goes on adding buffers without gain (run 15)
set margin $::env(ECO_HOLD_MARGIN)
if {$repair eq "setup"} {
  set before [sta::format_time [sta::worst_slack_cmd max] 1]
  utl::info FLW 971 "$session: worst setup slack $before ps"
  # setup margin for the routing again after the session
  if {$before < $::env(ECO_SETUP_MARGIN)} {
    # hold buffers stay
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
      -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
  } else {
    utl::info FLW 972 "$session: nothing to repair"
  }
} else {
  set before [sta::format_time [sta::worst_slack_cmd min] 1]
  utl::info FLW 971 "hold $session: worst hold slack $before ps, margin $margin ps"
  # scan links (SI pins) only to ECO_SCAN_MARGIN, since they took most of the hold buffers (run 24)
  set scan_margin [expr {[info exists ::env(ECO_SCAN_MARGIN)] ? $::env(ECO_SCAN_MARGIN) : $margin}]
  if {$before < $margin && $scan_margin < $margin} {
    set scan_pins [get_pins -hierarchical */SI]
    set_false_path -hold -to $scan_pins
    repair_timing -hold -hold_margin $margin -skip_pin_swap -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
    unset_path_exceptions -hold -to $scan_pins
    utl::info FLW 970 "hold $session: scan links to $scan_margin ps"
    if {[sta::worst_slack_cmd min] < $scan_margin * 1e-12} {
      repair_timing -hold -hold_margin $scan_margin -skip_pin_swap -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
    }
  } elseif {$before < $margin} {
    repair_timing -hold -hold_margin $margin -skip_pin_swap -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
  } else {
    utl::info FLW 972 "hold $session: nothing to repair"
  }
}

# fix round: a scan link still short of the margin gets a buffer ahead of its SI pin alone, since the repair
# leaves a net that the setup guard holds. The guard is lifted on that net while the buffer goes in.
if {$repair eq "hold" && $fix_round} {
  set linked 0
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set guarded [$db_net isDoNotTouch]
    $db_net setDoNotTouch 0
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $::env(ECO_SCAN_LINK_BUFFER) -net $net -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_link_hold_${mode}_$linked -net_name scan_link_hold_net_${mode}_$linked]
    $db_net setDoNotTouch $guarded
    utl::info FLW 979 "hold $session: [get_full_name $pin] at [format %.1f $slack] ps: buffer [get_full_name $buffer]"
    incr linked
  }
}

# legalise the placed top's new cells. The routed top's wait for eco_route.tcl, since legalised in this
# session they sent filler placement into an endless search of instance names (dbInst::create).
if {!$routed} {
  set locked {}
  foreach entry $old_insts {
    lassign $entry inst master
    if {[[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
source $::env(QDB_SUPPLIES)

if {$routed} {
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::info FLW 973 "hold $session: $changed nets changed, their wires removed"
} else {
  update_parasitics
}
utl::info FLW 974 "$session: worst [expr {$repair eq "setup" ? "setup" : "hold"}] slack $before ps before, [sta::format_time [sta::worst_slack_cmd [expr {$repair eq "setup" ? "max" : "min"}]] 1] ps after"
release_held
write_db $::env(ECO_OUT)
