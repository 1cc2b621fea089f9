"""Layout picture of a vse database, drawn by KLayout inside OpenROAD's Python.

Usage: openroad -no_init -no_splash -python -exit scripts/layout_picture.py DB OUT.png
make picture writes runs/vse.png this way from the final database.
"""
import re
import sys
import textwrap

import pya
from openroad import Design, Tech

database, png = sys.argv[-2], sys.argv[-1]

# UNITS
# The first matching prefix of the instance name decides the colour.
units = (
    ("warp", ("u_warp",), 0x4e79a7),
    ("splat", ("u_splat",), 0x59a14f),
    ("register file", ("u_accum_rf",), 0xe15759),
    ("normalizer", ("u_normalizer",), 0xb07aa1),
    ("hfilter", ("u_hfilter",), 0x76b7b2),
    ("vfilter", ("u_vfilter",), 0xf28e2b),
    ("interleave", ("u_interleave",), 0x9c4a1a),
    ("other", ("",), 0xc8c8c8),
)

# PIN GROUPS
pin_groups = (
    ("source stream (west)", ("s_axis_",), 0x1f3b73),
    ("subpixel stream (east)", ("m_axis_",), 0x7a1f1f),
    ("status (south)", ("status_",), 0x1f6b35),
    ("clock, reset, scan (south)", ("clk_", "rst_", "scan_"), 0x000000),
)

# PICTURE SIZES
width = 600                # pixels
margin = 16                # pixels around the die, holds the pin marks
pin_length = 10            # pixels
glyph_width = 7.5          # pixels per character of KLayout's fixed font
row_height = 17            # pixels per legend row

# DATABASE
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def microns(box):
    return pya.DBox(box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


die = microns(block.getDieArea())
scale = (width - 2 * margin) / die.width()    # pixels per micron

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vse")
styles = []


def layer(colour, fill=True, frame=None, line=1):
    styles.append((colour, fill, colour if frame is None else frame, line))
    return top.shapes(layout.layer(len(styles), 0))


def label(shapes, text, x, y, horizontal=1):
    shape = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    shape.halign = horizontal
    shape.valign = 1
    shapes.insert(shape)


# STANDARD CELLS
# The catch-all group is drawn first, because a small cell drawn later can hide its neighbour at this scale.
unit_shapes = {name: layer(colour) for name, _, colour in reversed(units)}
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or master.isFiller() or master.getType() == "CORE_WELLTAP" or not inst.isPlaced():
        continue
    name = inst.getName()
    unit = next(unit for unit, prefixes, _ in units if name.startswith(prefixes))
    unit_shapes[unit].insert(microns(inst.getBBox()))
    cell_count += 1

# MACROS
# Labels are wrapped to the macro width because the line buffer halves are narrow.
macro_shapes = layer(0xf4f4f4, frame=0x303030, line=2)
text_shapes = layer(0x000000)
macro_count = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = microns(inst.getBBox())
    macro_shapes.insert(box)
    name = inst.getName().replace("\\", "")
    if match := re.search(r"u_half(\d)", name):
        title = f"line buffer half {match[1]}"
    elif match := re.search(r"g_line_mem\[(\d+)\]", name):
        title = f"line memory {match[1]}"
    elif "u_matrix_ram" in name:
        title = "matrix RAM"
    else:
        title = inst.getMaster().getName()
    characters = max(1, int(box.width() * scale / glyph_width))
    lines = textwrap.wrap(title, characters, break_long_words=False)
    label(text_shapes, "\n".join(lines), box.center().x, box.center().y)
    macro_count += 1

# DIE
layer(0xffffff, fill=False, frame=0x000000, line=2).insert(die)

# PINS
# Each pin is a short mark on the outside of the edge it sits on.
length = pin_length / scale
thickness = 2 / scale
group_shapes = {name: layer(colour) for name, _, colour in pin_groups}
pin_count = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((name for name, prefixes, _ in pin_groups if term.getName().startswith(prefixes)), None)
    if group is None:
        sys.exit(f"layout_picture: pin {term.getName()} belongs to no group")
    for pin in term.getBPins():
        middle = microns(pin.getBBox()).center()
        edges = {"west": middle.x - die.left, "east": die.right - middle.x,
                 "south": middle.y - die.bottom, "north": die.top - middle.y}
        side = min(edges, key=edges.get)
        if side == "west":
            mark = pya.DBox(die.left - length, middle.y - thickness / 2, die.left, middle.y + thickness / 2)
        elif side == "east":
            mark = pya.DBox(die.right, middle.y - thickness / 2, die.right + length, middle.y + thickness / 2)
        elif side == "south":
            mark = pya.DBox(middle.x - thickness / 2, die.bottom - length, middle.x + thickness / 2, die.bottom)
        else:
            mark = pya.DBox(middle.x - thickness / 2, die.top, middle.x + thickness / 2, die.top + length)
        group_shapes[group].insert(mark)
        pin_count += 1

# LEGEND
# Three columns below the die: two of units, one of pin groups.
entries = [(unit_shapes[name], name) for name, _, _ in units] + \
          [(group_shapes[name], name) for name, _, _ in pin_groups]
columns = (0, 150, 300)    # pixels from the die edge
swatch = 11 / scale
for index, (shapes, name) in enumerate(entries):
    x = die.left + columns[index // 4] / scale
    y = die.bottom - (margin + 8 + row_height * (index % 4 + 0.5)) / scale
    shapes.insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(text_shapes, name, x + swatch + 6 / scale, y, horizontal=0)

# DRAWING
# KLayout paints the last layer of the list on top, so the list follows the order in which the layers were made.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().cell("vse").cell_index(), cellview)
for number, (colour, fill, frame, line) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{cellview + 1}"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

legend_height = 8 + 4 * row_height + 6
target = pya.DBox(die.left - margin / scale, die.bottom - (margin + legend_height) / scale,
                  die.right + margin / scale, die.top + margin / scale)
height = round(target.height() * scale)
view.save_image_with_options(png, width, height, 0, 3, 0, target, False)
print(f"layout_picture: {cell_count} cells, {macro_count} macros, {pin_count} pins, wrote {png} ({width} x {height})")
