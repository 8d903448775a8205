# held nets (ECO_HOLD clock or all) become special nets while the router runs, since it moves the wires of
# ordinary nets whatever their type or flags. Routed again, the clock nets moved arrivals by up to 30 ps
# (run 19b).
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# cells of the routed database before the sessions
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
array set base {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  set base([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
# the sessions' extraction rewrites each wire it reads and drops the router's patches, so every net that
# still has a wire gets its routed wire back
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

# unchanged cells locked, the rest legalised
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

# pins of changed cells, 2 um bins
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
# a wire with an M1 or M2 shape over such a pin is not held, since the router cannot mend a short against it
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

# held: routed nets of the ECO_HOLD kinds whose cells are unchanged and whose wire lies over no changed pin
set hold_kinds [dict get {clock {CLOCK} all {SIGNAL CLOCK}} $::env(ECO_HOLD)]
set held {}
set rerouted {}
set over_pins 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni $hold_kinds} {
    continue
  }
  # a net to a port is held too, its port on a net of its own while the router runs: taken off its net, the
  # port crashed the router, and left on the held net it stopped the router with DRT-0222 (run 23)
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

# held nets as special wires, a fixed obstacle to the router; the router's patches come from a DEF, since
# no path shape gives them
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
  # pins off the net while the router runs, since its pin access crashed on the pins of a special net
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
  # ports on a net of their own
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
# a base database that an extraction had read gave every held net an empty wire (DRT-0310 in run 25)
if {[llength $held] > 0 && $boxes == 0} {
  utl::error FLW 989 "eco route: [llength $held] nets held but none has a shape"
}

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# pins and wires back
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
  # the router's own wire for a held net goes, and the net's wire with its patches comes back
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
utl::info FLW 983 "eco route: [expr {[llength $kept_wires] / 4}] held nets given their pins and wires back"

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(QDB_SUPPLIES)
write_db $::env(ECO_OUT)
