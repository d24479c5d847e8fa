# Layout view read back

import os
import re
import sys

import klayout.db as db

views = os.environ.get("HWP_VIEWS_DIR") or "build/hwp/base/views"
die_width = 355.536
die_height = 213.300
site = 0.054
row = 0.270
passed = 0
failed = 0


def check(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name}: {detail}", flush=True)
    else:
        failed += 1
        print(f"FAIL {name}: {detail}", flush=True)


def finish():
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


# read the layer names from the kit's layer properties
names = {}
properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
if os.path.exists(properties):
    text = open(properties).read()
    for match in re.finditer(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@\d+</source>", text):
        names[(int(match.group(2)), int(match.group(3)))] = " ".join(match.group(1).split()[3:])

# read the layout
path = os.path.join(views, "hwp.gds")
if not os.path.exists(path):
    check("gds", False, f"no {path}")
    finish()
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
print(f"GDS: {path}, {os.path.getsize(path)} bytes, {layout.cells()} cells, database unit {layout.dbu} um", flush=True)
check("top_cell", tops == ["hwp"], f"top cells {tops}")
if not tops:
    finish()
top = layout.top_cell()

# compare the outline with the die box
box = top.dbbox()
check("bounding_box", abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
      and abs(box.width() - die_width) < 1e-3 and abs(box.height() - die_height) < 1e-3,
      f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um against {die_width} x {die_height} um")

# list the layers present, with the extent of each
present = {}
for index in layout.layer_indexes():
    extent = top.dbbox_per_layer(index)
    if extent.empty():
        continue
    info = layout.get_info(index)
    present[(info.layer, info.datatype)] = (index, extent)
for key in sorted(present):
    index, extent = present[key]
    name = names.get(key, "not in the kit's layer list")
    print(f"GDS: layer {key[0]:3d}/{key[1]:<3d} {name:22s} ({extent.left:8.3f}, {extent.bottom:8.3f}) to ({extent.right:8.3f}, {extent.top:8.3f})", flush=True)
metals = [(number, 0) for number in (19, 20, 30, 40, 50, 60, 70, 80, 90)]
check("metals", all(key in present for key in metals),
      f"drawing of M1 to M9 present; absent: {[key for key in metals if key not in present]}")
unknown = [f"{key[0]}/{key[1]}" for key in sorted(present) if key not in names]
print(f"GDS: layers not in the kit's layer list: {unknown}", flush=True)

# Nothing but the die area may enter the notch. A shape's depth is the
# distance from its farthest point in the notch to the nearer notch edge.
notch_x = round(die_width / 2.0 / site) * site
notch_y = round(die_height / 2.0 / row) * row
notch = db.DBox(notch_x, notch_y, die_width, die_height)
intruders = []
for key, (index, extent) in sorted(present.items()):
    if key[0] == 235:
        continue
    shapes = top.begin_shapes_rec_overlapping(index, notch.to_itype(layout.dbu).enlarged(-1, -1))
    count = 0
    depth = 0.0
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
        count += 1
        depth = max(depth, min(min(box.right, die_width) - notch_x, min(box.top, die_height) - notch_y))
        shapes.next()
    if count:
        intruders.append(f"{key[0]}/{key[1]} {count} shapes, {depth * 1000:.0f} nm deep")
        print(f"GDS: layer {key[0]}/{key[1]} enters the notch with {count} shapes, at most {depth * 1000:.0f} nm deep", flush=True)
check("notch", not intruders, f"no shape in the notch from ({notch_x:.3f}, {notch_y:.3f}); entering: {intruders}")

# check a label for every port, on the label purpose of its metal
metal_numbers = {f"M{level}": number for level, number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), 1)}
order = os.path.join(views, "hwp_pins.tsv")
expected = {}
if os.path.exists(order):
    with open(order) as handle:
        next(handle)
        for line in handle:
            edge, along, layer, port = line.rstrip("\n").split("\t")
            expected[port] = metal_numbers[layer]
labels = {}
for key, (index, extent) in present.items():
    if key[1] != 2:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text_string, set()).add(key[0])
wrong = [port for port, number in expected.items() if number not in labels.get(port, set())]
check("labels", expected and not wrong,
      f"{len(expected)} ports of hwp_pins.tsv labelled on their metal; unlabelled or elsewhere: {wrong[:4]}")
check("supply_labels", "VDD" in labels and "VSS" in labels, f"supply labels on layers VDD {sorted(labels.get('VDD', []))}, VSS {sorted(labels.get('VSS', []))}")

# list the cells without geometry
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
check("empty_cells", all(name.startswith("fake") for name in empty),
      f"cells without geometry, allowed for the abstract macros only: {empty}")
finish()
