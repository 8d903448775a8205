# usage: openroad -exit scripts/tile_view_slew.tcl, with FLOW_HOME, VIEW_DB (the tile's final database, its
# SPEF beside it), VIEW_CORNER (slow, typical, fast), VIEW_OUT, VIEW_CLOCK_SLEW and VIEW_DATA_SLEW (ps, or
# none) and VIEW_BASE (optional)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set tag [dict get {fast FF slow SS typical TT} $::env(VIEW_CORNER)]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
  }
}
read_db $::env(VIEW_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
set ::tile_views 1
read_sdc flow/qdb_tile/qdb_tile.sdc
read_spef [file rootname $::env(VIEW_DB)].spef
set_clock_latency -source 0 [all_clocks]
if {$::env(VIEW_CLOCK_SLEW) ne "none"} {
  set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports core_clk]
}
if {$::env(VIEW_DATA_SLEW) ne "none"} {
  set_input_transition $::env(VIEW_DATA_SLEW) [lsearch -all -inline -not -exact [all_inputs] [get_ports core_clk]]
}
write_timing_model -library_name qdb_tile_$::env(VIEW_CORNER) $::env(VIEW_OUT)

# hold value of each input
proc hold_values {file} {
  set in [open $file]
  set values {}
  set name ""
  set hold 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set hold 0
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set hold [expr {$type eq "hold_rising"}]
    } elseif {$hold && [regexp {values\("([-\d.]+)"\)} $line -> value]} {
      dict set values $name [expr {[dict exists $values $name] ? max($value, [dict get $values $name]) : $value}]
    }
  }
  close $in
  return $values
}
if {[info exists ::env(VIEW_BASE)]} {
  set base [hold_values $::env(VIEW_BASE)]
  set changes {}
  dict for {name value} [hold_values $::env(VIEW_OUT)] {
    lappend changes [expr {$value - [dict get $base $name]}]
  }
  set changes [lsort -real $changes]
  puts [format "VIEW clock slew %s, data slew %s: hold values of %d inputs changed by %.1f to %.1f ps, mean %.1f ps" \
    $::env(VIEW_CLOCK_SLEW) $::env(VIEW_DATA_SLEW) [llength $changes] [lindex $changes 0] [lindex $changes end] \
    [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}]]
}
