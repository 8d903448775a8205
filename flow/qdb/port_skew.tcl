# port registers more than QDB_SKEW_LATE ps after the registers' mean clock arrival move up the clock tree, a
# register behind a buffer by itself, one behind a clock gate with the gate (a unit). With QDB_SKEW_GUARD set, a
# move keeps that many ps of setup slack on the checks the unit's clock closes and of hold slack on the paths it
# launches. Port registers more than QDB_SKEW_EARLY ps before the mean are brought later: up to three BUFx12
# steps ahead of the buffer that drives them, at the leaf or at a level above whose every register is early, or,
# on a leaf that also feeds registers within the limit, a copy of the leaf's buffer fed by the leaf for its early
# loads. Both stay within the late limit and keep QDB_SKEW_GUARD ps of setup slack on the paths the registers
# launch and of hold slack on the checks they close. Clock nets that change lose their wires. Sourced by
# eco_skew.tcl; SKEW_NAME heads the messages.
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
set early_limit [expr {$::env(QDB_SKEW_EARLY) * 1e-12}]
set late {}
set early {}
set latest 0
set earliest 0
set offsets {}
dict for {pin corners} $pins {
  set offset [expr {[lindex [dict values $corners] 0] - $mean}]
  set reg [get_full_name [$pin instance]]
  dict set offsets $reg $offset
  if {[dict exists $port_regs $reg]} {
    set latest [expr {max($latest, $offset)}]
    set earliest [expr {min($earliest, $offset)}]
    if {$offset > $late_limit} {
      lappend late [list $reg $offset]
    }
    if {$offset < -$early_limit} {
      lappend early [list $reg $offset]
    }
  }
}
utl::info FLW 965 [format "$::env(SKEW_NAME): mean %.1f ps, latest port register %.1f ps after it, %d of %d port registers over %s ps" \
  [expr {$mean * 1e12}] [expr {$latest * 1e12}] [llength $late] [dict size $port_regs] $::env(QDB_SKEW_LATE)]
utl::info FLW 932 [format "$::env(SKEW_NAME): earliest port register %.1f ps before the mean, %d of %d port registers over %s ps" \
  [expr {-$earliest * 1e12}] [llength $early] [dict size $port_regs] $::env(QDB_SKEW_EARLY)]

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

# registers and clock gates below a clock net, through buffers and gates; NULL with a macro's clock pin below
# it, since a tile's pin is balanced with its own insertion, or with another cell than a register
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$inst findITerm CLK] eq "NULL" && ![string match BUF* [$master getName]] &&
                              ![string match INV* [$master getName]])} {
      return NULL
    }
    if {[string match ICG* [$master getName]]} {
      lappend sinks $inst
      set below [clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      # the tree's dummy loads drive nothing
      set output [[output_of $inst] getNet]
      set below [expr {$output eq "NULL" ? {} : [clock_sinks $output]}]
    } else {
      lappend sinks $inst
      continue
    }
    if {$below eq "NULL"} {
      return NULL
    }
    lappend sinks {*}$below
  }
  return $sinks
}

# worst setup slack, seconds, of the paths that registers below a net launch to the rest of the design, and
# worst hold slack of the checks they and their clock gates close from it: made later by s, both lose s
proc group_slacks {sinks} {
  set names {}
  set clock_pins {}
  set data_pins {}
  foreach inst $sinks {
    dict set names [string map {\\ {}} [$inst getName]] 1
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_pins [sta_pin [$inst findITerm CLK]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] &&
          [[$iterm getMTerm] getName] ni {CLK}} {
        lappend data_pins [sta_pin $iterm]
      }
    }
  }
  set setup 1.0
  foreach end [find_timing_paths -path_delay max -from $clock_pins -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port] || ![dict exists $names [get_full_name [get_cells -of_objects $endpoint]]]} {
      set setup [expr {min($setup, [get_property $end slack] * 1e-12)}]
    }
  }
  set hold 1.0
  foreach end [find_timing_paths -path_delay min -to $data_pins -group_path_count 10000 -endpoint_path_count 5] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port] || ![dict exists $names [get_full_name [get_cells -of_objects $start]]]} {
      set hold [expr {min($hold, [get_property $end slack] * 1e-12)}]
    }
  }
  return [list $setup $hold]
}

# early port registers: the clock net above each (above its clock gate for a gated register) is the leaf; a
# level above the leaf is taken when every register below it is early, so that no register that meets the
# limit moves with them. The steps are those that leave the level's registers nearest QDB_SKEW_TARGET ps from
# the mean, none past the late limit, within the guard. Run 31: sign-off read 146 port registers 58.9 to 78.6 ps
# before the mean, whole leaves of u_picker's registers under clknet_3_1_0_clk_top_regs, clknet_3_2_0_clk_top_regs
# and clknet_3_3_0_clk_top_regs; 97 of them were 58.9 to 77.7 ps early on the cleaned database already, where
# only late registers moved
set early_levels {}
set early_left 0
set early_buffers 0
set early_index 0
set early_delayed 0
foreach entry $early {
  lassign $entry name offset
  set reg [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$reg eq "NULL"} {
    set reg [$block findInst $name]
  }
  set net [[$reg findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm CLK] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [string match clkbuf_trunk_* [$driver getName]]} {
    utl::warn FLW 934 [format "$::env(SKEW_NAME): %s, %.1f ps early, has no clock buffer above it; left" $name [expr {-$offset * 1e12}]]
    incr early_left
    continue
  }
  # the highest level whose every register is early, three above the leaf at most
  set level_net $net
  set up $net
  for {set level 1} {$level <= 3} {incr level} {
    set up_driver [driver_of [[[driver_of $up] findITerm A] getNet]]
    if {$up_driver eq "NULL" || ![string match BUF* [[$up_driver getMaster] getName]] ||
        [string match clkbuf_trunk_* [$up_driver getName]] || [string match clkbuf_top_* [$up_driver getName]]} {
      break
    }
    set up [[output_of $up_driver] getNet]
    set sinks [clock_sinks $up]
    if {$sinks eq "NULL"} {
      break
    }
    set all_early 1
    foreach inst $sinks {
      set sink_name [string map {\\ {}} [$inst getName]]
      if {[dict exists $offsets $sink_name] && [dict get $offsets $sink_name] >= -$early_limit} {
        set all_early 0
        break
      }
    }
    if {!$all_early} {
      break
    }
    set level_net $up
  }
  dict lappend early_levels $level_net $name
}

# a level below another chosen level goes with it
set chosen [dict keys $early_levels]
foreach net $chosen {
  set up $net
  while {1} {
    set up_driver [driver_of [[[driver_of $up] findITerm A] getNet]]
    if {$up_driver eq "NULL" || ![string match BUF* [[$up_driver getMaster] getName]]} {
      break
    }
    set up [[output_of $up_driver] getNet]
    if {[dict exists $early_levels $up]} {
      dict lappend early_levels $up {*}[dict get $early_levels $net]
      dict unset early_levels $net
      break
    }
  }
}

dict for {net names} $early_levels {
  set driver [driver_of $net]
  set sinks [clock_sinks $net]
  if {$sinks eq "NULL"} {
    utl::warn FLW 934 [format "$::env(SKEW_NAME): %s, early, under %s with a macro's clock pin; left" [join $names {, }] [$net getName]]
    incr early_left [llength $names]
    continue
  }
  set first 1.0
  set last -1.0
  set count 0
  foreach inst $sinks {
    set sink_name [string map {\\ {}} [$inst getName]]
    if {[dict exists $offsets $sink_name]} {
      set first [expr {min($first, [dict get $offsets $sink_name])}]
      set last [expr {max($last, [dict get $offsets $sink_name])}]
      incr count
    }
  }
  lassign [group_slacks $sinks] setup hold
  set steps 0
  for {set n 1} {$n <= 3} {incr n} {
    if {$last + $n * $step > $late_limit || $n * $step > min($setup, $hold) - max($guard, 0.0)} {
      break
    }
    if {$steps == 0 || abs(($first + $last) / 2 + $n * $step - $target) < abs(($first + $last) / 2 + $steps * $step - $target)} {
      set steps $n
    }
  }
  if {$steps == 0 && $last >= -$early_limit} {
    # the net also feeds registers that meet the limit: its early loads alone go on a copy of the net's buffer
    # beside it, fed by the net, which repeats the buffer's stage for them (run 31's cleaned database:
    # clknet_leaf_52_clk_top_regs_span1, 8 registers 62.6 to 65.4 ps early, over a branch with 11.5 ps of hold)
    set split_loads {}
    set split_sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set below [clock_sinks [[$inst findITerm GCLK] getNet]]
        if {$below eq "NULL"} {
          continue
        }
        set below [list $inst {*}$below]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        set below [list $inst]
      } else {
        continue
      }
      set below_early 1
      foreach sink $below {
        set sink_name [string map {\\ {}} [$sink getName]]
        if {[dict exists $offsets $sink_name] && [dict get $offsets $sink_name] >= -$early_limit} {
          set below_early 0
        }
      }
      if {$below_early} {
        lappend split_loads $iterm
        lappend split_sinks {*}$below
      }
    }
    set split_first 1.0
    set split_last -1.0
    set split_count 0
    foreach inst $split_sinks {
      set sink_name [string map {\\ {}} [$inst getName]]
      if {[dict exists $offsets $sink_name]} {
        incr split_count
        set split_first [expr {min($split_first, [dict get $offsets $sink_name])}]
        set split_last [expr {max($split_last, [dict get $offsets $sink_name])}]
      }
    }
    if {[llength $split_loads]} {
      set stage [expr {[late_arrival [lindex $split_loads 0]] - [late_arrival [$driver findITerm A]]}]
      lassign [group_slacks $split_sinks] split_setup split_hold
      if {$split_last + $stage <= $late_limit && $stage <= min($split_setup, $split_hold) - max($guard, 0.0)} {
        set copy_master [$driver getMaster]
        if {[$copy_master getName] ni {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}} {
          set copy_master $step_master
        }
        lassign [[output_of $driver] getAvgXY] found x y
        while {[$block findInst clkbuf_early_$early_index] ne "NULL"} {
          incr early_index
        }
        set buffer [odb::dbInst_create $block $copy_master clkbuf_early_$early_index]
        set split_net [odb::dbNet_create $block clknet_early_$early_index]
        $split_net setSigType CLOCK
        incr early_index
        incr early_buffers
        foreach iterm $split_loads {
          $iterm disconnect
          $iterm connect $split_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split_net
        $buffer setLocation [expr {$x - [$copy_master getWidth] / 2}] [expr {$y - [$copy_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 933 [format "$::env(SKEW_NAME): %d loads of %s (%d registers), %.1f to %.1f ps early, on %s beside %s (%.1f ps later at SS; launched setup slack %.1f ps, hold slack %.1f ps)" \
          [llength $split_loads] [$net getName] $split_count [expr {-$split_first * 1e12}] [expr {-$split_last * 1e12}] [$buffer getName] \
          [$driver getName] [expr {$stage * 1e12}] [expr {$split_setup * 1e12}] [expr {$split_hold * 1e12}]]
        incr early_delayed $split_count
        set left_here [expr {[llength $names] - $split_count}]
        if {$left_here > 0} {
          incr early_left $left_here
        }
        continue
      }
    }
  }
  if {$steps == 0} {
    utl::warn FLW 934 [format "$::env(SKEW_NAME): %d registers under %s, %.1f to %.1f ps early, launched setup slack %.1f ps, hold slack %.1f ps: no step fits; left" \
      $count [$net getName] [expr {-$first * 1e12}] [expr {-$last * 1e12}] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    incr early_left [llength $names]
    continue
  }
  # step buffers beside the level's buffer, ahead of its input; legalised later
  set input [$driver findITerm A]
  set feed [$input getNet]
  lassign [$input getAvgXY] found x y
  $input disconnect
  if {[$feed getWire] ne "NULL"} {
    odb::dbWire_destroy [$feed getWire]
  }
  for {set i 0} {$i < $steps} {incr i} {
    while {[$block findInst clkbuf_early_$early_index] ne "NULL"} {
      incr early_index
    }
    set buffer [odb::dbInst_create $block $step_master clkbuf_early_$early_index]
    set step_net [odb::dbNet_create $block clknet_early_$early_index]
    $step_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $step_net
    $buffer setLocation [expr {$x - [$step_master getWidth] / 2}] [expr {$y - [$step_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set feed $step_net
    incr early_index
    incr early_buffers
  }
  $input connect $feed
  utl::info FLW 933 [format "$::env(SKEW_NAME): %d registers under %s (%d early), %.1f to %.1f ps early: %d step buffers ahead of %s (%.1f ps later at SS; launched setup slack %.1f ps, hold slack %.1f ps)" \
    $count [$net getName] [llength $names] [expr {-$first * 1e12}] [expr {-$last * 1e12}] $steps [$driver getName] \
    [expr {$steps * $step * 1e12}] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  incr early_delayed [llength $names]
}
utl::info FLW 935 "$::env(SKEW_NAME): $early_delayed early registers delayed with $early_buffers step buffers, $early_left left"
