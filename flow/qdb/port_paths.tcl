# an input port's failing setup path that reaches its first gate through a shared tree of buffers and inverters
# gets a private copy of that tree's function, driven by the port's input buffer and placed beside the gate.
# Run 25: rst_n went from its west pin 221 um east to the reset inverter and 172 um back west to the
# isolation logic before it crossed the band to tile 7's clamp hold register, -48.5 ps at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inv_master [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
set buf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

proc path_sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]]]
  return [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
}

proc path_slack {iterm} {
  set pin [path_sta_pin $iterm]
  if {$pin eq ""} {
    return 1.0
  }
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack * 1e-12 : 1.0}]
}

proc path_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc path_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

set copies 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  # the port's input buffer
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {![string match BUF* [[$first getMaster] getName]]} {
    continue
  }
  set source [[path_output $first] getNet]
  # along the worst load, through single-input cells, to the first gate
  set net $source
  set chain {}
  set inverted 0
  while {1} {
    set worst ""
    set worst_slack 1.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slack [path_slack $iterm]
      if {$worst eq "" || $slack < $worst_slack} {
        set worst $iterm
        set worst_slack $slack
      }
    }
    if {$worst eq "" || $worst_slack >= 0} {
      set worst ""
      break
    }
    set inst [$worst getInst]
    set master [[$inst getMaster] getName]
    if {[llength [path_inputs $inst]] == 1 && [regexp {^(BUF|INV)} $master -> kind] && [path_output $inst] ne "NULL"} {
      lappend chain [$inst getName]
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [[path_output $inst] getNet]
      continue
    }
    break
  }
  if {$worst eq "" || [llength $chain] < 2} {
    continue
  }
  set gate [$worst getInst]
  set old_net [$worst getNet]
  lassign [$worst getAvgXY] found x y
  set master [expr {$inverted ? $inv_master : $buf_master}]
  while {[$block findInst port_copy_$copies] ne "NULL"} {
    incr copies
  }
  set copy [odb::dbInst_create $block $master port_copy_$copies]
  set copy_net [odb::dbNet_create $block port_copy_net_$copies]
  [$copy findITerm A] connect $source
  [$copy findITerm Y] connect $copy_net
  $worst disconnect
  $worst connect $copy_net
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  foreach touched [list $source $old_net] {
    if {[$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  utl::info FLW 967 [format "port paths: %s, %.1f ps at %s/%s through %s; %s port_copy_%d from %s" \
    [get_full_name $port] [expr {$worst_slack * 1e12}] [$gate getName] [[$worst getMTerm] getName] \
    [join $chain { -> }] [$master getName] $copies [$source getName]]
  incr copies
}

# an output port driven by a cell other than a buffer or a tie cell gets a buffer beside its pin: the tile chains'
# scan_mode gates drove their scan_out pins straight after placement's repairs (sign-off's port_buffers, run
# 25's layout)
set buffers 0
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    continue
  }
  while {[$block findInst port_buffer_$buffers] ne "NULL"} {
    incr buffers
  }
  # the port keeps its net and name; the driver moves to a net of its own, since a net named like a port
  # but off it reads in the Verilog netlist as the port (72 loops in sign-off's structure check)
  set buffer [odb::dbInst_create $block $port_master port_buffer_$buffers]
  set buffer_net [odb::dbNet_create $block port_buffer_net_$buffers]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    }
  }
  $driver_iterm disconnect
  $driver_iterm connect $buffer_net
  [$buffer findITerm A] connect $buffer_net
  [$buffer findITerm Y] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr buffers
}
utl::info FLW 968 "port paths: $copies private copies, $buffers port buffers"
