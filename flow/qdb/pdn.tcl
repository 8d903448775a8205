# supply nets
set block [ord::get_db_block]
set vdd_se [$block findNet VDD_SE]
if {$vdd_se eq "NULL"} {
  set vdd_se [odb::dbNet_create $block VDD_SE]
}
$vdd_se setSpecial
$vdd_se setSigType POWER
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# VDD_SE's domain: the tile row up to the top of the tiles' halo
source $::env(QDB_GEOMETRY)
set geometry [qdb_geometry]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_row_top [expr {round(([dict get $geometry y0] + [dict get $geometry height] + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set tile_row [$block findRegion tile_row]
if {$tile_row eq "NULL"} {
  set tile_row [odb::dbRegion_create $block tile_row]
  set tile_row_bottom [expr {round([dict get $geometry y0] * $dbu)}]
  odb::dbBox_create $tile_row [$core xMin] $tile_row_bottom [$core xMax] $tile_row_top
}
set_voltage_domain -name TILES -region tile_row -power VDD_SE -ground VSS

# global_connect skips cells kept as instantiated, so they are released while it runs
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# the tiles' VDD pins join VDD_SE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdb_tile"} {
    set supply [$inst findITerm VDD]
    $supply disconnect
    $supply connect $vdd_se
  }
}

# band: rails on M1 and M2, straps on M5 to M9
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# M8 straps every 5.4 um, since the SRAMs' current runs along M8 to the VSS bump columns: every 10.8 um, VSS
# dropped 2.64% at SRAM R (run 15). 1.0 um between VSS and VDD meets M8's wide-metal spacing.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tile row: straps on M7 to M9; its M9 ground straps line up with the band's, and its VDD_SE straps lie
# where the band has none
define_pdn_grid -name tile_row -voltage_domains TILES -pins M9 -starts_with GROUND
add_pdn_stripe -grid tile_row -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid tile_row -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid tile_row -layer M9 -width 1.6 -spacing 2.4 -pitch 25.0 -offset 5.0
add_pdn_connect -grid tile_row -layers {M7 M8}
add_pdn_connect -grid tile_row -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M6 supply pins join the tile row's M7 straps. The halos close the channels, since halos of 4 um
# left M6 gaps of 1.8 um that pdngen could not fill (PDN-0179).
define_pdn_grid -name tiles -macro -cells qdb_tile -voltage_domains TILES -halo {5.0 1.0 5.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps join their east-west M4 pins to M6, and M6 and M7 straps every 2.7 um carry them up to
# the band's M8. M6 straps every 1.08 um overflowed global routing beside the SRAM pins (run 14).
# The SRAMs' own M7 straps and M5 straps every 1.35 um replace the single band M7 strap of each net that crossed
# each SRAM. On run 31's placed database, with its sign-off powers and bumps, VSS dropped 2.49% at SRAM R with
# that strap and 2.11% with these, VDD 1.99% and 1.67% at SRAM I; global routing ended without overflow on both.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.224 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}
