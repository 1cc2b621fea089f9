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
# The supply mesh (M8 and M9) is drawn thin and last, so that the signal routing shows through it.
layers = [
    ("M2", 20, 0x9ec5e8, 40),
    ("M3", 30, 0x6aa84f, 40),
    ("M4", 40, 0xe69138, 50),
    ("M5", 50, 0x8e7cc3, 50),
    ("M6", 60, 0xcc0000, 70),
    ("M7", 70, 0x3d85c6, 70),
    ("M8", 80, 0x999999, 30),
    ("M9", 90, 0x666666, 30),
]

view = pya.LayoutView()
view.load_layout(arguments["gds"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, number, colour, alpha in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = alpha < 50
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()

width = int(arguments.get("width", 700))
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(arguments["png"], width, height)
print(f"gds_picture: wrote {arguments['png']} ({width} x {height})")
