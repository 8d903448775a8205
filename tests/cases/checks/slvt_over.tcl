# cells swapped to their SLVT twins, in database order, until 40% of the standard cells are SLVT
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $name -> stem flavour]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  lappend cells [list $inst $stem $flavour]
  if {$flavour eq "SL"} {
    incr slvt
  }
}

set wanted [expr {int(ceil(0.4 * [llength $cells]))}]
foreach cell $cells {
  if {$slvt >= $wanted} {
    break
  }
  lassign $cell inst stem flavour
  set twin [$db findMaster ${stem}SL]
  if {$flavour ne "SL" && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "slvt: $slvt of [llength $cells] cells SLVT"
if {$slvt < $wanted} {
  error "only $slvt of [llength $cells] cells have an SLVT twin, $wanted wanted"
}
write_db $::env(DAMAGE_OUT)
