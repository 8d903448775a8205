# scan chains by placement order, the core down to the band, then the clamps' fences on its first rows
source $::env(QDB_SCAN_STITCH)
source $::env(QDB_BAND_CORE)
source $::env(QDB_CLAMP_FENCES)
