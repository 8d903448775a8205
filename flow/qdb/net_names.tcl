# a net named as an instance breaks the Verilog netlist (an identifier declared twice in one module), so it
# gets the suffix _net
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} {
    continue
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $net rename "[$net getName]_net"
  $net setDoNotTouch $held
  incr renamed
}
utl::info FLW 964 "$renamed nets renamed apart from instances"
