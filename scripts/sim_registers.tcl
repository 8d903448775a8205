# usage: tclsh scripts/sim_registers.tcl NETLIST MODULE PATH VECTOR INCLUDE_OUT NAMES_OUT (names bit 0 first)
lassign $argv netlist module path vector out_include out_names

set handle [open $netlist]
set inside 0
set names {}
set outputs {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
    set inside [expr {$name eq $module}]
    continue
  }
  if {!$inside} {
    continue
  }

  # kit flip-flops: DFFHQN and SDFH drive QN, DFFHQ drives Q
  if {[regexp {^\s*((?:DFF|SDF)\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(} $line -> cell instance]} {
    lappend names [string trimleft $instance \\]
    lappend outputs [expr {[string match DFFHQx* $cell] ? "Q" : "QN"}]
  }
}
close $handle

if {![llength $names]} {
  puts stderr "no flip-flop in module $module of $netlist"
  exit 1
}

# the vector is written msb first, so the first name read is bit 0
set include [open $out_include w]
puts $include "localparam int [string toupper $vector]_COUNT = [llength $names];"
puts $include "wire \[[llength $names]-1:0\] $vector = \{"
set items {}
foreach name [lreverse $names] output [lreverse $outputs] {
  if {[regexp {^\w+$} $name]} {
    lappend items "  $path.$name.$output"
  } else {
    lappend items "  $path.\\$name .$output"
  }
}
puts $include [join $items ",\n"]
puts $include "\};"
close $include

set list [open $out_names w]
foreach name $names {
  puts $list $name
}
close $list
puts "[llength $names] flip-flops of $module in $out_include"
