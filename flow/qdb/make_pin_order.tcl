#!/usr/bin/env tclsh
# writes pin_order.txt beside this script: the distribution channel's order of the north pins, west to east

set out [open [file join [file dirname [info script]] pin_order.txt] w]
puts $out "# north pins of qdb, west to east: group and port"
puts $out "# written by flow/qdb/make_pin_order.tcl; frozen at RTL freeze"

proc core_group {out core} {
  puts $out "core$core disp_valid\[$core\]"
  for {set bit 0} {$bit < 64} {incr bit} {
    puts $out "core$core disp_data\[[expr {64 * $core + $bit}]\]"
  }
  puts $out "core$core disp_credit\[$core\]"
  puts $out "core$core cmpl_valid\[$core\]"
  for {set bit 0} {$bit < 16} {incr bit} {
    puts $out "core$core cmpl_data\[[expr {16 * $core + $bit}]\]"
  }
}

for {set core 0} {$core < 16} {incr core} {
  core_group $out $core
}

# rasterizer and retire ports between cores 15 and 16
puts $out "centre rast_valid"
puts $out "centre rast_ready"
for {set bit 0} {$bit < 64} {incr bit} {
  puts $out "centre rast_data\[$bit\]"
}
puts $out "centre ret_valid"
puts $out "centre ret_ready"
for {set bit 0} {$bit < 16} {incr bit} {
  puts $out "centre ret_data\[$bit\]"
}

for {set core 16} {$core < 32} {incr core} {
  core_group $out $core
}
close $out
