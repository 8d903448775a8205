# the routed top again after the routed hold sessions (flow/qdb/eco.tcl): the new and resized cells are
# legalised with the others locked, and the nets are routed from global routing on, with the route stage's
# settings; then fillers. Nets held (ECO_HOLD clock: the clock's nets; all: every net) keep their wires: each
# such net whose cells neither moved nor changed is held as a special net while the router runs (the router
# moves wires of ordinary nets, whatever their type or flags), and gets its pins and wire back afterwards;
# every other net is routed again. Routed again with the rest, the clock nets took other layers and moved
# clock arrivals by up to 30 ps (clknet_3_7_0_clk_top_regs 6.30 kOhm against 5.17 kOhm, run 19b). Given the
# old wires as ordinary wires, the detailed router left 685 nets open and crashed (place9); with the clock's
# wires kept as ordinary wires it stopped with DRT-0206 on clock nets whose cells the legalisation had moved
# (run 19b).
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# each cell of the routed database before the sessions (ECO_BASE): name, master, place
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
array set base {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  set base([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
# the sessions' extraction rewrites every wire that it reads (one path a net, the router's patches gone): run
# 20b held such wires and sign-off's routing check then found 24,021 min-area misses on M2 and 2,739 corner
# spacing misses, and lvs 8 wires missing from the GDS. Each net that still has a wire gets the wire of the
# routed database before the sessions back, copied as the router wrote it.
set base_block [[$base_db getChip] getBlock]
set copied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set base_net [$base_block findNet [$net getName]]
  if {$base_net eq "NULL" || [$base_net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$base_net getWire]
  incr copied
}
utl::info FLW 988 "eco route: $copied wires copied from the routed database before the sessions"
odb::dbDatabase_destroy $base_db
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# unchanged cells are locked while the new and resized ones are legalised
set locked {}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[info exists base($name)] && $base($name) eq [inst_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moving
  }
}
utl::info FLW 980 "eco route: [llength $locked] cells locked, $moving new or resized cells legalised"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# the pins of the new, resized and moved cells, in bins of 2 um
set bin 2000
array set pin_bins {}
foreach inst [$block getInsts] {
  if {[info exists base([$inst getName])] && $base([$inst getName]) eq [inst_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        lappend pin_bins($i,$j) $pin
      }
    }
  }
}
# whether a wire has an M1 or M2 shape (a via from M1 or M2 included) over such a pin: held, such nets left
# 11 shorts on M2 between a clock net and a new cell's pin that the router could not mend (it went through
# all its 64 passes, 53 minutes; test on run 19b's sessions, every clock net held)
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc over_new_pin {wire} {
  global bin pin_bins path path_shape
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          if {![info exists pin_bins($i,$j)]} {
            continue
          }
          foreach pin $pin_bins($i,$j) {
            lassign $pin px1 py1 px2 py2
            if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# nets held (ECO_HOLD clock: clock nets; all: every signal and clock net): routed, on no port, no cell on them
# new, resized or moved, and no M1 or M2 shape over a new, resized or moved cell's pin. The other nets of
# those kinds are routed again, and all other signal nets too when only the clock is held.
set hold_kinds [dict get {clock {CLOCK} all {SIGNAL CLOCK}} $::env(ECO_HOLD)]
set held {}
set rerouted {}
set over_pins 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni $hold_kinds} {
    continue
  }
  # a net to a port is held too; its port moves to a net of its own, without a wire, while the router runs.
  # Taken off its net, the port crashed the router (TopLayerBTermHandler::processBTermsAboveTopLayer,
  # SIGSEGV); left on its held (special) net, the router stopped with DRT-0222, the port not visited by any
  # guide (run 23: core_clk and clk_axi_out with the clock held, ~2,900 ports with every net held). Routed
  # again every time, the nets on ports left new corner-spacing misses on M4 against held nets in each clean
  # round (run 23: 4, 2, 2); one clean round on run 23 with them held on ports' own nets: 193 nets routed,
  # no M4 marker, sign-off's routing check passed (test)
  set keep [expr {[$net getWire] ne "NULL"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {!$keep || ![info exists base($name)] || $base($name) ne [inst_state $inst]} {
      set keep 0
      break
    }
  }
  if {$keep && [over_new_pin [$net getWire]]} {
    set keep 0
    incr over_pins
  }
  if {$keep} {
    lappend held $net
  } else {
    lappend rerouted [$net getName]
  }
}
utl::info FLW 981 "eco route, $::env(ECO_HOLD) held: [llength $held] nets held, [llength $rerouted] routed again ($over_pins over a new pin): [lrange $rerouted 0 9]"

# a held net: its wire is detached and its shapes become special wires of the same net, a fixed obstacle to
# the router
# the router's patches (RECT in a wire) are no path shapes: they are read from a DEF of the block, each one
# relative to the point before it, on the layer of its path or of the via before it
set held_names {}
foreach net $held {
  dict set held_names [$net getName] 1
}
set def_file $::env(RESULTS_DIR)/eco_route_held.def
write_def $def_file
set tech [ord::get_db_tech]
proc other_layer {via_name layer} {
  global block tech
  set via [$tech findVia $via_name]
  if {$via eq "NULL"} {
    set via [$block findVia $via_name]
  }
  if {$via eq "NULL"} {
    utl::error FLW 984 "eco route: via $via_name of a held net not found"
  }
  set bottom [[$via getBottomLayer] getName]
  return [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
}
array set patches {}
set patch_count 0
set in_def [open $def_file]
set in_nets 0
set name ""
while {[gets $in_def line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS [0-9]+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    set name [expr {[dict exists $held_names $net_name] ? $net_name : ""}]
    continue
  }
  if {$name eq "" || [string first "RECT" $line] < 0} {
    continue
  }
  set tokens [regexp -all -inline {\S+} $line]
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token in {ROUTED NEW FIXED COVER}} {
      incr i
      set layer [lindex $tokens $i]
    } elseif {$token eq "("} {
      set end [lsearch -start $i $tokens ")"]
      lassign [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]] x y
      if {$x ne "*"} {
        set point_x $x
      }
      if {$y ne "*"} {
        set point_y $y
      }
      set i $end
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
      lappend patches($name) [list $layer [expr {$point_x + $dx1}] [expr {$point_y + $dy1}] \
        [expr {$point_x + $dx2}] [expr {$point_y + $dy2}]]
      incr patch_count
      set i [expr {$i + 6}]
    } elseif {$token in {";" "+" TAPER VIRTUAL} || [string is integer -strict $token]} {
      continue
    } elseif {$token in {MASK TAPERRULE STYLE SHAPE}} {
      incr i
    } else {
      set layer [other_layer $token $layer]
    }
  }
}
close $in_def
file delete $def_file
utl::info FLW 985 "eco route: $patch_count patches of [array size patches] held nets read"

set kept_wires {}
set untouchable {}
set boxes 0
foreach net $held {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lassign [$shape getViaXY] x y
      if {![$shape isVia]} {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      } elseif {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
      incr boxes
    }
  }
  if {[info exists patches([$net getName])]} {
    foreach patch $patches([$net getName]) {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr boxes
    }
  }
  $wire detach
  # its pins leave it while the router runs: the router's pin access crashed on cells' pins of a special net
  # (odb::dbITerm::setAccessPoint, SIGSEGV)
  set terms {}
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend untouchable $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouchable $inst
    }
    $iterm disconnectDbNet
    lappend terms $iterm
  }
  # its ports go to a net of their own without a wire while the router runs
  set ports {}
  foreach bterm [$net getBTerms] {
    set port_net [odb::dbNet_create $block "eco_port_[$bterm getName]"]
    $port_net setSigType [$net getSigType]
    $bterm disconnect
    $bterm connect $port_net
    lappend ports $bterm $port_net
  }
  $net setSpecial
  lappend kept_wires $net $wire $terms $ports
}
utl::info FLW 982 "eco route: $boxes shapes of held nets made special"

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# the held nets get their pins and wires back
set router_wires 0
set port_wires 0
foreach {net wire terms ports} $kept_wires {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach term $terms {
    $term connect $net
  }
  foreach {bterm port_net} $ports {
    if {[$port_net getWire] ne "NULL"} {
      incr port_wires
    }
    $bterm disconnect
    $bterm connect $net
    odb::dbNet_destroy $port_net
  }
  # the router writes a wire of its own for a held net from the special wires: it goes, and the net's own
  # wire comes back (run 20b, routed with the router's wires kept: 24,021 min-area misses on M2 where the
  # patches were gone, and 8 wires missing from the GDS)
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr router_wires
  }
  $wire attach $net
  if {[$net getWire] eq "NULL" || [[$net getWire] getId] != [$wire getId]} {
    utl::error FLW 986 "eco route: [$net getName] did not get its own wire back"
  }
}
utl::info FLW 987 "eco route: the router's wires of $router_wires held nets removed, $port_wires wires on held ports' own nets"
foreach object [lsort -unique $untouchable] {
  $object setDoNotTouch 1
}
utl::info FLW 983 "eco route: [expr {[llength $kept_wires] / 3}] held nets given their pins and wires back"

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(QDB_SUPPLIES)
write_db $::env(ECO_OUT)
