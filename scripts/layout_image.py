# Placement map of a kauri_sched DEF, one colour per unit:
# klayout -zz -r scripts/layout_image.py -rd layout=X.def -rd png=X.png
import glob
import os
import re
import sys

import pya


def stop(message):
    # KLayout ends a script that raises SystemExit with a message with exit
    # code 0, so a failure is written out and ends with code 1 here.
    sys.stderr.write(message + "\n")
    sys.exit(1)

platform = ""
for candidate in (os.environ.get("ASAP7_PLATFORM", ""),
                  os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"),
                  "/opt/orfs/flow/platforms/asap7"):
    if candidate and os.path.isdir(candidate):
        platform = candidate
        break
if not platform:
    stop("ASAP7 platform not found")

# Cell sizes from the LEF views
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# Units by instance name, first match wins
units = [
    ("macro", None, 0x404040),
    ("lookup", r"^channel[01][./]lookup", 0x4f81bd),
    ("intake", r"^channel[01][./]intake", 0x8064a2),
    ("queue", r"^channel[01][./]queue", 0xf79646),
    ("pick and banks", r"^channel[01][./](pick|banks|entry_)", 0xc0504d),
    ("completions", r"^channel[01][./]completions", 0x9bbb59),
    ("other channel logic", r"^channel[01]", 0xe6b9b8),
    ("miss buffer", r"^misses", 0x4bacc6),
    ("APB and crossing", r"^(apb|crossing)", 0xffd700),
    ("taps", r"^TAP", 0xd9d9d9),
    ("buffers and glue", r".", 0xa6a6a6),
]

drawing = pya.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("placement")
layers = [drawing.layer(index, 0) for index in range(len(units))]

scale = 1000.0
in_components = False
with open(layout) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            outline = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = float(x) / scale
            y = float(y) / scale
            name = name.replace("\\", "")
            if master.startswith("fake"):
                index = 0
            else:
                index = next(i for i, (_, pattern, _) in enumerate(units)
                             if pattern and re.search(pattern, name))
            top.shapes(layers[index]).insert(pya.DBox(x, y, x + width, y + height))

outline_layer = drawing.layer(len(units), 0)
corners = [outline.p1, pya.DPoint(outline.right, outline.bottom), outline.p2,
           pya.DPoint(outline.left, outline.top), outline.p1]
top.shapes(outline_layer).insert(pya.DPath(corners, 0.6))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
for index, (label, _, colour) in enumerate(units):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.name = label
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"{len(units)}/0@1"
properties.frame_color = 0x000000
properties.fill_color = 0x000000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1300, 1000)
