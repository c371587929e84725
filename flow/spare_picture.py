# Picture of a final GDS with the spare modules marked: run with klayout -zz -r, and -rd gds=GDS
# -rd spares=REPORT -rd png=PNG. Cells show as outlines, each spare module as a red box and each
# spare in use as a blue one.
import re
import sys

import pya

layout = pya.Layout()
layout.read(gds)  # noqa: F821 (given by -rd)
top = layout.top_cell()
modules_layer = layout.layer(250, 0)
used_layer = layout.layer(251, 0)

modules = {}
used = []
with open(spares) as report:  # noqa: F821
    for line in report:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            print(f"PICTURE FAIL unreadable line in the spare report: {line.strip()}")
            sys.exit(1)
        name, _, x, y, _, use = fields
        module = re.match(r"^(spare_m\d+)_", name).group(1)
        point = (float(x), float(y))
        modules.setdefault(module, []).append(point)
        if use == "used":
            used.append(point)
if not modules:
    print("PICTURE FAIL the spare report lists no spare")
    sys.exit(1)

# A module's box reaches 10 um beyond its cells, so that it shows at the die's scale
for points in modules.values():
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    top.shapes(modules_layer).insert(pya.DBox(min(xs) - 10, min(ys) - 10, max(xs) + 15, max(ys) + 13))
for x, y in used:
    top.shapes(used_layer).insert(pya.DBox(x - 2, y - 2, x + 6, y + 5))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
for layer, colour in ((modules_layer, 0xE02020), (used_layer, 0x2040F0)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-color", "#c8c8c8")
view.zoom_fit()
view.save_image(png, 1800, 1150)  # noqa: F821
print(f"PICTURE {len(modules)} spare modules, {len(used)} spares in use")
