# Pin shapes on the drawing layers

# KLayout writes the block's pins on the pin purpose (datatype 251) of each
# metal. A top that reads the GDS connects only on drawing (datatype 0), so
# every pin shape that the drawing does not already cover is copied there.
# Run as: klayout -zz -rd source=IN.gds -rd target=OUT.gds -r gds_pins.py

import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for number in (19, 20, 30, 40, 50, 60, 70, 80, 90):
    pin_layer = layout.find_layer(number, 251)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, 0)
    pins = db.Region(top.begin_shapes_rec(pin_layer))
    drawn = db.Region(top.begin_shapes_rec(drawing_layer))
    missing = pins - drawn
    top.shapes(drawing_layer).insert(missing)
    copied += missing.count()
    print(f"Pins: layer {number}: {pins.count()} pin shapes, {missing.count()} pieces copied to drawing")

# drop the notch's placement blockage
# The DEF merge writes the placement blockage as a rectangle on layer 31/0,
# which is no layer of the kit, and it would stand in the notch of a top.
blockage_layer = layout.find_layer(31, 0)
removed = 0
if blockage_layer is not None:
    removed = top.shapes(blockage_layer).size()
    top.shapes(blockage_layer).clear()
print(f"Pins: {removed} placement blockage shapes removed from layer 31/0")

layout.write(target)
print(f"Pins: {copied} pieces copied, written to {target}")
