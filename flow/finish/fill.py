import os
import re
import sys
import time

import pya


def stop(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if not value:
        stop(f"give -rd {name}=PATH")
    return value


input_path = argument("input")
output_path = argument("output")
def_path = argument("def_path")
threads = int(globals().get("threads", 4))

for path in (input_path, def_path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        stop(f"cannot read {path}")

started = time.time()
layout = pya.Layout()
try:
    layout.read(input_path)
except RuntimeError as error:
    stop(f"cannot read {input_path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{input_path} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


# keep-out: a hard placement blockage with no instance in it
def keepout_boxes(path):
    blockages = []
    origins = []
    scale = None
    section = None
    placed = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
    blockage = re.compile(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "COMPONENTS":
                match = placed.search(line)
                if match:
                    origins.append((int(match.group(1)), int(match.group(2))))
            elif section == "BLOCKAGES" and "SOFT" not in line and "PARTIAL" not in line:
                match = blockage.search(line)
                if match:
                    blockages.append([int(value) for value in match.groups()])
    if scale is None:
        stop(f"no UNITS line in {path}")
    boxes = []
    for x0, y0, x1, y1 in blockages:
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in origins):
            boxes.append(pya.DBox(x0 / scale, y0 / scale, x1 / scale, y1 / scale))
    return boxes


keepouts = keepout_boxes(def_path)
if not keepouts:
    stop(f"no empty hard placement blockage (the keep-out) in {def_path}")
keepout = pya.Region()
for box in keepouts:
    print(f"fill: keep-out {box}")
    keepout.insert(box.to_itype(dbu))


def shapes(layer, datatype, depth=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    iterator = top.begin_shapes_rec(index)
    iterator.min_depth = depth
    return iterator


def region(specs):
    result = pya.Region()
    for layer, datatype in specs:
        iterator = shapes(layer, datatype)
        if iterator is not None:
            result.insert(iterator)
    return result


# inside of the seal ring, kept clear by the Activ spacing of rule Seal.b for every layer
SEAL_MARGIN = 4.9
seal = region([(39, 0)]).merged()
if seal.is_empty():
    stop(f"no seal ring (EdgeSeal) in {input_path}")
inside = seal.holes().sized(-units(SEAL_MARGIN))
if inside.is_empty():
    stop(f"the seal ring in {input_path} encloses nothing")

# cell outlines, without the die's own
outline_shapes = shapes(189, 4, depth=1)
if outline_shapes is None:
    stop(f"no cell outlines (prBoundary) in {input_path}")
boundaries = pya.Region(outline_shapes)
boundaries.merged_semantics = False
outlines = boundaries.merged()
# macros and pad cells are taller than a few rows
blocks = boundaries.with_bbox_height(units(10.0), None, False).merged()

FILL = 22

# front end: the fill stays outside every cell, with spacings by rules AFil.c, c1, d, e, i, GFil.d, e, f
# and Pad.d1R
FEOL_SPACING = {0.0: [(1, 23), (5, 23)], 1.1: [(1, 0), (1, 20), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0),
                                              (31, 0), (32, 0), (26, 0)],
                1.5: [(46, 21)]}
PAD_SPACING = 11.2

# a cell's front-end shapes may reach past its outline, so the outline is widened by the largest reach
outline_layer = layout.find_layer(189, 4)
outlined = [cell.cell_index() for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and not cell.shapes(outline_layer).is_empty()]
overhang = 0
for index in outlined:
    cell = layout.cell(index)
    edge = cell.bbox(outline_layer)
    for specs in FEOL_SPACING.values():
        for layer, datatype in specs:
            found = layout.find_layer(layer, datatype)
            if found is None or cell.bbox(found).empty():
                continue
            reach = cell.bbox(found)
            overhang = max(overhang, edge.left - reach.left, reach.right - edge.right,
                           edge.bottom - reach.bottom, reach.top - edge.top)
clearance = overhang + units(max(FEOL_SPACING))
print(f"fill: front-end fill keeps {clearance * dbu:g} um from cell outlines")

room = inside - outlines.sized(clearance) - keepout
room -= region([(41, 0)]).sized(units(PAD_SPACING))
for microns, specs in FEOL_SPACING.items():
    loose = pya.Region()
    for layer, datatype in specs:
        iterator = shapes(layer, datatype)
        if iterator is not None:
            iterator.unselect_cells(outlined)
            loose.insert(iterator)
    room -= loose.sized(units(microns))
print(f"fill: front-end room {room.area() * dbu * dbu:.0f} um2, {time.time() - started:.0f} s")


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box).to_itype(dbu))
    return cell


def fill(room, passes):
    for cell, pitch, *offset in passes:
        if room.is_empty():
            break
        footprint = cell.bbox()
        step = units(pitch)
        margin = step - max(footprint.width(), footprint.height())
        shift = units(offset[0]) if offset else 0
        rest = pya.Region()
        top.fill_region(room, cell.cell_index(), footprint, pya.Vector(step, 0), pya.Vector(0, step),
                        pya.Point(shift, shift), rest, pya.Vector(margin, margin), None)
        room = rest


def placed(cell):
    return sum(parent.child_inst().cell_inst.size() for parent in cell.each_parent_inst())


# each Activ square sits inside a GatPoly square that overlaps it by the end cap of rule GFil.j,
# because the room outside the cells is too small for the two side by side
feol_passes = []
for activ_size, pitch in ((4.4, 5.6), (1.6, 2.8)):
    overlap = 0.2
    poly_size = activ_size + 2 * overlap
    feol_passes.append((fill_cell(f"FILL_FEOL_{activ_size:g}",
                                  [((5, FILL), (0, 0, poly_size, poly_size)),
                                   ((1, FILL), (overlap, overlap, overlap + activ_size, overlap + activ_size))]),
                        pitch))
fill(room, feol_passes)
print(f"fill: front end {sum(placed(cell) for cell, pitch in feol_passes)} squares, {time.time() - started:.0f} s")

# metal: fill over standard cells, not over macros and pads, spacings by rules MFil.b, c, d; the top
# metals are dense enough from the supply grid and the pads, and their rules have no window
METAL_SPACING = {"Metal1": 0.45, "Metal2": 0.45, "Metal3": 0.5, "Metal4": 0.5, "Metal5": 0.5}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
# the lower two layers take squares only 0.45 um apart, since their global minimum is close; the upper
# ones stay sparser to keep under the global maximum
DENSE_PASSES = [(3.3, 3.75), (1.05, 1.5)]
# With offset_passes=1 (the two-lane part, flow/parts.mk) the small squares of the lower two layers
# take a second pass on a grid shifted by half its pitch, into the room that the first grid missed.
if globals().get("offset_passes", "0") == "1":
    DENSE_PASSES = DENSE_PASSES + [(1.05, 1.5, 0.75)]
    print("fill: a second pass of small squares on Metal1 and Metal2, shifted by half a pitch")
SPARSE_PASSES = [(3.0, 3.75), (1.0, 1.5)]
METAL_PASSES = {"Metal1": DENSE_PASSES, "Metal2": DENSE_PASSES, "Metal3": SPARSE_PASSES, "Metal4": SPARSE_PASSES,
                "Metal5": SPARSE_PASSES}

TILE = 300.0
BORDER = 5.0

processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_size(TILE, TILE)
processor.tile_origin(0.0, 0.0)
processor.tile_border(BORDER, BORDER)
# the processor keeps references only, so every input stays alive in this list
inputs = [inside - keepout - blocks]
processor.input("room", inputs[0])


# the layout must not change while the tiles are read, so each tile's room is kept and filled after
class Rooms(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = []

    def put(self, ix, iy, tile, room, dbu, clip):
        self.tiles.append(room.dup())


def add_input(name, specs):
    terms = []
    for layer, datatype in specs:
        iterator = shapes(layer, datatype)
        if iterator is not None:
            inputs.append(iterator)
            processor.input(f"{name}_{layer}_{datatype}", iterator)
            terms.append(f"{name}_{layer}_{datatype}")
    return " + ".join(terms)


rooms = {}
for metal, layer in METALS.items():
    rooms[metal] = Rooms()
    processor.output(metal, rooms[metal])
    drawn = add_input(metal, [(layer, 0), (layer, 2)])
    if not drawn:
        stop(f"no {metal} in {input_path}")
    blocked = add_input(metal, [(layer, 23), (layer, 24), (160, 0)])
    trans = add_input(metal, [(26, 0)])
    script = f"var free = room - ({drawn}).sized({units(METAL_SPACING[metal])})"
    if blocked:
        script += f" - ({blocked})"
    if trans:
        script += f" - ({trans}).sized({units(1.0)})"
    processor.queue(f"{script}; _output({metal}, free & _tile)")

processor.execute("metal fill")
print(f"fill: metal rooms found, {time.time() - started:.0f} s")

for metal, layer in METALS.items():
    cells = {}
    passes = []
    for size, pitch, *offset in METAL_PASSES[metal]:
        name = f"FILL_{metal}_{size:g}"
        if name not in cells:
            cells[name] = fill_cell(name, [((layer, FILL), (0, 0, size, size))])
        passes.append((cells[name], pitch, *offset))
    for room in rooms[metal].tiles:
        fill(room, passes)
    print(f"fill: {metal} {sum(placed(cell) for cell in cells.values())} shapes, {time.time() - started:.0f} s")

try:
    layout.write(output_path)
except RuntimeError as error:
    stop(f"cannot write {output_path}: {error}")
print(f"fill: wrote {output_path} in {time.time() - started:.0f} s")
