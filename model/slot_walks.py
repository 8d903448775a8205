import sys

from qdb_model import SLOTS, make_region, slot_of

REGIONS_X = 256
REGIONS_Y = 256
LEAST_DISTANCE = 44


def walk_distance(dy, dx):
    # least number of visits between (x, y) and (x + dx, y + dy) over raster walks of a rectangle that holds both
    if dy == 0:
        return abs(dx)
    if dx < 0:
        return dy * (1 - dx) + dx
    return dy * (dx + 1) + dx


def least_distance(mapping, rows=REGIONS_Y, columns=REGIONS_X):
    # least walk distance between two regions of one slot: (distance, (x, y), (x', y'))
    row_slots = []
    for y in range(rows):
        places = {}
        for x in range(columns):
            places.setdefault(mapping(make_region(y, x)), []).append(x)
        row_slots.append(places)
    best = (sys.maxsize, None, None)
    dy = 0
    while dy < rows and dy < best[0]:
        for y in range(rows - dy):
            lower = row_slots[y + dy]
            for slot, xs in row_slots[y].items():
                for x2 in lower.get(slot, ()):
                    for x in xs:
                        if dy == 0 and x2 <= x:
                            continue
                        distance = walk_distance(dy, x2 - x)
                        if distance < best[0]:
                            best = (distance, (x, y), (x2, y + dy))
        dy += 1
    return best


def lattice_mappings():
    # every slot mapping that is a group homomorphism of (rx, ry): a kernel lattice of index SLOTS in Hermite
    # normal form, spanned by (a, 0) and (b, c) with a * c = SLOTS and 0 <= b < a
    c = 1
    while c <= SLOTS:
        a = SLOTS // c
        for b in range(a):
            yield a, b, c
        c *= 2


def lattice_distance(a, b, c, reach=REGIONS_X - 1):
    # least walk distance over the lattice's vectors (dx, dy), dy >= 0, |dx| <= reach
    best = (sys.maxsize, None)
    for step in range(0, (REGIONS_Y - 1) // c + 1):
        dy = step * c
        if dy >= best[0]:
            break
        low = -((reach + step * b) // a)
        high = (reach - step * b) // a
        for index in range(low, high + 1):
            dx = index * a + step * b
            if dy == 0 and dx <= 0:
                continue
            distance = walk_distance(dy, dx)
            if distance < best[0]:
                best = (distance, (dx, dy))
    return best


def load_mapping(path):
    # a Python file that defines slot_of(region)
    scope = {}
    with open(path) as source:
        exec(compile(source.read(), path, "exec"), scope)
    return scope["slot_of"]


def main(arguments):
    if len(arguments) > 1:
        print("usage: slot_walks.py [MAPPING.py]")
        return 2
    name = arguments[0] if arguments else "qdb_model.slot_of"
    mapping = load_mapping(arguments[0]) if arguments else slot_of
    distance, first, second = least_distance(mapping)
    print(f"{name}: least walk distance {distance}, regions {first} and {second}")
    survey = sorted(((lattice_distance(a, b, c), a, b, c) for a, b, c in lattice_mappings()), reverse=True)
    for (best, vector), a, b, c in survey[:3]:
        print(f"lattice ({a}, 0), ({b}, {c}): least walk distance {best} at {vector}")
    if distance < LEAST_DISTANCE:
        print(f"FAIL: least walk distance {distance} below {LEAST_DISTANCE}")
        return 1
    print(f"PASS: least walk distance {distance}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
