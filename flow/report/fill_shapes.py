import os
import sys

import pya

FILL = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def stop(message):
    print(f"fill shapes: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("gds_path", "output"):
    if not globals().get(name):
        stop(f"give -rd {name}=PATH")
if not os.path.isfile(gds_path):
    stop(f"cannot read {gds_path}")

layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    stop(f"cannot read {gds_path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{gds_path} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu

# one line a square, in microns, for the place and route database
with open(output, "w") as listing:
    for metal, number in METALS.items():
        index = layout.find_layer(number, FILL)
        if index is None:
            stop(f"no {metal} fill ({number}/{FILL}) in {gds_path}")
        count = 0
        area = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if not shape.is_box():
                stop(f"{metal} fill shape {shape} is not a rectangle")
            box = shape.box.transformed(iterator.trans())
            listing.write(f"{metal} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
            count += 1
            area += box.area()
            iterator.next()
        if count == 0:
            stop(f"no {metal} fill in {gds_path}")
        print(f"fill shapes: {metal} {count} squares, {area * dbu * dbu:.0f} um2")
print(f"fill shapes: wrote {output}")
