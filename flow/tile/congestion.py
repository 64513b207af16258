import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("guide_file")
parser.add_argument("def_file")
parser.add_argument("tech_lef")
parser.add_argument("png_file")
parser.add_argument("--bin", type=float, default=4.0, help="square bin in um")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# TRACKS
# Each layer offers bin / pitch tracks a bin in its own direction.
pitches = {}
horizontal = {}
layer = None
for line in open(arguments.tech_lef):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif layer and re.fullmatch(r"M[2-7]", layer) and words[:1] == ["PITCH"]:
        pitches[layer] = float(words[1])
    elif layer and re.fullmatch(r"M[2-7]", layer) and words[:1] == ["DIRECTION"]:
        horizontal[layer] = words[1] == "HORIZONTAL"
    elif words[:1] == ["END"]:
        layer = None
if sorted(pitches) != ["M2", "M3", "M4", "M5", "M6", "M7"]:
    raise SystemExit(f"congestion.py: pitches found only for {sorted(pitches)}")

# OUTLINE
text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
if not outline:
    raise SystemExit("congestion.py: no DIEAREA in the DEF")
points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", outline.group(1))]
if len(points) == 2:
    die = db.Region(db.Box(points[0], points[1]))
else:
    die = db.Region(db.Polygon(points))
bounding_box = die.bbox()

# DEMAND
# A guide that runs along its layer's direction for more than one global-routing cell asks for
# one track in every bin it crosses. Shorter guides are pin and via access, and are left out.
size = round(arguments.bin * units)
columns = -(-bounding_box.width() // size)
rows = -(-bounding_box.height() // size)
demand = {name: [[0] * columns for _ in range(rows)] for name in pitches}
guides = 0
for line in open(arguments.guide_file):
    words = line.split()
    if len(words) != 5 or words[4] not in demand:
        continue
    left, bottom, right, top = (int(value) - offset for value, offset in zip(
        words[:4], (bounding_box.left, bounding_box.bottom, bounding_box.left, bounding_box.bottom)))
    along, across = (right - left, top - bottom) if horizontal[words[4]] else (top - bottom, right - left)
    if along < 1.5 * across:
        continue
    grid = demand[words[4]]
    for row in range(max(0, bottom // size), min(rows, -(-top // size))):
        for column in range(max(0, left // size), min(columns, -(-right // size))):
            grid[row][column] += 1
    guides += 1
if not guides:
    raise SystemExit("congestion.py: no guide on M2 to M7")

# USAGE
# A bin is shaded by its busiest layer.
limits = [0.25, 0.5, 0.75, 0.9]
colours = [0xd8e8d0, 0xf0e090, 0xf0a050, 0xd84030]
shades = [db.Region() for _ in limits]
peak = 0.0
for row in range(rows):
    for column in range(columns):
        usage = max(demand[name][row][column] * pitches[name] / arguments.bin for name in pitches)
        peak = max(peak, usage)
        level = sum(usage >= limit for limit in limits) - 1
        if level >= 0:
            x = bounding_box.left + column * size
            y = bounding_box.bottom + row * size
            shades[level].insert(db.Box(x, y, x + size, y + size))
print(f"congestion.py: {guides} guides, busiest bin at {100 * peak:.0f}% of its busiest layer's tracks")
for name in sorted(pitches):
    usages = [count * pitches[name] / arguments.bin for line in demand[name] for count in line]
    busy = [usage for usage in usages if usage >= limits[-1]]
    print(f"congestion.py: {name} {len(busy)} bins at {100 * limits[-1]:.0f}% or more, busiest {100 * max(usages):.0f}%")

# PICTURE
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
styles = [(f"usage{round(100 * limit)}", region & die, colour) for limit, region, colour in zip(limits, shades, colours)]
styles.append(("notch", db.Region(bounding_box) - die, 0x8c8c8c))
for name, region, colour in styles:
    top.shapes(layout.layer(db.LayerInfo(name))).insert(region)
top.shapes(layout.layer(db.LayerInfo("die"))).insert(die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, region, colour in styles:
    node = lay.LayerPropertiesNode()
    node.source = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if name != "notch" else 5
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "die"
node.frame_color = 0x202020
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)

margin = round(bounding_box.width() / 100)
frame_box = bounding_box.enlarged(margin, margin)
height = round(arguments.width * frame_box.height() / frame_box.width())
view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 2, 0,
                             frame_box.to_dtype(layout.dbu), False)
