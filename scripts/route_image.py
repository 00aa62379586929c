# Routing picture of a kauri_sched GDS: signal layers M2 to M7, one colour each,
# over the macros' outlines.
# klayout -zz -r scripts/route_image.py -rd gds=X.gds -rd png=X.png
import sys

import pya


def stop(message):
    # KLayout ends a script that raises SystemExit with a message with exit
    # code 0, so a failure is written out and ends with code 1 here.
    sys.stderr.write(message + "\n")
    sys.exit(1)

# ASAP7 GDS layers: M2 to M7 are layers 20 to 70, datatype 0, in the kit's
# layer map. A layer that the GDS lacks stops the script.
layers = [
    ("M2", 20, "#3b7dd8"),
    ("M3", 30, "#d84a3b"),
    ("M4", 40, "#3bb04a"),
    ("M5", 50, "#d8a03b"),
    ("M6", 60, "#8e44ad"),
    ("M7", 70, "#17a2b8"),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
layout = view.cellview(0).layout()
found = 0
for name, number, colour in layers:
    if layout.find_layer(number, 0) is None:
        stop(f"route_image: {name} ({number}/0) is not in {gds}")
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    found += 1
view.max_hier()
view.zoom_fit()
view.save_image(png, 1300, 1000)
print(f"route_image: {found} layers drawn into {png}")
