proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most $limit items {object x y}, each cut at the median across its longer side; with a span
# (x plus y extent, in database units), a group wider than that is cut as well
proc split_groups {items limit {span 0}} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $limit && ($span == 0 || $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]]
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# input pins of a net
proc load_pins {net {flops_only 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$flops_only && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend pins [list $iterm {*}[centre [$iterm getInst]]]
  }
  return $pins
}

proc move_pins {group net} {
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# buffer over a group
proc drive_group {group master name} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [clock_net clknet_$name]
  [$buffer findITerm Y] connect $net
  move_pins $group $net
  place_at $buffer [group_centre $group]
  return $buffer
}
