# useful skew on input-port paths: a register that an input port's path reaches short of QDB_DELAY_MARGIN ps of
# setup slack at SS takes up to three BUFx12 steps (QDB_SKEW_STEP ps each) ahead of its clock pin, as many as
# the slack asks and as the rest allow: its arrival stays within QDB_SKEW_LATE ps after the registers' mean (the
# port-skew limit), and the setup checks of the paths it launches and the hold checks it closes keep
# QDB_SKEW_GUARD ps. A clock gate, a register behind one, or a register on a clock net with other loads, is left.
# Sourced by eco_skew.tcl after port_skew.tcl, whose procs it uses. Run 27's cleaned database: rst_n to
# g_clamp[7].u_iso_hold 171.6 ps short after the private copy, the register's clock 26.4 ps after the mean.
set delay_margin [expr {$::env(QDB_DELAY_MARGIN) * 1e-12}]
set delay_guard [expr {$::env(QDB_SKEW_GUARD) * 1e-12}]
set delay_step [expr {$::env(QDB_SKEW_STEP) * 1e-12}]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# clock arrivals against the registers' mean, midway between early and late, as sign-off's port skew reads them
lassign [::clock_arrival::measure core_clk] - delay_pins delay_means
set delay_mean [lindex [dict values $delay_means] 0]
set delay_offsets {}
set delay_latest 0
set delay_over 0
set delay_earliest 0
set delay_early 0
dict for {pin corners} $delay_pins {
  set name [get_full_name [$pin instance]]
  set offset [expr {[lindex [dict values $corners] 0] - $delay_mean}]
  dict set delay_offsets $name $offset
  if {[dict exists $port_regs $name]} {
    set delay_latest [expr {max($delay_latest, $offset)}]
    set delay_earliest [expr {min($delay_earliest, $offset)}]
    if {$offset > $late_limit} {
      incr delay_over
    }
    if {$offset < -$early_limit} {
      incr delay_early
    }
  }
}
utl::info FLW 956 [format "port delay: after the moves, mean %.1f ps, latest port register %.1f ps after it, %d over %s ps, earliest %.1f ps before it, %d over %s ps" \
  [expr {$delay_mean * 1e12}] [expr {$delay_latest * 1e12}] $delay_over $::env(QDB_SKEW_LATE) \
  [expr {-$delay_earliest * 1e12}] $delay_early $::env(QDB_SKEW_EARLY)]

# worst setup slack, seconds, of the paths a register launches and worst hold slack of the checks it closes
proc delay_slacks {inst} {
  set clock_pin [sta_pin [$inst findITerm CLK]]
  set setup 1.0
  foreach end [find_timing_paths -path_delay max -from $clock_pin -group_path_count 100 -endpoint_path_count 1] {
    set setup [expr {min($setup, [get_property $end slack] * 1e-12)}]
  }
  set data_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] &&
        [[$iterm getMTerm] getName] ne "CLK"} {
      lappend data_pins [sta_pin $iterm]
    }
  }
  set hold 1.0
  foreach end [find_timing_paths -path_delay min -to $data_pins -group_path_count 100 -endpoint_path_count 1] {
    set hold [expr {min($hold, [get_property $end slack] * 1e-12)}]
  }
  return [list $setup $hold]
}

# registers at the end of failing input-port paths, each with its worst slack
set short {}
# (the worst path of each endpoint; find_timing_paths -from all inputs took over 20 minutes on the top)
foreach end [find_timing_paths -path_delay max -slack_max [expr {$::env(QDB_DELAY_MARGIN)}] -group_path_count 1000 \
               -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  if {[get_property $pin is_port] || ![get_property $start is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set slack [expr {[get_property $end slack] * 1e-12}]
  if {![dict exists $short $name] || [dict get $short $name] > $slack} {
    dict set short $name $slack
  }
}

set delayed 0
set delay_left 0
set delay_shared {}
set delay_added 0
dict for {name slack} $short {
  set reg [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$reg eq "NULL"} {
    set reg [$block findInst $name]
  }
  if {$reg eq "NULL" || [$reg findITerm CLK] eq "NULL"} {
    utl::warn FLW 958 [format "port delay: %s, setup slack %.1f ps, is no register with a clock pin; left" $name [expr {$slack * 1e12}]]
    incr delay_left
    continue
  }
  set clock_iterm [$reg findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set driver [driver_of $clock_net]
  if {[string match ICG* [[$reg getMaster] getName]] || $driver eq "NULL" ||
      ![string match BUF* [[$driver getMaster] getName]] || [loads_of $clock_net] != 1} {
    lappend delay_shared $name
    incr delay_left
    continue
  }
  if {![dict exists $delay_offsets $name]} {
    utl::error FLW 958 "port delay: no clock arrival at $name"
  }
  set offset [dict get $delay_offsets $name]
  lassign [delay_slacks $reg] launch_setup close_hold
  set need [expr {int(ceil(($delay_margin - $slack) / $delay_step))}]
  set room [expr {int(floor(($late_limit - $offset) / $delay_step))}]
  set setup_room [expr {int(floor(($launch_setup - $delay_guard) / $delay_step))}]
  set hold_room [expr {int(floor(($close_hold - $delay_guard) / $delay_step))}]
  set steps [expr {max(0, min(3, $need, $room, $setup_room, $hold_room))}]
  if {$steps == 0} {
    utl::warn FLW 958 [format "port delay: %s, setup slack %.1f ps, clock %.1f ps after the mean, launched setup %.1f ps, hold %.1f ps: no step fits; left" \
      $name [expr {$slack * 1e12}] [expr {$offset * 1e12}] [expr {$launch_setup * 1e12}] [expr {$close_hold * 1e12}]]
    incr delay_left
    continue
  }
  # step buffers beside the register's clock pin, legalised later
  lassign [$clock_iterm getAvgXY] found x y
  $clock_iterm disconnect
  if {[$clock_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$clock_net getWire]
  }
  set feed $clock_net
  for {set i 0} {$i < $steps} {incr i} {
    while {[$block findInst clkbuf_delay_$delay_added] ne "NULL"} {
      incr delay_added
    }
    set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$delay_added]
    set step_net [odb::dbNet_create $block clknet_delay_$delay_added]
    $step_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $step_net
    $buffer setLocation [expr {$x - [$delay_master getWidth] / 2}] [expr {$y - [$delay_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set feed $step_net
    incr delay_added
  }
  $clock_iterm connect $feed
  utl::info FLW 959 [format "port delay: %s, setup slack %.1f ps, clock %.1f ps after the mean: %d step buffers on %s (launched setup %.1f ps, hold %.1f ps)" \
    $name [expr {$slack * 1e12}] [expr {$offset * 1e12}] $steps [$clock_net getName] [expr {$launch_setup * 1e12}] \
    [expr {$close_hold * 1e12}]]
  incr delayed
}
if {[llength $delay_shared]} {
  utl::warn FLW 958 "port delay: [llength $delay_shared] clock gates or registers on shared clock nets left: [lrange $delay_shared 0 9]"
}
utl::info FLW 957 "port delay: $delayed registers delayed, $delay_left left"
