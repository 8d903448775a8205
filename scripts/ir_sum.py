"""Static drop on VDD_SE across the levels: the tile's own drop plus the top's drop to the tile supply pins.

usage: ir_sum.py TILE_REPORT_JSON TOP_VDD_SE_VOLTAGE_CSV LIMIT_PCT SUPPLY_V
The tile's figure is ir_drop_pct of its sign-off report; the top's is the largest drop below the supply at any
u_tile* terminal of the top's VDD_SE voltage file. Prints both, the sum and PASS or FAIL.
"""
import csv
import json
import sys


def fail(message):
    print(f"ir_sum: {message}")
    print("IR SUM FAIL")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: ir_sum.py TILE_REPORT_JSON TOP_VDD_SE_VOLTAGE_CSV LIMIT_PCT SUPPLY_V")
tile_report, top_voltages = sys.argv[1], sys.argv[2]
limit, supply = float(sys.argv[3]), float(sys.argv[4])

try:
    tile_pct = float(json.load(open(tile_report))["figures"]["ir_drop_pct"])
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no ir_drop_pct in {tile_report}: {error}")

voltages = []
tile_voltages = []
try:
    with open(top_voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            voltages.append(voltage)
            if row["Instance"].startswith("u_tile"):
                tile_voltages.append(voltage)
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{top_voltages} does not read: {error}")
if not tile_voltages:
    fail(f"no u_tile terminal in {top_voltages}")

top_pct = 100.0 * (supply - min(tile_voltages)) / supply
# no drop at all means no current reached the tile pins: the figure decides nothing
if top_pct == 0.0:
    fail(f"no drop at any u_tile terminal of {top_voltages}: the tiles drew no current in the top's analysis")
total = tile_pct + top_pct
print(f"tile {tile_pct:.3f}%, top to the tile pins {top_pct:.3f}% of {supply:.4f} V, sum {total:.3f}% (limit {limit}%)")
if total > limit:
    print("IR SUM FAIL")
    sys.exit(1)
print("IR SUM PASS")
