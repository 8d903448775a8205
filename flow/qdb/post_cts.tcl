# driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# leaves cut by span
source $::env(QDB_CLOCK_LEAVES)

# each SRAM's clock pins get a leaf buffer of their own beside them, on the input net of the leaf that drives
# the nearest register: hung on that leaf itself, they slowed its other registers' slew (run 16)
global qdb_sram_clock_pins qdb_sram_clock_flops
set block [ord::get_db_block]
set sram_index 0
foreach inst_name [lsort -unique [lmap entry $qdb_sram_clock_pins { lindex $entry 0 }]] {
  set inst [$block findInst $inst_name]
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach entry $qdb_sram_clock_pins {
    lassign $entry name pin_name
    if {$name eq $inst_name} {
      set iterm [$inst findITerm $pin_name]
      lappend iterms $iterm
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set best_net ""
  set best_distance 0
  foreach flop_name $qdb_sram_clock_flops {
    set clock_pin [[$block findInst $flop_name] findITerm CLK]
    lassign [$clock_pin getAvgXY] found flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net [$clock_pin getNet]
      set best_distance $distance
    }
  }
  set leaf [driver_of $best_net]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "post_cts: the register leaf [$best_net getName] nearest $inst_name has no buffer"
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$sram_index]
  set net [clock_net clknet_sram_$sram_index]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  place_at $buffer [list $x $y]
  utl::info FLW 942 "$inst_name: clock pins on clkbuf_sram_$sram_index beside leaf [$leaf getName], [expr {$best_distance / 1000.0}] um from its register"
  incr sram_index
}

# a gate whose net got a tree of its own sits on a register leaf, so its registers come that tree's depth
# late (place9): it moves up the register tree by one level less than that depth, the one level left for the
# gate that the other gated registers pass too
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set depth 0
  set net [[$inst findITerm GCLK] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    incr depth
    set net $next
  }
  if {$depth < 2} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set source [$clock_pin getNet]
  set path [list [$source getName]]
  for {set level 1} {$level < $depth} {incr level} {
    set driver [driver_of $source]
    # the trunk from the west end is no level of the register tree: the tiles' gate at its end stays there
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [string match clkbuf_trunk_* [$driver getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
    lappend path [$source getName]
  }
  $clock_pin disconnect
  $clock_pin connect $source
  utl::info FLW 945 "[$inst getName]: own tree of $depth levels, clock moved up [expr {[llength $path] - 1}] levels: [join $path { <- }]"
}

# late register leaves up the tree
set_propagated_clock [all_clocks]
source $::env(QDB_CLOCK_BALANCE)

# port delays at the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(QDB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup only, since hold is repaired one corner a session after this stage (eco.tcl)
repair_design_helper
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# global_connect skips dont_touch cells, such as the clamp enable buffers, so they are released for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
source $::env(QDB_SUPPLIES)
foreach inst $held {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
