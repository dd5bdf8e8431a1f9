# Routed DEF to GDS with the kit's cell and SRAM layouts, run as:
# klayout -zz -r gds.py -rd def=DEF -rd out=GDS -rd lyt=RUN_LYT -rd lefs="LEF..." -rd layouts="GDS..."

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Run-time technology
# Every path in it is absolute, because KLayout finds LEF files relative to the DEF's folder otherwise and
# the vias are then lost with no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts.split()]
lefdef.macro_resolution_mode = 2
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_all_layers = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
options.lefdef_config = lefdef
technology.load_layout_options = options
technology.name = "sg13g2_run"
technology.base_path = os.path.dirname(os.path.abspath(lyt))
os.makedirs(os.path.dirname(os.path.abspath(lyt)), exist_ok=True)
technology.save(lyt)

layout = pya.Layout()
layout.read(os.path.abspath(vars()["def"]), options)
top = layout.top_cell()

# Cells without a layout
# A master that the merged files lack would stream as an empty cell.
empty = set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.bbox().empty():
        empty.add(child.name)
if empty:
    print("gds: cells without a layout: " + ", ".join(sorted(empty)))
    sys.exit(1)

# Duplicate layouts
# A partition's GDS carries its own copies of the kit's SRAM and cell layouts, which the reader keeps
# under new names (NAME$1). A copy that equals the original, shape for shape and instance for
# instance, has its instances pointed at the original and is dropped. Two kit SRAMs can hold leaf
# cells of one name that differ, so a copy that differs is kept.
originals = {}
kept = 0
for index in layout.each_cell_top_down():
    copy = layout.cell(index)
    match = re.fullmatch(r"(.+)\$\d+", copy.name)
    original = layout.cell(match.group(1)) if match else None
    if original is None:
        continue
    if pya.LayoutDiff().compare(original, copy, pya.LayoutDiff.SmartCellMapping):
        originals[index] = original.cell_index()
    else:
        kept += 1

for cell in layout.each_cell():
    if cell.cell_index() in originals:
        continue
    for instance in list(cell.each_inst()):
        if instance.cell_index in originals:
            instance.cell_index = originals[instance.cell_index]

for index in originals:
    if layout.is_valid_cell_index(index):
        layout.prune_cell(index, -1)
duplicates = len(originals)
print("gds: %d duplicate layouts merged into their originals, %d that differ kept" % (duplicates, kept))

vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    print("gds: the layout has no vias")
    sys.exit(1)

unnumbered = [str(layout.get_info(layer)) for layer in layout.layer_indexes() if layout.get_info(layer).layer < 0]
if unnumbered:
    print("gds: layers without a GDS number: " + ", ".join(unnumbered))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: wrote %s, top cell %s, %d cells, %d via cells" % (out, top.name, layout.cells(), len(vias)))
