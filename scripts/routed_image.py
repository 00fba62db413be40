#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# routed_image.py
# Picture of the routed DSU from its GDS
# ----------------------------------------------------------------------------
"""Usage: klayout -b -r scripts/routed_image.py -rd gds=6_final.gds -rd png=OUT.png [-rd width=2400]"""

import pya

# sky130 GDS layer, datatype and colour of each drawn routing layer
LAYERS = [
    ("li1", 67, 20, 0x9e9e9e),
    ("met1", 68, 20, 0x3f6fd8),
    ("met2", 69, 20, 0xd83f3f),
    ("met3", 70, 20, 0x3fb04a),
    ("met4", 71, 20, 0xc8a200),
    ("met5", 72, 20, 0x9b3fd8),
]

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    raise SystemExit("routed_image: usage: klayout -b -r scripts/routed_image.py -rd gds=FILE -rd png=FILE")
width = int(globals().get("width", "2400"))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
view.clear_layers()

for name, layer, datatype, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

# Outline of every macro and of the die
boundary = pya.LayerPropertiesNode()
boundary.source = f"235/4@{index + 1}"
boundary.frame_color = 0x000000
boundary.dither_pattern = 1
view.insert_layer(view.end_layers(), boundary)

box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width()) + 1
view.zoom_box(box)
view.save_image(png, width, height)
print(f"routed_image: wrote {png} ({width} x {height})")
