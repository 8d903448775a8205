# SRAM clock pins onto the leaf net of the nearest register
global qdb_sram_clock_pins qdb_sram_clock_flops
set block [ord::get_db_block]
foreach entry $qdb_sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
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
  $iterm connect $best_net
  utl::info FLW 942 "$inst_name/$pin_name on [$best_net getName], [expr {$best_distance / 1000.0}] um from its register"
}

# a gate whose net got a tree of its own sits on a register leaf, so its registers come that tree's depth
# after the others (the AXI gate's 79 registers at 565 ps against a mean of 454 ps at SS, place9, which
# missed hold from rst_n by 145 ps): such a gate moves up the register tree by one level less than its own
# tree's depth, one level being left for the gate that the other gated registers pass too
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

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
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
    lappend path [$source getName]
  }
  $clock_pin disconnect
  $clock_pin connect $source
  utl::info FLW 945 "[$inst getName]: own tree of $depth levels, clock moved up [expr {[llength $path] - 1}] levels: [join $path { <- }]"
}

# port delays move to the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(QDB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup only: hold is repaired one corner a session once the tree stage has ended (flow/qdb/eco.tcl)
repair_design_helper
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# global_connect skips dont_touch cells, such as the clamp enable buffers: they are released for it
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
