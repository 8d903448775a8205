# flops of one clock net stay together in a chain: a chain that steps from one gated branch to another
# meets the skew between them in every hold check. SDFH has only QN, so a chain of odd length inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(TILE_SCAN_CHAINS)
set ::scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# dead tie cells and buffers removed
proc remove_dead {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      foreach driver $drivers {
        remove_dead $driver
      }
    }
  }
}

# scan port net, cleaned
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    remove_dead $inst
  }
  return $net
}

proc chain_buffer {name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] $::scan_buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc output_net {inst name} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$qn getNet]
}

# a cluster's flops column by column, 4 um wide, south to north and back: ordered by height alone, the links
# ran up to 100 um across the band's centre (place2)
proc snake {members} {
  set width [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set columns [dict create]
  foreach flop $members {
    dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [dict get $columns $column]]
    set upward [expr {!$upward}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set total [llength $flops]

# clusters by clock net
set bin [expr {[[$block getDieArea] dx] / $chains}]
set clusters {}
foreach flop $flops {
  lassign $flop inst x y
  set clock [[$inst findITerm CLK] getNet]
  set key [$clock getName]
  if {[llength [$clock getBTerms]]} {
    append key "/[expr {$x / $bin}]"
  }
  dict lappend clusters $key $flop
}
set centres {}
dict for {key members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  lappend centres [list $key [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set centres [lsort -integer -index 1 $centres]

# equal groups, snaking west to east
set order {}
set group {}
set size 0
set filled 0
foreach centre $centres {
  lappend group $centre
  incr size [llength [dict get $clusters [lindex $centre 0]]]
  if {$size * $chains >= ($filled + 1) * $total || $centre eq [lindex $centres end]} {
    set middle [lindex $group [expr {[llength $group] / 2}] 1]
    set down {}
    set up {}
    foreach member $group {
      if {[lindex $member 1] < $middle} {
        lappend down $member
      } else {
        lappend up $member
      }
    }
    foreach member [lsort -integer -decreasing -index 2 $down] {
      lappend order {*}[snake [dict get $clusters [lindex $member 0]]]
    }
    foreach member [lsort -integer -increasing -index 2 $up] {
      lappend order {*}[snake [dict get $clusters [lindex $member 0]]]
    }
    set group {}
    set filled [expr {$size * $chains / $total}]
  }
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set start 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set links [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # chain input buffer
  set first [lindex $links 0]
  set net [odb::dbNet_create $block "scan_chain${chain}_in"]
  chain_buffer "scan_chain${chain}_in_buffer" [port_net "scan_in\[$chain\]"] $net [lrange $first 1 2]
  [[lindex $first 0] findITerm SI] connect $net

  # each QN feeds the next SI. A link between two clock nets goes through a buffer, since it meets the skew
  # between their branches in its hold check.
  set previous [lindex $first 0]
  foreach flop [lrange $links 1 end] {
    set inst [lindex $flop 0]
    set net [output_net $previous "scan_chain${chain}_[$previous getName]"]
    if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      set linked [odb::dbNet_create $block "scan_chain${chain}_link$crossings"]
      chain_buffer "scan_chain${chain}_link${crossings}_buffer" $net $linked [lrange $flop 1 2]
      set net $linked
      incr crossings
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # chain output buffer
  set last [lindex $links end]
  chain_buffer "scan_chain${chain}_out_buffer" [output_net $previous "scan_chain${chain}_out"] \
    [port_net "scan_out\[$chain\]"] [lrange $last 1 2]

  puts $record "chain $chain length $length inverting [expr {$length % 2}]"
  foreach flop $links {
    puts $record "  [[lindex $flop 0] getName]"
  }
}
close $record
utl::info FLW 913 "$total scan flip-flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}], $crossings links between clock nets buffered"
