import os
import re
import sys

import pya

# INPUTS
# Run with klayout -zz -r flow/gds.py -rd def=FILE -rd gds=FILE -rd lefs="A B" -rd cells="C D" -rd tech=LYT
def_file = globals()["def"]
out_file = globals()["gds"]
lef_files = lefs.split()
cell_files = cells.split()

# LAYOUT FROM THE DEF
# LEF paths are given whole, since the technology file would count them from the DEF's folder and the
# vias would then be lost with a warning only.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each abstract cell that the LEFs define is replaced by its layout from the kit's GDS.
abstract = set()
for path in lef_files:
    with open(path) as lef:
        abstract.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
replaced = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        if source.name not in abstract:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used & abstract if name not in replaced)
if missing:
    sys.exit("no layout for " + " ".join(missing))

# PINS
# The DEF's pin shapes land on datatype 16 alone. A copy on the drawing datatype 20 makes them metal
# for the rule deck and for wires that end on them.
for layer_number in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(layer_number, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer_number, 20)
    top.shapes(drawing).insert(top.shapes(pins))

layout.write(out_file)
print(f"GDS {out_file}: {len(replaced)} cells from the kit, top {top.name}")
