# usage: sta -no_init -exit scripts/hold_boundary.tcl, with FLAT_VIEW (flat or top), FLAT_CORNER, FLAT_MODE,
# FLAT_TOP_NETLIST, FLAT_TILE_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_SPEF (folders of CORNER.spef),
# FLAT_TILE_LIB_DIR, HOLD_TABLE (one line a tile input) and HOLD_DETAIL_PINS (tile inputs whose paths are listed)
set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $mode
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set view_corner [dict get {SS slow TT typical FF fast} $corner]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
if {$view eq "flat"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
} else {
  read_liberty $::env(FLAT_TILE_LIB_DIR)/qdb_tile_$view_corner.lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design qdb

read_spef $::env(FLAT_TOP_SPEF)/$corner.spef
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)/$corner.spef
  }
}
set ::clock_tree_built 1
read_sdc flow/qdb/qdb.sdc
set_propagated_clock [all_clocks]

# the input delays' reference register
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen core_clk,*] {
  set reference [lindex [split $key ,] 1]
}
puts "HOLD $view $mode $corner reference $reference"

# worst hold a tile input
set table [open $::env(HOLD_TABLE) w]
array set driver_of {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] eq "core_clk"} {
      continue
    }
    set driver ""
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "output"} {
          set driver $leaf
        }
      }
      if {$driver eq ""} {
        foreach port [get_ports -quiet -of_objects $net] {
          set driver $port
        }
      }
    }
    if {$driver eq ""} {
      continue
    }
    set slack [get_property $driver slack_min]
    set driver_of([get_full_name $pin]) $driver
    puts $table "[get_full_name $pin] [get_full_name $driver] $slack"
  }
}
close $table

# detailed paths
if {[info exists ::env(HOLD_DETAIL_PINS)]} {
  foreach name $::env(HOLD_DETAIL_PINS) {
    if {![info exists driver_of($name)]} {
      puts "DETAIL $name: no driver found"
      continue
    }
    set end [find_timing_paths -path_delay min -through $driver_of($name)]
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts "DETAIL $name slack [format %.1f [get_property $end slack]] from $start to $endpoint"
    report_checks -path_delay min -through $driver_of($name) -format full_clock_expanded -fields {slew input_pins} \
      -digits 1
  }
}
