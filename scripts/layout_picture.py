"""Layout picture for the README and the run records, drawn by KLayout from scripts/layout_boxes.py output.

Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd png=OUT.png [-rd width=600]
"""
import sys

import pya

arguments = globals()
for key in ("boxes", "png"):
    if key not in arguments:
        sys.exit(f"layout_picture: -rd {key}=... is missing")

# Colour of each group, drawn in this order
colours = {"die": 0xffffff, "other": 0xb0b0b0, "warp": 0x4f81bd, "splat": 0x9bbb59, "register_file": 0xc0504d,
           "normalizer": 0x8064a2, "hfilter": 0x4bacc6, "vfilter": 0xf79646, "interleave": 0x2c4d75, "macro": 0x404040}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vse")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
count = 0
with open(arguments["boxes"]) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in colours:
            sys.exit(f"layout_picture: cannot read '{line.strip()}'")
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(pya.DBox(x0, y0, x1, y1))
        count += 1
if count < 2:
    sys.exit("layout_picture: no boxes")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("vse").cell_index(), index)
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if name == "die" else colour
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

width = int(arguments.get("width", 600))
bbox = view.cellview(index).cell.dbbox()
height = max(1, int(width * bbox.height() / max(1e-6, bbox.width())))
view.save_image(arguments["png"], width, height)
print(f"layout_picture: {count} boxes, wrote {arguments['png']} ({width} x {height})")
