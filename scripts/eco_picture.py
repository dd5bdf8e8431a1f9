# Routed layout with the cells of a functional ECO marked, drawn by KLayout in batch mode:
#   klayout -zz -r scripts/eco_picture.py -rd gds=GDS -rd def=DEF -rd out=PNG -rd box="X0 Y0 X1 Y1" [-rd size="W H"]
import re

import klayout.db as db
import klayout.lay as lay

# ECO cells from the DEF's components
places = []
units = 1000
with open(globals()["def"]) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"\s*- eco_\S+ \S+ .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            places.append((int(match.group(1)) / units, int(match.group(2)) / units))
if not places:
    raise SystemExit(f"eco_picture: no ECO cell in {globals()['def']}")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# One cyan marker of 6 um a cell
marker_layer = layout.layer(252, 0)
for x, y in places:
    top.shapes(marker_layer).insert(db.DBox(x - 3, y - 3, x + 3, y + 3))

view.clear_layers()
shown = [((189, 4), "#404040", 0), ((126, 0), "#203040", 0), ((10, 0), "#306030", 0), ((30, 0), "#603030", 0),
         ((252, 0), "#00ffff", 1)]
for (layer, datatype), colour, solid in shown:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
width, height = (int(value) for value in globals().get("size", "1600 520").split())
view.zoom_box(db.DBox(*(float(value) for value in globals()["box"].split())))
view.save_image(out, width, height)
print(f"eco_picture: {len(places)} ECO cells marked in {out}")
