# register clock pins whose slew at SS exceeds QDB_CLOCK_SLEW_SS ps are split off their leaf: a copy of the
# leaf's buffer (BUFx12 at least), fed by the same net as the leaf's buffer, stands at their centre and drives them,
# so that they keep the leaf's number of stages (a buffer stage fed by the leaf put about 10 ps on their arrival and took port
# registers past the port-skew limit: Design review, row P-20). A leaf driven by another cell than a buffer gets a
# BUFx12 at their centre, fed by the leaf. The slew there is the leaf wire's (run 25's cleaned database: 89.9 ps at
# SS, 83.5 at TT and 81.6 at FF on clknet_leaf_15_clk_top_regs, against sign-off's 60 ps at TT)
set block [ord::get_db_block]
set slew_limit $::env(QDB_CLOCK_SLEW_SS)
set slew_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc slew_sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]]]
  return [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
}

# slow clock pins by leaf net
set slow {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  dict lappend slow [$iterm getNet] [list $iterm $slew]
}

set slew_buffers 0
dict for {net entries} $slow {
  set sum_x 0
  set sum_y 0
  set worst 0
  foreach entry $entries {
    lassign $entry iterm slew
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    set worst [expr {max($worst, $slew)}]
  }
  set count [llength $entries]
  while {[$block findInst clkbuf_slew_$slew_buffers] ne "NULL"} {
    incr slew_buffers
  }
  # the leaf's driver: a buffer is copied onto its input net, anything else gets a buffer behind it
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set feed NULL
  if {$driver ne "NULL" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer_net [odb::dbNet_create $block clknet_slew_$slew_buffers]
  $buffer_net setSigType CLOCK
  if {$feed ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[regexp {^BUFx(\d+)} [$master getName] -> drive] && $drive < 12} {
      set master $slew_master
    }
    set buffer [odb::dbInst_create $block $master clkbuf_slew_$slew_buffers]
    [$buffer findITerm A] connect $feed
    if {[$feed getWire] ne "NULL"} {
      odb::dbWire_destroy [$feed getWire]
    }
    set how "copy of [[$driver getInst] getName] on [$feed getName]"
  } else {
    set master $slew_master
    set buffer [odb::dbInst_create $block $slew_master clkbuf_slew_$slew_buffers]
    [$buffer findITerm A] connect $net
    set how "[$slew_master getName] behind the leaf"
  }
  [$buffer findITerm Y] connect $buffer_net
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  $buffer setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 969 [format "clock slew: %d clock pins of %s up to %.1f ps at SS, on clkbuf_slew_%d (%s)" \
    $count [$net getName] $worst $slew_buffers $how]
  incr slew_buffers
}
utl::info FLW 970 "clock slew: $slew_buffers buffers"
