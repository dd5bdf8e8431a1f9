# Routed layout with its spare groups marked, or with -rd eco=1 the cells of a functional ECO, drawn by KLayout in
# batch mode:
#   klayout -zz -r scripts/spare_picture.py -rd gds=GDS -rd def=DEF -rd out=PNG [-rd box="X0 Y0 X1 Y1" -rd size="W H"]
import re

import klayout.db as db
import klayout.lay as lay

# Spare cells, or ECO cells, from the DEF's components
eco = globals().get("eco") == "1"
places = {}
units = 1000
with open(globals()["def"]) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if eco:
            match = re.match(r"\s*- (eco_\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                name, x, y = match.groups()
                places[(name, "e")] = [(int(x) / units, int(y) / units)]
            continue
        match = re.match(r"\s*- (spare_([gf])\d+)_\S+ (\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            group, kind, master, x, y = match.groups()
            places.setdefault((group, kind), []).append((int(x) / units, int(y) / units))
if eco and not places:
    raise SystemExit(f"spare_picture: no ECO cell in {globals()['def']}")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# One marker of 12 um a group: gate groups in yellow, flop groups in red. ECO cells get 6 um in cyan.
marker_layers = {"g": layout.layer(250, 0), "f": layout.layer(251, 0), "e": layout.layer(252, 0)}
for (group, kind), points in places.items():
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    half = 3 if kind == "e" else 6
    top.shapes(marker_layers[kind]).insert(db.DBox(x - half, y - half, x + half, y + half))

view.clear_layers()
shown = [((189, 4), "#404040", 0), ((126, 0), "#203040", 0), ((10, 0), "#306030", 0), ((30, 0), "#603030", 0),
         ((250, 0), "#ffff00", 1), ((251, 0), "#ff2020", 1), ((252, 0), "#00ffff", 1)]
for (layer, datatype), colour, solid in shown:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
width, height = (int(value) for value in globals().get("size", "1600 960").split())
if "box" in globals():
    view.zoom_box(db.DBox(*(float(value) for value in globals()["box"].split())))
else:
    view.zoom_fit()
view.save_image(out, width, height)
if eco:
    print(f"spare_picture: {len(places)} ECO cells marked in {out}")
else:
    print(f"spare_picture: {len([k for k in places if k[1] == 'g'])} gate groups,"
          f" {len([k for k in places if k[1] == 'f'])} flop groups marked in {out}")
