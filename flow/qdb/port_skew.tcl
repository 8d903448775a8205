# port registers more than QDB_SKEW_LATE ps after the registers' mean clock arrival move up the clock tree, a
# register behind a buffer by itself, one behind a clock gate with the gate (a unit). With QDB_SKEW_GUARD set, a
# move keeps that many ps of setup slack on the checks the unit's clock closes and of hold slack on the paths it
# launches. Clock nets that change lose their wires. Sourced by eco_skew.tcl; SKEW_NAME heads the messages.
set block [ord::get_db_block]

# port registers
set port_regs {}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only] {
  dict set port_regs [get_full_name $cell] 1
}
foreach cell [get_fanout -from [all_inputs] -flat -only_cells -endpoints_only] {
  dict set port_regs [get_full_name $cell] 1
}

# arrivals against the registers' mean
lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $means]} {
  utl::error FLW 964 "$::env(SKEW_NAME): no clock arrival measured"
}
set mean [lindex [dict values $means] 0]
set late_limit [expr {$::env(QDB_SKEW_LATE) * 1e-12}]
set late {}
set latest 0
dict for {pin corners} $pins {
  set offset [expr {[lindex [dict values $corners] 0] - $mean}]
  set reg [get_full_name [$pin instance]]
  if {[dict exists $port_regs $reg]} {
    set latest [expr {max($latest, $offset)}]
    if {$offset > $late_limit} {
      lappend late [list $reg $offset]
    }
  }
}
utl::info FLW 965 [format "$::env(SKEW_NAME): mean %.1f ps, latest port register %.1f ps after it, %d of %d port registers over %s ps" \
  [expr {$mean * 1e12}] [expr {$latest * 1e12}] [llength $late] [dict size $port_regs] $::env(QDB_SKEW_LATE)]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# STA names carry no backslashes; a pattern escapes the brackets
proc sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]]]
  return [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
}

# seconds; get_property gives the Liberty's unit, ps
proc late_arrival {iterm} {
  set pin [sta_pin $iterm]
  if {$pin eq ""} {
    utl::error FLW 966 "$::env(SKEW_NAME): no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival * 1e-12 : ""}]
}

# worst slack, seconds, of the paths between a unit's members and the rest of the design: moved earlier by s,
# the setup checks its clock closes lose s and the paths it launches lose s of hold; paths within the unit
# keep theirs
proc unit_slacks {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set members {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend members [$iterm getInst]
      }
    }
    set ends [list $inst {*}$members]
  } else {
    set members [list $inst]
    set ends $members
  }
  set names {}
  set clock_pins {}
  foreach member $members {
    dict set names [string map {\\ {}} [$member getName]] 1
    lappend clock_pins [sta_pin [$member findITerm CLK]]
  }
  set data_pins {}
  foreach member $ends {
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] &&
          [[$iterm getMTerm] getName] ne "CLK"} {
        lappend data_pins [sta_pin $iterm]
      }
    }
  }
  set setup 1.0
  foreach end [find_timing_paths -path_delay max -to $data_pins -group_path_count 1000 -endpoint_path_count 50] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port] || ![dict exists $names [get_full_name [get_cells -of_objects $start]]]} {
      set setup [expr {min($setup, [get_property $end slack] * 1e-12)}]
    }
  }
  set hold 1.0
  foreach end [find_timing_paths -path_delay min -from $clock_pins -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port] || ![dict exists $names [get_full_name [get_cells -of_objects $endpoint]]]} {
      set hold [expr {min($hold, [get_property $end slack] * 1e-12)}]
    }
  }
  return [list $setup $hold]
}

# units: a register behind a buffer, or the clock gate that a late register sits behind
set units {}
set left 0
foreach entry $late {
  lassign $entry name offset
  # escaped brackets, as in the netlist
  set reg [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$reg eq "NULL"} {
    set reg [$block findInst $name]
  }
  set clock_pin [$reg findITerm CLK]
  set driver [driver_of [$clock_pin getNet]]
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    set key [$driver getName]
    set unit_pin [$driver findITerm CLK]
    set inst $driver
  } elseif {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set key $name
    set unit_pin $clock_pin
    set inst $reg
  } else {
    utl::warn FLW 961 [format "$::env(SKEW_NAME): %s, %.1f ps late, has neither a clock buffer nor a clock gate as driver; left" \
      $name [expr {$offset * 1e12}]]
    incr left
    continue
  }
  if {![dict exists $units $key] || [dict get $units $key offset] < $offset} {
    dict set units $key [dict create pin $unit_pin inst $inst offset $offset]
  }
}

# units move by clock net, and only a net whose every load is a late unit: its buffer goes and the units take
# its place on the net above, so that no net of the tree gains a branch (run 25's cleaned database: units hung
# on a shared net of the tree slowed its other registers, 575 port registers over 50 ps after routing). The
# level and up to three BUFx12 steps (QDB_SKEW_STEP ps each at SS) are those that leave the latest unit nearest
# QDB_SKEW_TARGET ps after the mean, within the slack of the checks the units' clocks close; a level above the
# first needs a net whose only load is the buffer below; the trunk from the west end is no level of the tree
set guard [expr {$::env(QDB_SKEW_GUARD) eq "" ? -1.0 : $::env(QDB_SKEW_GUARD) * 1e-12}]
set target [expr {$::env(QDB_SKEW_TARGET) * 1e-12}]
set step [expr {$::env(QDB_SKEW_STEP) * 1e-12}]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set step_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set added 0
set moved 0
set groups {}
dict for {key unit} $units {
  dict lappend groups [[dict get $unit pin] getNet] $key
}
dict for {net0 keys} $groups {
  set name0 [$net0 getName]
  set offset -1.0
  set setup 1.0
  set hold 1.0
  set pins {}
  foreach key $keys {
    set unit [dict get $units $key]
    lappend pins [dict get $unit pin]
    if {[dict get $unit offset] > $offset} {
      set offset [dict get $unit offset]
      set start [late_arrival [dict get $unit pin]]
    }
    lassign [unit_slacks [dict get $unit inst]] unit_setup unit_hold
    set setup [expr {min($setup, $unit_setup)}]
    set hold [expr {min($hold, $unit_hold)}]
  }
  if {[loads_of $net0] != [llength $keys]} {
    utl::warn FLW 961 [format "$::env(SKEW_NAME): %s, %.1f ps late, shares %s with %d other loads; left" \
      [join $keys {, }] [expr {$offset * 1e12}] $name0 [expr {[loads_of $net0] - [llength $keys]}]]
    incr left [llength $keys]
    continue
  }
  set net $net0
  set best_net $net0
  set best_saving 0.0
  set best_steps 0
  set best_at {}
  set path [list $name0]
  lassign [[lindex $pins 0] getAvgXY] found unit_x unit_y
  for {set level 1} {$level <= 4} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [string match clkbuf_trunk_* [$driver getName]]} {
      break
    }
    if {$level > 1 && [loads_of $net] != 1} {
      break
    }
    set input [$driver findITerm A]
    set arrival [late_arrival $input]
    if {$start eq "" || $arrival eq ""} {
      break
    }
    set net [$input getNet]
    lappend path [$net getName]
    # the net's driver: no level whose driver stands farther than 20 um from the unit, since the wire between
    # them, which the saving leaves out, went to the net above or to a step buffer. Run 28 (the wire on the net
    # above): g_clamp[7].u_iso_hold, hung 150 um from clkbuf_leaf_75_clk_top, read 135.2 ps of clock slew at
    # sign-off, and the retire gates under clknet_3_5_0_clk_top, where the units of clknet_feeder_7 were hung
    # through a step buffer beside them, came 20 to 29 ps later than on the cleaned database, 404 retire
    # registers over the port-skew limit. The build at 198de9b (step buffers beside the far driver): the moved
    # registers came later on the flow's estimate, g_clamp[7].u_iso_hold from 51.6 to 80.5 ps after the mean.
    set up_driver [driver_of $net]
    if {$up_driver eq "NULL"} {
      break
    }
    set up_out [output_of $up_driver]
    lassign [$up_out getAvgXY] found up_x up_y
    set far [expr {abs($up_x - $unit_x) + abs($up_y - $unit_y) > $reach}]
    set base [expr {$start - $arrival}]
    set residual [expr {$offset - $base - $target}]
    set steps [expr {$residual < 0 ? min(3, round(-$residual / $step)) : 0}]
    if {$far} {
      lappend path "(driver [format %.0f [expr {(abs($up_x - $unit_x) + abs($up_y - $unit_y)) / double([$block getDbUnitsPerMicron])}]] um off)"
      break
    }
    # steps enough to keep the guard
    if {$guard > -1.0} {
      set excess [expr {$base - min($setup, $hold) + $guard}]
      if {$excess > 0} {
        set steps [expr {max($steps, int(ceil($excess / $step)))}]
      }
    }
    if {$steps > 3} {
      break
    }
    set saving [expr {$base - $steps * $step}]
    if {abs($offset - $saving - $target) < abs($offset - $best_saving - $target)} {
      set best_net $net
      set best_saving $saving
      set best_steps $steps
      set best_at [list $up_x $up_y]
    }
  }
  if {$best_net eq $net0} {
    utl::warn FLW 961 [format "$::env(SKEW_NAME): %s, %.1f ps late, setup slack %.1f ps, hold slack %.1f ps: no level of %s fits; left" \
      [join $keys {, }] [expr {$offset * 1e12}] [expr {$setup * 1e12}] [expr {$hold * 1e12}] [join $path { <- }]]
    incr left [llength $keys]
    continue
  }
  set new_name [$best_net getName]
  foreach pin $pins {
    $pin disconnect
  }
  foreach touched [list $net0 $best_net] {
    if {[$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  # step buffers beside the new net's driver, legalised later
  lassign $best_at x y
  set feed $best_net
  for {set i 0} {$i < $best_steps} {incr i} {
    while {[$block findInst clkbuf_port_$added] ne "NULL"} {
      incr added
    }
    set buffer [odb::dbInst_create $block $step_master clkbuf_port_$added]
    set step_net [odb::dbNet_create $block clknet_port_$added]
    $step_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $step_net
    $buffer setLocation [expr {$x - [$step_master getWidth] / 2}] [expr {$y - [$step_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set feed $step_net
    incr added
  }
  foreach pin $pins {
    $pin connect $feed
  }
  set removed ""
  set net $net0
  while {[loads_of $net] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  utl::info FLW 962 [format "$::env(SKEW_NAME): %s, %.1f ps late, moved from %s to %s with %d step buffers (%.1f ps earlier at SS; setup slack %.1f ps, hold slack %.1f ps), removed %s" \
    [join $keys {, }] [expr {$offset * 1e12}] $name0 $new_name $best_steps [expr {$best_saving * 1e12}] \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [join $removed {, }]]
  incr moved [llength $keys]
}
utl::info FLW 963 "$::env(SKEW_NAME): $moved registers moved, $left left"
