# usage: openroad -exit scripts/hold_study.tcl, with
#   HOLD_DB          top database
#   HOLD_TILE_LIB    the tile's Liberty at the corner
#   HOLD_PARASITICS  extract (as flow/qdb/eco.tcl, routed), estimate (placement), or a SPEF file
#   HOLD_OUT         folder for the SPEF that extract writes
#   HOLD_CORNER      fast (default) or slow; HOLD_MODE func (default) or shift
#   HOLD_PATHS       paths listed (20), HOLD_DETAIL paths broken down (3)
#   HOLD_TABLE       file for every endpoint's kind and hold slack (optional)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set listed [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 20}]
set detailed [expr {[info exists ::env(HOLD_DETAIL)] ? $::env(HOLD_DETAIL) : 3}]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
set tag [dict get {fast FF slow SS typical TT} $corner]

# libraries
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(HOLD_TILE_LIB)
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# sign-off's constraints of the mode, read before the parasitics as run 24's routed sessions read them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/qdb/qdb.sdc
set_propagated_clock [all_clocks]
source flow/qdb/parasitics.tcl

set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "extract"} {
  # cut resistances from the platform (kilo-ohms), as the routed sessions set them
  set platform_rc [open $platform/setRC.tcl]
  foreach line [split [read $platform_rc] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilo_ohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
    }
  }
  close $platform_rc
  define_process_corner -ext_model_index 0 X
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(HOLD_OUT)/[file rootname [file tail $::env(HOLD_DB)]].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {$parasitics eq "estimate"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  estimate_parasitics -placement
  read_spef $parasitics
}
puts "database $::env(HOLD_DB)"
puts "tile view $::env(HOLD_TILE_LIB)"
puts "parasitics $parasitics, mode $mode, corner $tag"

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# the input delays' reference register
foreach clock [all_clocks] {
  foreach {key pin} [array get ::clock_arrival::chosen [get_name $clock],*] {
    puts "reference [get_name $clock]: [lindex [split $key ,] 1]"
  }
}

# clock arrivals
puts "ARRIVAL registers' mean [format %.1f [mean_clock_arrival core_clk]] ps"
proc clock_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    lappend times [format %.1f [expr {[lindex [dict values $found] 0] * 1e12}]]
  }
  return $times
}
foreach {key pin} [array get ::clock_arrival::chosen core_clk,*] {
  puts "ARRIVAL reference [lindex [split $key ,] 1]: [join [clock_times $pin] { to }] ps"
}
foreach inst [lsort [lmap cell [get_cells -filter "ref_name == qdb_tile" *] { get_full_name $cell }]] {
  set pin [get_pins $inst/core_clk]
  puts "ARRIVAL $inst/core_clk: [join [clock_times $pin] { to }] ps, slew [format %.1f [get_property $pin slew_max]] ps"
}

# endpoint counts, all endpoints and tile inputs
set tile_inputs {}
foreach inst [get_cells -filter "ref_name == qdb_tile" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "core_clk"} {
      lappend tile_inputs $pin
    }
  }
}
set tile_names [lmap pin $tile_inputs { get_full_name $pin }]
array set in_tile {}
foreach name $tile_names {
  set in_tile($name) 1
}
foreach limit {0 10 25} {
  set count_all($limit) 0
  set count_tile($limit) 0
}
# endpoint kinds
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {$ref eq "qdb_tile"} {
    return "tile input"
  } elseif {[string match fakeregfile* $ref]} {
    return "register file"
  } elseif {[string match ICG* $ref]} {
    return "clock gate $name"
  } elseif {[regexp {^(SDF|DFF|ASYNC)} $ref]} {
    return "register $name"
  }
  return "other $ref/$name"
}
array set count_class {}
array set worst_class {}
set timed 0
set worst_all Inf
set table ""
if {[info exists ::env(HOLD_TABLE)]} {
  set table [open $::env(HOLD_TABLE) w]
}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    continue
  }
  if {$table ne ""} {
    puts $table "[get_full_name $pin] [string map {{ } _} [endpoint_class $pin]] [format %.2f $slack]"
  }
  incr timed
  if {$worst_all eq "Inf" || $slack < $worst_all} {
    set worst_all $slack
  }
  set tile [info exists in_tile([get_full_name $pin])]
  foreach limit {0 10 25} {
    if {$slack < $limit} {
      incr count_all($limit)
      if {$tile} {
        incr count_tile($limit)
      }
    }
  }
  if {$slack < 25} {
    set class [endpoint_class $pin]
    if {![info exists worst_class($class)] || $slack < [lindex $worst_class($class) 0]} {
      set worst_class($class) [list $slack $pin]
    }
    foreach limit {0 10 25} {
      if {![info exists count_class($class,$limit)]} {
        set count_class($class,$limit) 0
      }
      if {$slack < $limit} {
        incr count_class($class,$limit)
      }
    }
  }
}
foreach key [lsort [array names count_class *,25]] {
  set class [lindex [split $key ,] 0]
  puts [format "CLASS %-20s under 0 ps %5d, under 10 ps %5d, under 25 ps %5d" $class \
    $count_class($class,0) $count_class($class,10) $count_class($class,25)]
}
if {$table ne ""} {
  close $table
}
puts "endpoints timed for hold: $timed, tile inputs: [llength $tile_inputs], worst [format %.1f $worst_all] ps"
foreach limit {0 10 25} {
  puts "COUNT $mode $tag under $limit ps: $count_all($limit) endpoints, $count_tile($limit) of them tile inputs"
}

# worst path to each tile input under 25 ps: start group, and the parts of the slack
set ends [find_timing_paths -path_delay min -to $tile_inputs -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 25 -sort_by_slack]
array set group_count {}
array set group_worst {}
set rows {}
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  set start_pin [get_property $end startpoint]
  if {[get_property $start_pin is_port]} {
    regsub {\[.*} $start {} group
    set group "port $group"
  } else {
    set group "register"
  }
  set slack [get_property $end slack]
  incr group_count($group)
  if {![info exists group_worst($group)] || $slack < $group_worst($group)} {
    set group_worst($group) $slack
  }
  lappend rows [list $slack $start $endpoint $end]
}
puts "tile inputs under 25 ps by start: [llength $rows]"
foreach group [lsort [array names group_count]] {
  puts [format "START %-24s %5d, worst %s ps" $group $group_count($group) [format %.1f $group_worst($group)]]
}

# slack = data arrival - (tile pin clock arrival + hold value + uncertainty); the parts in ps
puts ""
puts "worst $listed paths into tile inputs (ps): slack; start (launch clock at the register, or the reference's arrival"
puts "for a port); data delay in the top; data arrival; tile pin clock; uncertainty; hold value (Liberty)"
set index 0
foreach row $rows {
  if {$index >= $listed} {
    break
  }
  lassign $row slack start endpoint end
  set first [lindex [get_property $end points] 0]
  set start_time [expr {[get_property $first arrival]}]
  set arrival [ps [sta::PathEnd_data_arrival_time $end]]
  set clock_delay [ps [sta::PathEnd_target_clk_delay $end]]
  set margin [ps [sta::PathEnd_margin $end]]
  set uncertainty [format %.1f [expr {[ps [sta::PathEnd_data_required_time $end]] - $clock_delay - $margin}]]
  puts [format "PATH %6.1f %6.1f %6.1f %6.1f %6.1f %5.1f %5.1f  %s -> %s" $slack $start_time \
    [expr {$arrival - $start_time}] $arrival $clock_delay $uncertainty $margin $start $endpoint]
  incr index
}

# worst paths by group and kind
puts ""
set index 0
foreach group [lsort [array names group_count]] {
  foreach row $rows {
    lassign $row slack start endpoint end
    if {$slack == $group_worst($group) && $index < $detailed} {
      puts "DETAIL start group $group"
      report_checks -path_delay min -to [get_pins $endpoint] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1
      incr index
      break
    }
  }
}
foreach class [lsort [array names worst_class]] {
  lassign $worst_class($class) slack pin
  if {$class ne "tile input"} {
    puts "DETAIL endpoint kind $class"
    report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  }
}
