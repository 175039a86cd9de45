#!/usr/bin/env python3
# Typhoon-ACQ layout picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: gds_picture.py GDS LAYER_PROPERTIES PNG [MACRO_LEF...]")
gds, properties, png = sys.argv[1:4]

# The SRAMs are empty cells in the GDS, so their outlines come from the SIZE
# of their LEFs.
sizes = {}
for path in sys.argv[4:]:
    text = open(path).read()
    # A MACRO line alone on its line, not the property definitions' "MACRO width INTEGER ;"
    found = re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not found:
        sys.exit(f"gds_picture: no MACRO with a SIZE in {path}")
    for name, width, height in found:
        sizes[name] = (float(width), float(height))

# Draw the top cell with the platform's layer colours, cells shown to their
# full depth, on a white background.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
layout = view.cellview(0).layout()
outline = layout.layer(235, 0)
for name, (width, height) in sizes.items():
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds_picture: the GDS has no cell {name}")
    if cell.bbox().empty():
        cell.shapes(outline).insert(db.DBox(0, 0, width, height))
view.max_hier()
view.zoom_fit()

# Draw M3, M5 and M7 only, in solid colours, so that the macros, the routing
# and the free M7 bands show at this scale.
colours = {"30/0": 0xd8e6c8, "50/0": 0xf0c8b8, "70/0": 0x303060, "235/0": 0x000000}
for layer in view.each_layer():
    name = layer.source.split("@")[0].strip()
    if name in colours:
        layer.visible = True
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 1 if name == "235/0" else 0
    else:
        layer.visible = False

view.save_image(png, 900, 760)
print(f"picture: wrote {png}")
