# usage: handoff_gds.py GDS TOP [--block CELL=GDS ...] [--allow-empty REGEX]
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds: {message}")
    print("GDS CHECK FAIL")
    sys.exit(1)


# shapes, texts and placements of a cell
def drawn(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        texts = set()
        for shape in shapes.each(db.Shapes.STexts):
            texts.add(str(shape.dtext))
        layers[(layout.get_info(index).layer, layout.get_info(index).datatype)] = (db.Region(shapes), texts)
    placements = []
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.da), str(instance.db)) if instance.is_regular_array() else ()
        placements.append((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array))
    return layers, sorted(placements)


# a block and its tree against the block's own GDS, by cell name and as drawn; a merge may leave a cell's
# shapes twice at the same places, which draws the same
def same_drawing(layout, cell, own, own_cell):
    twice = []
    for index in own_cell.called_cells() + [own_cell.cell_index()]:
        name = own.cell(index).name
        other = layout.cell(name)
        if other is None:
            return False, f"cell {name} is missing", twice
        ours, theirs = drawn(layout, other), drawn(own, own.cell(index))
        if ours[1] != theirs[1]:
            return False, f"cell {name} places other cells", twice
        if set(ours[0]) != set(theirs[0]):
            return False, f"cell {name} has shapes on other layers", twice
        doubled = False
        for key, (region, texts) in ours[0].items():
            own_region, own_texts = theirs[0][key]
            if texts != own_texts or not (region ^ own_region).is_empty():
                return False, f"cell {name} differs on layer {key[0]}/{key[1]}", twice
            doubled = doubled or region.count() > own_region.count()
        if doubled:
            twice.append(name)
    return True, "", twice


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--block", action="append", default=[])
parser.add_argument("--allow-empty", default=None)
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"{args.gds}: top cells {tops}, expected only {args.top}")
top = layout.cell(args.top)
if top.is_empty():
    fail(f"{args.gds}: top cell {args.top} is empty")
print(f"{args.gds}: top cell {args.top}, {layout.cells()} cells")

# placements of every cell under the top
placed = {}
instances = top.begin_instances_rec()
while not instances.at_end():
    name = layout.cell(instances.inst_cell().cell_index()).name
    placed[name] = placed.get(name, 0) + 1
    instances.next()

for block in args.block:
    name, _, path = block.partition("=")
    cell = layout.cell(name)
    if cell is None or name not in placed:
        fail(f"block {name} is not placed in {args.top}")
    own = db.Layout()
    own.read(path)
    own_tops = own.top_cells()
    if len(own_tops) != 1 or own_tops[0].name != name:
        fail(f"{path}: top cells {[c.name for c in own_tops]}, expected only {name}")
    same, why, twice = same_drawing(layout, cell, own, own_tops[0])
    if not same:
        fail(f"block {name} in {args.gds} differs from the top cell of {path}: {why}")
    print(f"{name}: {placed[name]} instances, {len(own_tops[0].called_cells()) + 1} cells equal by name and as drawn "
          f"to {path}; {len(twice)} of them hold their shapes twice at the same places (kit and via cells of both levels)")

for cell in layout.each_cell():
    if cell.is_empty():
        count = placed.get(cell.name, 0)
        if args.allow_empty is None or not re.fullmatch(args.allow_empty, cell.name):
            fail(f"cell {cell.name} ({count} instances) has no layout")
        print(f"{cell.name}: {count} instances without layout (allowed: {args.allow_empty})")
print("GDS CHECK PASS")
