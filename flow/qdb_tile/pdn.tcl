# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 along the rows, M5 straps across them, M6 straps as the tile's supply pins,
# which the top reaches through M7
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(TILE_M5_STRAP_WIDTH) -spacing $::env(TILE_M5_STRAP_SPACING) \
  -pitch $::env(TILE_M5_STRAP_PITCH) -offset $::env(TILE_M5_STRAP_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width $::env(TILE_M6_STRAP_WIDTH) -spacing $::env(TILE_M6_STRAP_SPACING) \
  -pitch $::env(TILE_M6_STRAP_PITCH) -offset $::env(TILE_M6_STRAP_OFFSET)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
