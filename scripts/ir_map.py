# usage: ir_map.py VOLTAGE_CSV IR_LOG DEF OUT.png --title TEXT --run TEXT --supply VOLTS [--lef MACRO_LEF ...]
import argparse
import csv
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# colour scale from no drop to the worst (viridis anchors)
ANCHORS = ((0x44, 0x01, 0x54), (0x3b, 0x52, 0x8b), (0x21, 0x91, 0x8c), (0x5e, 0xc9, 0x62), (0xfd, 0xe7, 0x25))
STEPS = 64
# the view's text font, in pixels
CHAR_PX = 11
LINE_PX = 20


def fail(message):
    print(f"ir_map: {message}")
    sys.exit(1)


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(ANCHORS) - 1)
    low = min(int(position), len(ANCHORS) - 2)
    part = position - low
    rgb = [round(a + (b - a) * part) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])]
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("log")
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--title", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--supply", type=float, required=True)
parser.add_argument("--lef", action="append", default=[])
args = parser.parse_args()

# sign-off's figures for the net
try:
    log = open(args.log).read()
except OSError as error:
    fail(f"no log: {error}")
figures = {}
for key, pattern in (("net", r"Net\s*:\s*(\S+)"), ("supply", r"Supply voltage\s*:\s*(\S+) V"),
                     ("worst", r"Worstcase IR drop\s*:\s*(\S+) V"), ("percent", r"Percentage drop\s*:\s*(\S+) %")):
    match = re.search(pattern, log)
    if not match:
        fail(f"{args.log}: no '{key}' in the IR report")
    figures[key] = match.group(1)
net_supply = float(figures["supply"])
ground = net_supply == 0.0

# drop at each terminal: below the net's supply, or above 0 V on a ground net
points = []
try:
    with open(args.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if ground else net_supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{args.voltages} does not read: {error}")
if not points:
    fail(f"{args.voltages} has no terminal")
worst = max(points, key=lambda point: point[2])
worst_mv = worst[2] * 1000.0
worst_pct = 100.0 * worst[2] / args.supply
if abs(worst[2] - float(figures["worst"])) > 0.006 * float(figures["worst"]) + 1e-6:
    fail(f"worst drop {worst[2]:.6f} V from {args.voltages}, {figures['worst']} V in {args.log}")
if abs(worst_pct - float(figures["percent"])) > 0.006:
    fail(f"worst drop {worst_pct:.3f}% of {args.supply} V, {figures['percent']}% in {args.log}")

# die and macro outlines
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
die = None
macros = []
units = 1000.0
with open(args.def_file) as handle:
    section = False
    for line in handle:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[:1] == ["-"] and len(words) > 2 and words[2] in sizes:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                width, height = sizes[words[2]]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(place.group(1)) / units, float(place.group(2)) / units
                macros.append(db.DBox(x, y, x + width, y + height))
if die is None:
    fail(f"{args.def_file}: no DIEAREA")

# picture scale: the die at most 1400 px wide and 700 px tall
scale = min(1400.0 / die.width(), 700.0 / die.height())
pixel = 1.0 / scale
sparse = len(points) < 200
lines = [
    args.title,
    f"worst {worst_mv:.2f} mV, {worst_pct:.2f}% of {args.supply:.2f} V, at ({worst[0]:.1f}, {worst[1]:.1f}) um ({worst[3]})",
    f"sign-off log: worst {float(figures['worst']) * 1000.0:.2f} mV, {figures['percent']}%; {args.run}",
]
if sparse:
    lines.append(f"{len(points)} terminals, each marked with its drop in mV")
    bin_um = None
else:
    bin_um = max(round(math.sqrt(4.0 * die.width() * die.height() / len(points)) / 0.05) * 0.05, 2 * pixel)
    lines.append(f"{len(points):,} terminals in bins of {bin_um:.2f} um, each bin coloured by its worst; "
                 f"grey: no terminal{', outlines: macros' if macros else ''}")
lines.append(f"generated by scripts/ir_map.py (make ir-maps) from sign-off's {os.path.basename(args.voltages)}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
styles = []


def layer(fill, frame=None, filled=True, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, fill if frame is None else frame, filled, width))
    return top.shapes(index)


die_fill = layer(0xe4e4e4)
steps = [layer(colour(step / (STEPS - 1))) for step in range(STEPS)]
macro_frames = layer(0x808080, filled=False)
die_frame = layer(0x000000, filled=False, width=2)
worst_frame = layer(0xff0000, filled=False, width=2)
text = layer(0x000000, width=0)


def step_of(drop):
    return min(STEPS - 1, int(drop / worst[2] * (STEPS - 1) + 0.5)) if worst[2] > 0 else 0


die_fill.insert(die)
if sparse:
    half = 6 * pixel
    for x, y, drop, _ in points:
        steps[step_of(drop)].insert(db.DBox(x - half, y - half, x + half, y + half))
        text.insert(db.DText(f"{drop * 1000.0:.2f}", x - half, y + half + 2 * pixel))
else:
    bins = {}
    for x, y, drop, _ in points:
        key = (int((x - die.left) / bin_um), int((y - die.bottom) / bin_um))
        bins[key] = max(drop, bins.get(key, 0.0))
    for (column, row), drop in bins.items():
        left, bottom = die.left + column * bin_um, die.bottom + row * bin_um
        steps[step_of(drop)].insert(db.DBox(left, bottom, min(left + bin_um, die.right), min(bottom + bin_um, die.top)))
for box in macros:
    macro_frames.insert(box)
die_frame.insert(die)
ring = 8 * pixel
worst_frame.insert(db.DBox(worst[0] - ring, worst[1] - ring, worst[0] + ring, worst[1] + ring))

# colour bar and text
bar_width = min(die.width(), 500 * pixel)
bar_top = die.bottom - 24 * pixel
bar_bottom = bar_top - 16 * pixel
for step in range(STEPS):
    left = die.left + bar_width * step / STEPS
    steps[step].insert(db.DBox(left, bar_bottom, die.left + bar_width * (step + 1) / STEPS, bar_top))
die_frame.insert(db.DBox(die.left, bar_bottom, die.left + bar_width, bar_top))
label_y = bar_bottom - 30 * pixel
for fraction in (0.0, 0.5, 1.0):
    label = f"{fraction * worst_mv:.2f} mV"
    x = die.left + fraction * bar_width - (fraction * len(label) * CHAR_PX) * pixel
    text.insert(db.DText(label, x, label_y))
for number, line in enumerate(lines):
    text.insert(db.DText(line, die.left, label_y - (number + 1.5) * LINE_PX * pixel))

margin = 20 * pixel
text_width = max(len(line) for line in lines) * CHAR_PX * pixel
picture = db.DBox(die.left - margin, label_y - (len(lines) + 1.5) * LINE_PX * pixel - margin,
                  die.left + max(die.width(), text_width) + margin, die.top + margin)

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-lazy-rendering", "false"), ("text-font", "0"), ("default-font-size", "2"),
                   ("text-color", "#000000"), ("text-point-mode", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, filled, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.text_color = frame
    properties.dither_pattern = 0 if filled else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.save_image_with_options(args.out, round(picture.width() * scale), round(picture.height() * scale), 0, 1, 0, picture, False)
print(f"ir_map: {args.out}: {figures['net']} worst {worst_mv:.2f} mV ({worst_pct:.2f}%), {len(points)} terminals")
