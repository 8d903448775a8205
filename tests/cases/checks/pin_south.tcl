# d_valid[0] moved from the north edge to the same x on the south edge
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

set bterm [$block findBTerm {d_valid[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [$box getDY]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 0 $x1 $height
$bpin setPlacementStatus PLACED
write_db $::env(DAMAGE_OUT)
