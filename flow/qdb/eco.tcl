# hold repair in one mode at one corner (ECO_MODE func or shift, ECO_CORNER slow or fast), on the placed top
# after its tree (ECO_STAGE placed) or on the routed top (ECO_STAGE routed). Sign-off times each mode and
# corner in a session of its own; with two corners loaded the AXI clock's latency mixes them, and the flow's
# repair saw -310 ps on paths that one corner shows at -162 ps (place9), repairing what was not there and
# leaving what was. On the routed top, a session places the new cells and removes the wires of the nets that
# it changed; flow/qdb/eco_route.tcl routes the top again after the last session.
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

# the extractor takes cut resistances from the technology, which has none: the platform's values (kilo-ohms).
# extract_parasitics does not annotate the timer: the parasitics go through a SPEF file, as in the stock final
# report. Without it the routed sessions of run 15 timed pin loads only: u_tile7/core_clk at 84.1 ps at FF
# where the sign-off's extraction gives 239.1 ps, and a hold slack of +16.0 ps where sign-off reads -48.7 ps.
# Nets without wires (those that an earlier session changed) keep the placement estimate made first, which
# the SPEF leaves as it is, and the resizer estimates the nets that it changes. With the SPEF alone they had
# pin loads only: the routed setup session of run 18 saw -2.7 ps where sign-off, routed again, read
# -76.2 ps behind eleven hold buffers, and its electrical repair missed 13 pins.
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

# the flow's constraints with the tree built, in the mode asked for (the SDC takes its mode from
# SIGNOFF_MODE; in shift it holds scan_mode and scan_en at 1). On the routed top they are read after the
# extracted parasitics, so that the port budgets refer to the register that sign-off takes: read before them,
# the sessions of run 24 took a register 8 ps later at FF than sign-off did. Placement estimates need the
# clocks, so there the parasitics follow
if {$mode eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
}
set ::clock_tree_built 1
read_sdc $::env(QDB_SDC)
set_propagated_clock [all_clocks]
# in shift the SDC holds scan_en at 1, the AXI gate's test pin: OpenSTA then passes no edge through the gate
# and leaves the AXI registers untimed, which sign-off times (axi_awvalid to u_regs.write_word[3] missed hold
# by 33.2 ps at SS in shift, run 17). The repair frees it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {!$routed} {
  update_parasitics
}
# nets on paths with less than ECO_SETUP_GUARD of setup slack in func at SS: the first session (func, slow)
# lists them, and every later session holds them, since a repair at FF or in shift sees no func setup at SS.
# Unheld, the placed FF and shift sessions of run 16 put three hold buffers ahead of rst_n's input buffer,
# and setup into the clock gates' enables missed by 52.8 ps at SS
set guard_file $::env(RESULTS_DIR)/eco_$::env(ECO_STAGE)_setup_nets.txt
set held_nets {}
if {$repair eq "setup"} {
  # a setup session holds nothing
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

# each net's pins before the session's changes, so that the wires of every net that it changes can be removed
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

# output ports far from their driver get repeaters, at most ECO_PORT_REPEAT um apart, on the line from the
# driver to the port: repair_design leaves a net to a port as it is, and scan_out[5] came at 928.8 ps of slew
# at SS, 440 um of wire from its chain's last register (run 19). Only nets whose one load is the port; the
# chain goes between the driver and the port's own net, which keeps its name. Placed on the line, clamped to
# the core; flow/qdb/eco_route.tcl legalises them.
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

# the routed setup session repairs the scan_mode port's own net too, which the place stage holds: routed, it
# gave 608 ps of slew at SS at the clock mux's select pins (run 17). Its loads, the clock mux, are kept as
# instantiated; they are released and the case analysis lifted while repair_design runs.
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
  qdb_port_repeaters $::env(ECO_PORT_REPEAT) $::env(ECO_PORT_REPEATER)
  # in the first round every signal net is routed again after the sessions, and the repair reads placement
  # estimates; in the fix round (ECO_ROUND fix) only the nets that it changes are, and it reads the routing:
  # with the estimate, 148 um from g_clamp[0].u_t_backlog.g_and.g_bit[13].u_cell to its loads gave no slew
  # miss, where the routing gave 402.7 ps at SS (run 20)
  if {$fix_round} {
    update_parasitics
  } else {
    estimate_parasitics -placement
  }
  # with 10% of margin on slew and load, for the top's routing again after this session: without it 13 pins
  # came 355.5 ps against 320 ps after that routing (run 18)
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_mode]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# the repair stops after ECO_MAX_ITERATIONS: in run 15 the routed FF session reached +5.5 ps and then went on
# adding buffers for 15 minutes without gain at u_walker.oldest[2]/SI, short of its margin of 15 ps
set margin $::env(ECO_HOLD_MARGIN)
if {$repair eq "setup"} {
  set before [sta::format_time [sta::worst_slack_cmd max] 1]
  utl::info FLW 971 "$session: worst setup slack $before ps"
  # with ECO_SETUP_MARGIN for the top's routing again after the session: repaired to 0.0 ps, setup came
  # -16.2 ps at SS after that routing (run 19)
  if {$before < $::env(ECO_SETUP_MARGIN)} {
    # hold buffers stay: the repair sizes and buffers, and removes none
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
      -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
  } else {
    utl::info FLW 972 "$session: nothing to repair"
  }
} else {
  set before [sta::format_time [sta::worst_slack_cmd min] 1]
  utl::info FLW 971 "hold $session: worst hold slack $before ps, margin $margin ps"
  # scan links (SI pins) are repaired to ECO_SCAN_MARGIN only: in the routed FF session of run 24, 4,023 of
  # the 4,627 endpoints under the 25 ps margin were SI pins, 90 of them under 10 ps, and 4,647 of the 6,257
  # buffers went to SI pins alone, while routing again moved unrepaired SI endpoints by 10.7 ps at most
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

# scan links short of the margin after the repair get a buffer ahead of the SI pin alone, on a net of their
# own (in the fix round): where the setup guard holds the link's net, the repair leaves it, and
# u_input.stage_slot[1] to u_walker.free_slot[1]/SI stood at +5.7 ps in the func FF session and -0.6 ps once
# routed again (run 20). The guard is lifted on that net while the buffer goes in; the net's other loads keep
# their driver and see the buffer's input in place of the SI pin.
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

# on the placed top only the new and the resized cells move into place. On the routed top the new cells wait
# for flow/qdb/eco_route.tcl, which legalises them in a session of its own: legalised in the repair's session,
# with the old cells locked or not, they left filler placement in an endless search of odb's instance names
# (dbInst::create), in that session or a fresh one (tests of run 16 on the route stage's database of run 15;
# the legalisation in a session of its own, then fillers, took 1 s)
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
