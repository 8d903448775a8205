# scan chains by placement order, then the clamps' fences
source $::env(QDB_SCAN_STITCH)
source $::env(QDB_CLAMP_FENCES)
