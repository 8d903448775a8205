# views: flat (the top with the tile's netlist in every instance), tile (alone), top (with the tile's Liberty)
set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $mode
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set view_corner [dict get {SS slow TT typical FF fast} $corner]

# kit cells at the corner, LVT and SLVT, and the register file's only (typical) view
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

# each level's own constraints, with the clocks propagated through the trees once they are built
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

# paths that cross a tile boundary, worst into and out of the tiles
if {$view eq "flat"} {
  set tile_inputs {}
  set tile_outputs {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[get_property $pin direction] eq "input"} {
        lappend tile_inputs $pin
      } else {
        lappend tile_outputs $pin
      }
    }
  }
  foreach {name pins} [list into $tile_inputs out_of $tile_outputs] {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      set verdict [expr {$slack eq "none" ? "NO PATH" : ($slack < 0 ? "VIOLATED" : "met")}]
      puts "FLAT crossing $name tiles $mode $corner $side $slack $verdict"
      report_checks -path_delay $delay -through $pins -digits 1
    }
  }
}
