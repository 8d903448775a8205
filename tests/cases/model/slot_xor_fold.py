# the slot mapping before the row-pair shift: a row of 128 regions in distinct slots, but (x, y) and (x - 112, y + 1)
# in one slot, adjacent in a raster walk 113 regions wide
def slot_of(region):
    ry = region >> 8
    rx = region & 0xFF
    return ((rx >> 4) & 0x7 ^ ry & 0x7) << 4 | (rx & 0xF ^ (ry >> 3) & 0xF)
