# Stream the final DEF of kauri_sched to GDS with KLayout.
#
# Run as: klayout -zz -r scripts/stream_gds.py -rd def_file=FILE -rd gds_file=FILE
# The standard cells take their layout from the kit's GDS. The SRAM macros
# have no GDS in the kit, so they stay as abstract cells built from their LEF
# (outline, pins and pin labels), and the sign-off reads them as black boxes.

import json
import os
import sys

import pya

# Platform, found as the flow's configuration finds it
candidates = [
    os.environ.get("ASAP7_PLATFORM", ""),
    os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else "",
    "/opt/orfs/flow/platforms/asap7",
]
platform = next((path for path in candidates if path and os.path.isdir(path)), None)
if platform is None:
    sys.exit("stream_gds: ASAP7 platform not found; set ASAP7_PLATFORM or FLOW_HOME")

flavours = ["L", "SL", "R"]
design = json.load(open("design.json"))
top_name = design["top"]
macros = set(design["macros"])

# LEF and DEF reading
# The LEF files are named by absolute path. Paths in the kit's technology file
# count from the DEF's folder, and a DEF streamed from elsewhere would lose its
# vias with no more than a warning. Macros are drawn from their LEF even where
# it names a foreign GDS cell, which the kit does not ship for the SRAMs.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in sorted(macros)]
)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: {def_file} has no cell {top_name}")

# Cell layouts
# Every cell read from LEF is emptied and filled again from the kit's GDS,
# except vias and the macros.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name in macros:
        continue
    cell.clear()

for vt in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Output
# Only the design's own tree is written, so cells of the kit that it does not
# place are left out.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"stream_gds: error: {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream_gds: error: {cell.name} is not placed in {top_name}")
        errors += 1
abstracts = sorted(cell.name for cell in output.each_cell() if cell.name in macros)
print(f"stream_gds: {output.cells()} cells, abstract macros: {' '.join(abstracts)}")
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"stream_gds: wrote {gds_file}")
