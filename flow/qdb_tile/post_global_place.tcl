source $::env(TILE_CLOCK_LEAVES)
source $::env(TILE_SCAN_STITCH)
