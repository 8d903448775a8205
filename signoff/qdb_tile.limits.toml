# Turda-QDB tile, level qdb_tile: limits from the specification.
# The tile's port budgets are the project's; periods and uncertainty bind in the modes named.
kind = "block"
kit = "asap7"
cells = 44000                 # ceiling: twice the level's own estimate of 22,000 cells

[limits]
ir_drop_pct = 2.4             # 3% of the supply at 1.25 x the peak workload's power; static drop is linear in current, so 3 / 1.25 at 1 x

[routing]
top_layer = "M6"              # the tile uses M1 to M6 only
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176             # 850 MHz

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0              # 100 MHz, scan shift only

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]   # hold, setup

[[goal]]
figure = "die_area_um2"                   # outline at 58% utilisation: 6,741.5 um2 of core for 3,910 um2 of cells at placement start, and its margin
max = 7200
