# one hand-off view a session (HANDOFF_VIEW lef, lib, sdc or check), from the level's final database
set view $::env(HANDOFF_VIEW)
set level $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)

# corner libraries
proc corner_libraries {corner} {
  set libraries $::env([dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner])
  foreach macro $::env(HANDOFF_MACRO_LIBS) {
    lappend libraries [string map [list %corner $corner] $macro]
  }
  return $libraries
}

# sta only: the written SDC read back with the netlist, and written again for comparison
if {$view eq "check"} {
  foreach library [corner_libraries typical] {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
  puts "handoff: reading $::env(HANDOFF_SDC)"
  read_sdc $::env(HANDOFF_SDC)
  puts "handoff: read"
  if {![llength [all_clocks]]} {
    error "no clock in $::env(HANDOFF_SDC)"
  }
  write_sdc -no_timestamp $out
  exit
}

source $::env(PLATFORM_TCL)

if {$view eq "lef"} {
  read_db $::env(HANDOFF_DATABASE)
  write_abstract_lef -bloat_occupied_layers $out
  puts "handoff: wrote $out"
  exit
}

# the mode's constraints from the committed SDC at every corner, the tree built and the clocks propagated as
# sign-off times them; at_mean_arrival then picks the register nearest the mean at all three corners
if {$view eq "sdc"} {
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(HANDOFF_DATABASE)
  foreach corner $corners {
    read_spef -corner $corner [string map [list %corner $corner] $::env(HANDOFF_SPEF)]
  }
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SOURCE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out.all

  # the register file's one view is read at each corner, so its derates come once a corner: the repeats go
  set handle [open $out.all]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set kept {}
  set derates {}
  foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
      if {$line in $derates} continue
      lappend derates $line
    }
    lappend kept $line
  }
  set handle [open $out w]
  puts $handle [join $kept "\n"]
  close $handle
  file delete $out.all
  puts "handoff: wrote $out, [expr {[llength $lines] - [llength $kept]}] repeated derates left out"
  exit
}

# lib: one corner, from the hand-off SDC less its driving cells, since write_timing_model adds the clock
# port's driver to every arc
set corner $::env(HANDOFF_CORNER)
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[string match *set_driving_cell* [join $kept]]} {
  error "set_driving_cell left in the constraints for the views"
}

# write_timing_model relates arcs only to clocks on input ports, so the generated clocks and the delays
# against them go, and core_clk reaches the AXI registers through the gate (run 24b)
foreach line $kept {
  if {[regexp {^create_generated_clock -name (\S+) } $line -> clock]} {
    set rest {}
    foreach other $kept {
      if {[string first "\{$clock\}" $other] < 0 && ![string match "* $clock" $other] && [string first "-name $clock " $other] < 0} {
        lappend rest $other
      }
    }
    set kept $rest
    puts "handoff: generated clock $clock left out of the model"
  }
}
set views_sdc $::env(HANDOFF_VIEWS_SDC)
set handle [open $views_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $views_sdc
read_spef $::env(HANDOFF_SPEF)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out
puts "handoff: wrote $out"
