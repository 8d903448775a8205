# usage: openroad -exit vt_share.tcl with VT_DATABASE set, and VT_SLVT_MAX_PCT for the limit
read_db $::env(VT_DATABASE)
set block [ord::get_db_block]

set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  dict incr counts $flavour
  incr cells
}

set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "vt cells %d lvt %d slvt %d rvt %d slvt_pct %.1f" $cells [dict get $counts L] [dict get $counts SL] \
  [dict get $counts R] $slvt]
if {[info exists ::env(VT_SLVT_MAX_PCT)] && $slvt > $::env(VT_SLVT_MAX_PCT)} {
  puts "vt SLVT share [format %.1f $slvt]% is over $::env(VT_SLVT_MAX_PCT)%"
  exit 1
}
