# each tile's AND-clamp enable: its gate drives a root buffer over one buffer for each group of clamps along
# the tile. The nets are held as built, since left to repair the enable of tile 6 took 500 ps (place6).
set block [ord::get_db_block]
set enable_groups 8

proc qdb_is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# net driver through buffers
proc qdb_enable_source {net} {
  set buffers {}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clamp_enables: net [$net getName] has no driver"
    }
    if {![qdb_is_buffer $driver]} {
      return [list $driver $buffers]
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc qdb_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

foreach region_group [$block getGroups] {
  if {![regexp {^clamps_tile(\d+)$} [$region_group getName] -> index]} {
    continue
  }
  set enable_pins {}
  foreach inst [$region_group getInsts] {
    if {[regexp {^AND2x} [[$inst getMaster] getName]]} {
      set pin [$inst findITerm B]
      lappend enable_pins [list $pin {*}[qdb_centre $pin]]
    }
  }
  if {[llength $enable_pins] == 0} {
    error "clamp_enables: tile $index has no AND clamp"
  }

  # gate and placement's buffers
  set gate ""
  set old_buffers {}
  foreach item $enable_pins {
    lassign [qdb_enable_source [[lindex $item 0] getNet]] source buffers
    if {$gate eq ""} {
      set gate $source
    } elseif {$source ne $gate} {
      error "clamp_enables: tile $index: clamps enabled by [$gate getName] and [$source getName]"
    }
    foreach buffer $buffers {
      if {$buffer ni $old_buffers} {
        lappend old_buffers $buffer
      }
    }
  }
  set root_net [[$gate findITerm Y] getNet]

  # groups along the tile
  set sorted [lsort -integer -index 1 $enable_pins]
  set size [expr {int(ceil([llength $sorted] / double($enable_groups)))}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clamp_enable_root_$index]
  set sum_x 0
  set sum_y 0
  set held_nets {}
  set held_buffers {}
  for {set group 0} {$group < $enable_groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set net [odb::dbNet_create $block clamp_enable_net_${index}_$group]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clamp_enable_${index}_$group]
    [$buffer findITerm Y] connect $net
    set group_x 0
    set group_y 0
    foreach item $members {
      lassign $item pin x y
      $pin disconnect
      $pin connect $net
      incr group_x $x
      incr group_y $y
    }
    set group_x [expr {$group_x / [llength $members]}]
    set group_y [expr {$group_y / [llength $members]}]
    $buffer setLocation $group_x $group_y
    $buffer setPlacementStatus PLACED
    $region_group addInst $buffer
    lappend held_nets $net
    lappend held_buffers $buffer
    [$buffer findITerm A] connect $root_net
    incr sum_x $group_x
    incr sum_y $group_y
  }

  # a fenced inverter (an OR clamp's enable) joins the gate's net, and the buffers on its way go: kept, they
  # ran out to x = 283 um and back behind the held root (run 25)
  foreach inst [$region_group getInsts] {
    if {![regexp {^INVx} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm A]
    lassign [qdb_enable_source [$pin getNet]] source buffers
    if {$source eq $gate && [llength $buffers]} {
      $pin disconnect
      $pin connect $root_net
      foreach buffer $buffers {
        if {$buffer ni $old_buffers} {
          lappend old_buffers $buffer
        }
      }
    }
  }

  # old buffers without a load go
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach buffer $old_buffers {
      set out [[$buffer findITerm Y] getNet]
      if {[llength [$out getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        if {$out ne $root_net} {
          odb::dbNet_destroy $out
        }
        set old_buffers [lsearch -all -inline -not -exact $old_buffers $buffer]
        incr removed
        set changed 1
        break
      }
    }
  }

  # root buffer at the groups' middle
  set groups [expr {min($enable_groups, int(ceil([llength $sorted] / double($size))))}]
  set group_net [odb::dbNet_create $block clamp_enable_net_root_$index]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $group_net
    }
  }
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect $group_net
  $root setLocation [expr {$sum_x / $groups}] [expr {$sum_y / $groups}]
  $root setPlacementStatus PLACED
  $region_group addInst $root
  foreach net [list $root_net $group_net {*}$held_nets] {
    $net setDoNotTouch 1
  }
  foreach buffer [list $root {*}$held_buffers] {
    $buffer setDoNotTouch 1
  }
  utl::info FLW 963 "tile $index: [llength $enable_pins] clamp enables under [$gate getName], $groups group buffers, $removed buffers removed, [llength $old_buffers] kept"
}
