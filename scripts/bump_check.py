"""Bump feed points of a sign-off configuration against one bump array.

usage: bump_check.py CONFIG_TOML PITCH_UM PAD_UM
Every feed point of [power] sources must lie under the pad of a site of one array of PITCH_UM, within PAD_UM / 2
of the site in x and in y. A site holds the bump of one net, so the bumps' centres are at least PITCH_UM apart.
Neighbouring sites in a row or a column hold different nets, and a row holds VSS and at most one other net.
Prints the array and the bumps of each net, then PASS or FAIL.
"""
import math
import sys
import tomllib

# rounding of the configuration's three decimals
EPSILON = 1e-6


def fail(message):
    print(f"bump_check: {message}")
    print("BUMP CHECK FAIL")
    sys.exit(1)


def gap(a, b, pitch):
    """Distance of a and b along a circle of one pitch."""
    d = (a - b) % pitch
    return min(d, pitch - d)


def offset(values, pitch, half):
    """An origin, modulo the pitch, within half of every value; None when there is none."""
    candidates = [(value + sign * half) % pitch for value in values for sign in (-1, 1)]
    found = [c for c in candidates if all(gap(c, value, pitch) <= half + EPSILON for value in values)]
    if not found:
        return None
    # the middle of the allowed arc, measured from one end
    start = found[0]
    spread = [((c - start + pitch / 2) % pitch) - pitch / 2 for c in found]
    return (start + (min(spread) + max(spread)) / 2) % pitch


if len(sys.argv) != 4:
    fail("usage: bump_check.py CONFIG_TOML PITCH_UM PAD_UM")
config = sys.argv[1]
try:
    pitch, pad = float(sys.argv[2]), float(sys.argv[3])
except ValueError as error:
    fail(f"pitch and pad must be numbers: {error}")
if not 0 < pad < pitch:
    fail(f"pad {pad} um must lie between 0 and the pitch {pitch} um")
half = pad / 2

try:
    with open(config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
    fail(f"no [power] sources in {config}: {error!r}")

points = []
for net, entries in sorted(sources.items()):
    if not isinstance(entries, list) or not entries:
        fail(f"{config}: sources.{net} holds no feed point")
    for entry in entries:
        if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                and all(isinstance(value, (int, float)) for value in entry[1:])):
            fail(f"{config}: sources.{net} has {entry!r}, not [layer, x, y]")
        points.append((net, float(entry[1]), float(entry[2])))

# one array: an origin within half a pad of every feed point, in x and in y
origin = [offset([point[axis] for point in points], pitch, half) for axis in (1, 2)]
for axis, name in ((1, "x"), (2, "y")):
    if origin[axis - 1] is not None:
        continue
    (net_a, *at_a), (net_b, *at_b) = max(((a, b) for a in points for b in points),
                                         key=lambda pair: gap(pair[0][axis], pair[1][axis], pitch))
    print(f"bump_check: {net_a} at ({at_a[0]:.3f}, {at_a[1]:.3f}) um and {net_b} at ({at_b[0]:.3f}, {at_b[1]:.3f}) um "
          f"are {gap(at_a[axis - 1], at_b[axis - 1], pitch):.3f} um apart in {name}, modulo {pitch:g} um")
    nearest = min(((a, b) for a in points for b in points if a[0] < b[0]),
                  key=lambda pair: math.dist(pair[0][1:], pair[1][1:]), default=None)
    if nearest:
        (net_a, *at_a), (net_b, *at_b) = nearest
        print(f"bump_check: nearest feed points of two nets: {net_a} at ({at_a[0]:.3f}, {at_a[1]:.3f}) um and "
              f"{net_b} at ({at_b[0]:.3f}, {at_b[1]:.3f}) um, {math.dist(at_a, at_b):.3f} um apart")
    fail(f"no {pitch:g} um array holds every feed point within {half:g} um of a site in {name}")

# each site holds the bump of one net
sites = {}
for net, x, y in points:
    site = (round((x - origin[0]) / pitch), round((y - origin[1]) / pitch))
    sites.setdefault(site, set()).add(net)
for (column, row), nets in sorted(sites.items()):
    if len(nets) > 1:
        fail(f"the site at ({origin[0] + column * pitch:.3f}, {origin[1] + row * pitch:.3f}) um holds bumps of "
             f"{' and '.join(sorted(nets))}, less than {pitch:g} um apart")
net_of = {site: next(iter(nets)) for site, nets in sites.items()}

# rails alternate along rows and columns
for (column, row), net in sorted(net_of.items()):
    for neighbour in ((column + 1, row), (column, row + 1)):
        if net_of.get(neighbour) == net:
            fail(f"neighbouring sites at ({origin[0] + column * pitch:.3f}, {origin[1] + row * pitch:.3f}) um and "
                 f"({origin[0] + neighbour[0] * pitch:.3f}, {origin[1] + neighbour[1] * pitch:.3f}) um both hold {net}")
rows = {}
for (column, row), net in net_of.items():
    rows.setdefault(row, set()).add(net)
for row, nets in sorted(rows.items()):
    if len(nets - {"VSS"}) > 1:
        fail(f"the row at y = {origin[1] + row * pitch:.3f} um holds {', '.join(sorted(nets))}")

columns = sorted({site[0] for site in net_of})
row_list = sorted(rows)
first = (origin[0] + columns[0] * pitch, origin[1] + row_list[0] * pitch)
print(f"bump_check: {len(net_of)} sites of a {pitch:g} um array from ({first[0]:.3f}, {first[1]:.3f}) um, "
      f"columns {len(columns)}, rows {len(row_list)}, feed points within {half:g} um of their sites")
for net in sorted(sources):
    print(f"bump_check: bumps of {net}: {sum(1 for value in net_of.values() if value == net)}")
print("BUMP CHECK PASS")
