# VSS is one net in metal: each of the tile row's M9 ground straps is carried on to the band's strap above it,
# across the gap that the two grids leave between them
set block [ord::get_db_block]
set vss [$block findNet VSS]
set swire [lindex [$vss getSWires] 0]
set straps {}
foreach wire [$vss getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]]
    }
  }
}
set joined 0
foreach lower $straps {
  lassign $lower x0 y0 x1 y1 layer
  foreach upper $straps {
    lassign $upper u0 v0 u1 v1
    if {$u0 == $x0 && $u1 == $x1 && $v0 > $y1} {
      odb::dbSBox_create $swire $layer $x0 $y1 $x1 $v0 STRIPE
      incr joined
    }
  }
}
utl::info FLW 961 "VSS: $joined M9 straps joined across the tile row's edge"
