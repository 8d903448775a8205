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

# each tile's scan ports in the channel beside it, away from the centre: a tile's scan_out crosses no more
# than its clamp and the band's height, where from the west edge it ran up to 540 um (run place3)
proc scan_group {out tile} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {6 + 8 * $tile + $chain}]
    puts $out "scan$tile scan_in\[$bit\]"
    puts $out "scan$tile scan_out\[$bit\]"
  }
}

for {set core 0} {$core < 16} {incr core} {
  if {$core % 4 == 0} {
    scan_group $out [expr {$core / 4}]
  }
  core_group $out $core
}

# rasterizer and retire ports and the clocks between cores 15 and 16
puts $out "centre rast_valid"
puts $out "centre rast_ready"
for {set bit 0} {$bit < 64} {incr bit} {
  puts $out "centre rast_data\[$bit\]"
}
# the clock inputs at the middle of the edge, so that the clock mux and the tiles' clock gate sit at the
# band's centre, at most 300 um from every tile's clock pin
puts $out "centre core_clk"
puts $out "centre scan_clk"
puts $out "centre ret_valid"
puts $out "centre ret_ready"
for {set bit 0} {$bit < 16} {incr bit} {
  puts $out "centre ret_data\[$bit\]"
}

for {set core 16} {$core < 32} {incr core} {
  core_group $out $core
  if {$core % 4 == 3} {
    scan_group $out [expr {$core / 4}]
  }
}
close $out
