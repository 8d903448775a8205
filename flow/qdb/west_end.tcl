# the tile chains' scan_mode gates in a fence beside their west pins, each starting at its pin's height, since
# global placement leaves a two-pin gate anywhere along its long net. The fence is whole sites wide: at 3.0 um
# the detailed placer's improvement left two gates across its edge (DPL-0008).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_width [expr {round(3.024 * $dbu)}]
set band_first_row [$core yMin]
set fence_low [expr {$band_first_row + round(2.16 * $dbu)}]

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {u_scan_(in|out)_gate} [$inst getName]]} {
    lappend gates $inst
  }
}
set tile_chains [expr {[llength [get_ports scan_in*]] - $::env(TILE_SCAN_CHAINS)}]
if {[llength $gates] != 2 * $tile_chains} {
  utl::error FLW 964 "west end: found [llength $gates] scan gates"
}
set region [odb::dbRegion_create $block scan_gates]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $fence_low [expr {[$core xMin] + $fence_width}] [$core yMax]
set group [odb::dbGroup_create $region scan_gates]
foreach inst $gates {
  $group addInst $inst
  set port_y ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set port_y $y
    }
  }
  if {$port_y eq ""} {
    utl::error FLW 965 "west end: [$inst getName] has no port"
  }
  set y [expr {min(max($port_y, $fence_low), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation [$core xMin] $y
}
utl::info FLW 966 "west end: [llength $gates] scan gates in a fence of [expr {$fence_width / double($dbu)}] um at the west edge"

# clock mux at the west end
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux* [$inst getName]]} {
    lappend mux_cells $inst
  }
}
if {[llength $mux_cells] != 2} {
  utl::error FLW 967 "west end: found [llength $mux_cells] clock mux cells"
}
set x [expr {[$core xMin] + $fence_width}]
foreach inst $mux_cells {
  $inst setLocation $x $fence_low
  set x [expr {$x + [[$inst getMaster] getWidth] + round(0.216 * $dbu)}]
}
utl::info FLW 968 "west end: clock mux at x [format %.2f [expr {([$core xMin] + $fence_width) / double($dbu)}]] um, y [format %.2f [expr {$fence_low / double($dbu)}]] um"
