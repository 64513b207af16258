import argparse
import math
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# READ
# Every LEF macro names a FOREIGN cell, so its own geometry is forced, or each instance
# would come in as an empty ghost cell.
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.special_routing_suffix = ".SPECIAL"
config.pins_suffix = ".PIN"
for flag in ("produce_routing", "produce_via_geometry", "produce_lef_pins", "produce_labels",
             "produce_lef_labels", "produce_obstructions", "produce_blockages",
             "produce_placement_blockages", "produce_regions", "produce_fills"):
    setattr(config, flag, False)

design = db.Layout()
design.read(arguments.def_file, options)
top = design.top_cell()
layers = {design.get_info(index).name: index for index in design.layer_indexes()}

# OUTLINE AND NOTCH
die = db.Region(top.shapes(layers["OUTLINE"]))
bounding_box = die.bbox()
notch = db.Region(bounding_box) - die
pixel = bounding_box.width() / arguments.width

# MACROS
# Anything taller than ten rows is a macro (an SRAM in the bank, a bank in the tile).
macro_height = round(10 * 0.27 / design.dbu)
macros = db.Region()
cell_boxes = []
missing = set()
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith(config.via_cellname_prefix):
        continue
    if box.empty():
        missing.add(instance.cell.name)
    elif box.height() > macro_height:
        macros.insert(box)
    else:
        cell_boxes.append(box)

# A macro without a LEF would silently drop out of the picture.
if missing:
    raise SystemExit(f"picture.py: no LEF for {', '.join(sorted(missing))}")

# CELL DENSITY
# Standard cells are drawn as the fraction of each 16 pixel square that they cover, in three
# shades, because a row is thinner than a pixel in the tile.
bin_size = max(1, round(16 * pixel))
columns = math.ceil(bounding_box.width() / bin_size)
rows = math.ceil(bounding_box.height() / bin_size)
covered = [[0] * columns for _ in range(rows)]
for box in cell_boxes:
    left = box.left - bounding_box.left
    right = box.right - bounding_box.left
    bottom = box.bottom - bounding_box.bottom
    top_edge = box.top - bounding_box.bottom
    for row in range(max(0, bottom // bin_size), min(rows, math.ceil(top_edge / bin_size))):
        height = min(top_edge, (row + 1) * bin_size) - max(bottom, row * bin_size)
        for column in range(max(0, left // bin_size), min(columns, math.ceil(right / bin_size))):
            width = min(right, (column + 1) * bin_size) - max(left, column * bin_size)
            covered[row][column] += width * height

shade_limits = [0.05, 0.25, 0.75]
shades = [db.Region() for _ in shade_limits]
for row in range(rows):
    for column in range(columns):
        fraction = covered[row][column] / (bin_size * bin_size)
        level = sum(fraction >= limit for limit in shade_limits) - 1
        if level >= 0:
            x = bounding_box.left + column * bin_size
            y = bounding_box.bottom + row * bin_size
            shades[level].insert(db.Box(x, y, x + bin_size, y + bin_size))
shades = [(region.merged() & die) - macros for region in shades]

# SUPPLY STRAPS
# The top two supply layers are drawn, each strap as a line on its centre.
supply_layers = {}
supply_nets = set()
for name, index in layers.items():
    match = re.fullmatch(r"M(\d+)\.SPECIAL", name)
    if match:
        supply_layers[int(match.group(1))] = index
        for shape in top.shapes(index).each():
            supply_nets.add(shape.property(config.net_property_name))

straps = db.Edges()
for number in sorted(supply_layers)[-2:]:
    for strap in db.Region(top.shapes(supply_layers[number])).each():
        box = strap.bbox()
        centre = box.center()
        if box.width() > box.height():
            straps.insert(db.Edge(box.left, centre.y, box.right, centre.y))
        else:
            straps.insert(db.Edge(centre.x, box.bottom, centre.x, box.top))
straps &= die

# SIGNAL PINS
# Pins are grown by two pixels so that the pin sides can be seen.
pins = db.Region()
for name, index in layers.items():
    if name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            if shape.property(config.net_property_name) not in supply_nets:
                pins.insert(shape.polygon)
pins.size(round(2 * pixel))

# PICTURE
# Entries are listed from bottom to top: (name, region, frame, fill, stipple, line width).
styles = [
    ("notch", notch, 0x8c8c8c, 0x8c8c8c, 5, 0),
    ("sparse", shades[0], None, 0xe4e4e4, 0, 0),
    ("placed", shades[1], None, 0xc4c4c4, 0, 0),
    ("dense", shades[2], None, 0x8e8e8e, 0, 0),
    ("macros", macros, 0x244c74, 0x5b8fc4, 0, 1),
    ("straps", straps, None, 0xc8602a, 0, 1),
    ("pins", pins, None, 0xa01818, 0, 0),
    ("die", die, 0x202020, None, None, 2),
]

picture = db.Layout()
picture.dbu = design.dbu
picture_top = picture.create_cell(top.name)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for name, region, frame, fill, stipple, width in styles:
    picture_top.shapes(picture.layer(db.LayerInfo(name))).insert(region)
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, region, frame, fill, stipple, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = name
    node.frame_color = fill if frame is None else frame
    if stipple is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = stipple
    node.width = width
    view.insert_layer(view.end_layers(), node)

# RENDER
margin = round(8 * pixel)
frame_box = bounding_box.enlarged(margin, margin)
height = round(arguments.width * frame_box.height() / frame_box.width())
view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 2, 0,
                             frame_box.to_dtype(picture.dbu), False)
