"""Picture of the routed block from its GDS, for the README and the run records.

Usage: klayout -zz -r scripts/gds_picture.py -rd gds=6_final.gds -rd png=OUT.png [-rd width=700]
"""
import sys

import pya

arguments = globals()
for key in ("gds", "png"):
    if key not in arguments:
        sys.exit(f"gds_picture: -rd {key}=... is missing")

# METAL LAYERS
# Signal routing on M2 to M5. M6 and above hold mostly the supply straps, which would hide the rest, and
# are left out; the macros show as the areas that the routing avoids.
layers = [
    ("M2", 20, 0x9ec5e8, 60),
    ("M3", 30, 0x6aa84f, 60),
    ("M4", 40, 0xe69138, 60),
    ("M5", 50, 0x8e7cc3, 60),
]

view = pya.LayoutView()
view.load_layout(arguments["gds"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()
for name, number, colour, alpha in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    # Layers under 50 are drawn as outlines alone.
    properties.dither_pattern = 0 if alpha >= 50 else 1
    properties.transparent = alpha < 50
    view.insert_layer(view.end_layers(), properties)

# The picture has the die's proportions.
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)

width = int(arguments.get("width", 700))
height = int(width * box.height() / box.width())
view.save_image(arguments["png"], width, height)
print(f"gds_picture: wrote {arguments['png']} ({width} x {height})")
