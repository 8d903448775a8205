# scan chains by placement order, the core down to the band, the clamps' fences on its first rows, and a
# buffer tree for each tile's clamp enable
source $::env(QDB_SCAN_STITCH)
source $::env(QDB_BAND_CORE)
source $::env(QDB_CLAMP_FENCES)
source $::env(QDB_CLAMP_ENABLES)
