# FLAT_VIEW: flat (the tile's netlist in every instance), tile (alone) or top (the tile's Liberty)
set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $mode
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set view_corner [dict get {SS slow TT typical FF fast} $corner]

# kit and register file views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# netlists
if {$view eq "tile"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
  link_design qdb_tile
} else {
  if {$view eq "flat"} {
    read_verilog $::env(FLAT_TILE_NETLIST)
  } else {
    read_liberty $::env(FLAT_TILE_LIB_DIR)/qdb_tile_$view_corner.lib
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design qdb
}

# parasitics of each level, the tile's once for each instance; without them the netlists are taken as placed,
# before the clock tree, so clocks stay ideal and wires are not counted
set top_spef $::env(FLAT_TOP_SPEF)/$corner.spef
set tile_spef $::env(FLAT_TILE_SPEF)/$corner.spef
set parasitics "none: placed netlists, ideal clocks, wires not counted"
set ::clock_tree_built 0
if {$view eq "tile" && [file exists $tile_spef]} {
  read_spef $tile_spef
  set parasitics $tile_spef
  set ::clock_tree_built 1
} elseif {$view ne "tile" && [file exists $top_spef] && ($view eq "top" || [file exists $tile_spef])} {
  read_spef $top_spef
  if {$view eq "flat"} {
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  }
  set parasitics $top_spef
  set ::clock_tree_built 1
}

# constraints of each level
if {$view eq "tile"} {
  read_sdc flow/qdb_tile/qdb_tile.sdc
} else {
  read_sdc flow/qdb/qdb.sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no edge through an ASAP7 ICG whose SE is held at 1, which leaves every register behind a clock
# gate (the tiles whole) unclocked in shift. scan_en is therefore left free there, and its paths are false, since
# it is static in that mode; D paths are timed as well as SI paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# times in ps
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
set verdict [expr {$setup < 0 || $hold < 0 ? "VIOLATED" : "met"}]
puts "parasitics: $parasitics"
puts "FLAT $view $mode $corner setup $setup hold $hold $verdict"

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# boundary paths by the slack at the top's leaf pins on each boundary net, the worst of any path through it,
# since find_timing_paths -through every boundary pin took over 18 minutes a view
if {$view eq "flat"} {
  array set worst {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[get_name $pin] eq "core_clk"} {
        continue
      }
      set side [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}]
      set wanted [expr {$side eq "into" ? "output" : "input"}]
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach leaf [get_pins -quiet -of_objects $net] {
          if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $wanted} {
            continue
          }
          foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property $leaf $property]
            if {![string is double -strict $slack]} {
              continue
            }
            set key $side,$check
            if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
              set worst($key) [list $slack [get_full_name $leaf]]
            }
          }
        }
      }
    }
  }
  foreach name {into out_of} {
    foreach {check delay} {setup max hold min} {
      if {[info exists worst($name,$check)]} {
        lassign $worst($name,$check) slack leaf
        set slack [format %.1f $slack]
        set verdict [expr {$slack < 0 ? "VIOLATED" : "met"}]
        puts "FLAT crossing $name tiles $mode $corner $check $slack $verdict at $leaf"
        report_checks -path_delay $delay -through [get_pins $leaf] -format full_clock_expanded -digits 1
      } else {
        puts "FLAT crossing $name tiles $mode $corner $check none NO PATH"
      }
    }
  }
}
