# scan chains by placement order, the core down to the band, the clamps' fences on its first rows, a
# buffer tree for each tile's clamp enable, and the scan gates and clock mux at the west end
source $::env(QDB_SCAN_STITCH)
source $::env(QDB_BAND_CORE)
source $::env(QDB_CLAMP_FENCES)
source $::env(QDB_CLAMP_ENABLES)
source $::env(QDB_WEST_END)
