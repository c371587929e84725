# Masks that differ between two GDS files of the same block: run with klayout -zz -r, and
# -rd before=A.gds -rd after=B.gds -rd report=FILE. Library cells are compared as placements
# (name and transformation); everything drawn in the top cell or in its via cells is compared as
# flat shapes, layer by layer. Exits 1 if the placements differ or a file can't be read.
import sys

import pya

MASKS = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (81, 4): "areaid.standardc",
}


def is_library_cell(cell):
    return cell.name.startswith("sky130_")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    placements = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if is_library_cell(cell):
            placements.add((cell.name, str(instance.cplx_trans)))
    return layout, top, placements


def drawn(layout, top, layer_index):
    iterator = pya.RecursiveShapeIterator(layout, top, layer_index)
    library = [c.cell_index() for c in layout.each_cell() if is_library_cell(c)]
    if library:
        iterator.unselect_cells(library)
    return pya.Region(iterator)


try:
    layout_a, top_a, placements_a = read(before)  # noqa: F821 (given by -rd)
    layout_b, top_b, placements_b = read(after)  # noqa: F821
except Exception as error:
    print(f"MASKS FAIL cannot read the layouts: {error}")
    sys.exit(1)

keys = set()
for layout in (layout_a, layout_b):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

lines = []
changed = []
for key in sorted(keys):
    regions = []
    for layout, top in ((layout_a, top_a), (layout_b, top_b)):
        index = layout.find_layer(key[0], key[1])
        regions.append(pya.Region() if index is None else drawn(layout, top, index))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layout_a.dbu * layout_a.dbu
    name = MASKS.get(key, f"{key[0]}/{key[1]}")
    kind = "mask" if key in MASKS else "marker"
    state = "changed" if not difference.is_empty() else "same"
    lines.append(f"{name} {key[0]}/{key[1]} {kind} {state} {area:.3f}")
    if state == "changed" and kind == "mask":
        changed.append(name)

placements_same = placements_a == placements_b
with open(report, "w") as out:  # noqa: F821
    out.write("# layer gds kind state xor_area_um2\n")
    out.write("\n".join(lines) + "\n")
    out.write(f"library_placements {'same' if placements_same else 'changed'} {len(placements_a)} {len(placements_b)}\n")
    out.write(f"masks_changed {len(changed)} {' '.join(changed)}\n")
print(f"MASKS {len(changed)} changed: {' '.join(changed)}; library placements {'same' if placements_same else 'changed'}")
sys.exit(0 if placements_same else 1)
