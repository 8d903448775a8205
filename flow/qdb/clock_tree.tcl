# the tiles' clock gate and trunk are built by script: left to the tree builder, the gate was balanced
# against the registers and the tile pins came after 500 ps at SS (place7)
source $::env(QDB_CLOCK_PROCS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc qdb_find {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "clock_tree: no instance $name"
}

# trunk repeaters at most TILE_CLOCK_REPEAT um apart, since a routed leg of 140 to 160 um took 108 ps at FF
# (run 17)
proc repeat_trunk {driver master limit prefix} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  lassign [centre $driver] driver_x driver_y
  set added 0
  set index 0
  foreach item [load_pins $net] {
    set iterm [lindex $item 0]
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count [expr {int(ceil(double($distance) / $limit)) - 1}]
    set from $net
    for {set step 1} {$step <= $count} {incr step} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_${prefix}_rep${index}_$step]
      set to [clock_net clknet_${prefix}_rep${index}_$step]
      [$buffer findITerm A] connect $from
      [$buffer findITerm Y] connect $to
      set fraction [expr {double($step) / ($count + 1)}]
      place_at $buffer [list [expr {round($driver_x + $fraction * ($load_x - $driver_x))}] \
        [expr {round($driver_y + $fraction * ($load_y - $driver_y))}]]
      set from $to
      incr added
    }
    if {$count > 0} {
      $iterm disconnect
      $iterm connect $from
    }
    incr index
  }
  return $added
}
# SRAM clock pins wait off the tree (post_cts.tcl)
global qdb_sram_clock_pins qdb_sram_clock_flops
set qdb_sram_clock_pins {}
set qdb_sram_clock_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    if {[llength $qdb_sram_clock_flops] == 0} {
      foreach load [[$iterm getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend qdb_sram_clock_flops [[$load getInst] getName]
        }
      }
    }
    lappend qdb_sram_clock_pins [list [$inst getName] $name]
    $iterm disconnect
  }
}
utl::info FLW 941 "SRAM clock pins off the tree: [llength $qdb_sram_clock_pins], registers on their net: [llength $qdb_sram_clock_flops]"

# trunk from the west-end mux to a buffer at the band's centre, over the channel between tiles 3 and 4 and
# above the clamp fences; its nets get three times the width and twice the spacing, since twice the width is an
# even multiple of the minimum, which the kit's M4.W.3 and M5.W.3 forbid (12 markers on run 25's layout)
source $::env(QDB_GEOMETRY)
set geometry [qdb_geometry]
set mux [qdb_find u_clocks.u_clock_mux.u_mux]
set mux_net [[$mux findITerm Y] getNet]
lassign [$mux getLocation] west_x trunk_y
set centre_x [expr {round(([dict get $geometry x0] + 3 * [dict get $geometry pitch] + [dict get $geometry width] \
  + ([dict get $geometry pitch] - [dict get $geometry width]) / 2) * $dbu)}]
set trunk_end [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] clkbuf_trunk_centre]
set clk_net [clock_net clknet_trunk_centre]
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $clk_net
  }
}
# a buffer beside the mux drives the trunk, since the mux is a small and-or cell
set trunk_head [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] clkbuf_trunk_head]
set head_net [clock_net clknet_trunk_head]
[$trunk_head findITerm A] connect $mux_net
[$trunk_head findITerm Y] connect $head_net
place_at $trunk_head [list [expr {$west_x + [[$mux getMaster] getWidth] + round(0.216 * $dbu)}] $trunk_y]
[$trunk_end findITerm A] connect $head_net
[$trunk_end findITerm Y] connect $clk_net
place_at $trunk_end [list $centre_x $trunk_y]
set trunk_repeaters [repeat_trunk $trunk_head $::env(CLOCK_TRUNK_BUFFER) [expr {round($::env(CLOCK_TRUNK_REPEAT) * $dbu)}] trunk]
create_ndr -name clock_trunk -spacing {*2} -width {*3}
set trunk_nets [list [$head_net getName]]
foreach inst [$block getInsts] {
  if {[string match clkbuf_trunk_rep* [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
utl::info FLW 948 "clock: trunk from x [format %.1f [expr {$west_x / double($dbu)}]] to [format %.1f [expr {$centre_x / double($dbu)}]] um, $trunk_repeaters repeaters, [llength $trunk_nets] nets at three times the width and twice the spacing"

# the tiles' gate beside the centre buffer
set mux_x $centre_x
set mux_y $trunk_y
set tile_gate [qdb_find u_clocks.u_tile_clock_gate.u_icg]
$tile_gate setLocation [expr {$mux_x + round(2.0 * $dbu)}] $mux_y
# a stronger tiles' gate, since the trunk's root is 40 um away: as ICGx1 it gave 122 ps of slew (run 16)
$tile_gate swapMaster [[ord::get_db] findMaster $::env(TOP_SMALL_GATE)]
set tile_clk [[$tile_gate findITerm GCLK] getNet]

# root buffer for other loads
set top_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT_BUFFER)] clkbuf_top_root]
set top_net [clock_net clk_top]
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $tile_gate} {
    $iterm disconnect
    $iterm connect $top_net
  }
}
[$top_root findITerm Y] connect $top_net
place_at $top_root [list [expr {$mux_x - round(2.0 * $dbu)}] $mux_y]

# delay ahead of the registers' branch, so that the top's registers land with the tile registers: the port
# budgets of both levels count from the same mean arrival (place8)
lassign $::env(TOP_CLOCK_DELAY) delay_count delay_master
set from $clk_net
for {set index 0} {$index < $delay_count} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] clkbuf_top_delay_$index]
  set net [clock_net clknet_top_delay_$index]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  place_at $buffer [list [expr {$mux_x - round((4.0 + $index) * $dbu)}] $mux_y]
  set from $net
}
[$top_root findITerm A] connect $from

# tile trunk
set items [load_pins $tile_clk]
set pin_count [llength $items]
set row_y [[$block getCoreArea] yMin]
set counts {}
set level 0
foreach {limit master} $::env(TILE_CLOCK_TRUNK) {
  set buffers {}
  set index 0
  foreach group [split_groups $items $limit] {
    set buffer [drive_group $group $master tiles_${level}_$index]
    place_at $buffer [list [lindex [group_centre $group] 0] $row_y]
    lappend buffers [list [$buffer findITerm A] {*}[centre $buffer]]
    incr index
  }
  set items $buffers
  lappend counts $index
  incr level
}
set tile_root [drive_group $items $::env(TILE_CLOCK_BRANCH_BUFFER) tiles_root]
place_at $tile_root [list $mux_x $row_y]
[$tile_root findITerm A] connect $tile_clk

set repeaters 0
if {$::env(TILE_CLOCK_REPEAT) > 0} {
  set limit [expr {round($::env(TILE_CLOCK_REPEAT) * $dbu)}]
  set trunk [list $tile_root]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_tiles_* [$inst getName]] && $inst ne $tile_root} {
      lappend trunk $inst
    }
  }
  foreach driver $trunk {
    incr repeaters [repeat_trunk $driver $::env(TILE_CLOCK_BRANCH_BUFFER) $limit [string range [$driver getName] 7 end]]
  }
}
utl::info FLW 947 "clock: $repeaters repeaters on the tile trunk, at most $::env(TILE_CLOCK_REPEAT) um apart"

# tree builder nets
set tree_nets [list [$top_net getName]]
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > 17} {
    lappend tree_nets [$gated getName]
  }
}
# smaller gated nets get no tree but a stronger gate at their middle: ICGx1 gates where the placer left them
# gave up to 178 ps of clock slew (place9)
set gate_master [[ord::get_db] findMaster $::env(TOP_SMALL_GATE)]
set small_gates 0
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [lsearch -exact $tree_nets [$gated getName]] >= 0} {
    continue
  }
  $inst swapMaster $gate_master
  lassign [group_centre [load_pins $gated]] centre_x centre_y
  place_at $inst [list [expr {$centre_x - [$gate_master getWidth] / 2}] [expr {$centre_y - [$gate_master getHeight] / 2}]]
  incr small_gates
}
utl::info FLW 944 "clock: $small_gates gates of nets without a tree set to [$gate_master getName] at their registers' middle"

set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST)]
utl::info FLW 943 "clock: tile trunk of a root and levels of [join [lreverse $counts] {, }] buffers over $pin_count tile pins; tree builder on [join $tree_nets {, }]"
