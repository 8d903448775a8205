# a wire on M7, above the tile's top routing layer, added to the net of d_valid[0]
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set net [[$block findBTerm {d_valid[0]}] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint 1000 1000
$encoder addPoint 5000 1000
$encoder end
write_db $::env(DAMAGE_OUT)
