import re
import sys

import pya

# drawing, pin and fill shapes; boundary and blockage markers are not metal
PHYSICAL_DATATYPES = {0, 2, 22}
TOP_METAL2 = 134


def keepout_box(def_path):
    """The core's north-east corner blockage, the keep-out, from the DEF's placement blockages."""
    with open(def_path) as layout:
        text = layout.read()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if unit is None:
        raise ValueError(f"no UNITS line in {def_path}")
    boxes = [tuple(int(value) for value in match.groups())
             for match in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    if not boxes:
        raise ValueError(f"no hard placement blockage in {def_path}")
    x0, y0, x1, y1 = max(boxes, key=lambda box: box[2] + box[3])
    scale = float(unit.group(1))
    return pya.DBox(x0 / scale, y0 / scale, x1 / scale, y1 / scale)


def main():
    box = keepout_box(def_path)
    print(f"keep-out {box}")
    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    inner = pya.Region(box.to_itype(layout.dbu))
    findings = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype not in PHYSICAL_DATATYPES:
            continue
        inside = pya.Region(top.begin_shapes_rec_overlapping(index, box.to_itype(layout.dbu))) & inner
        if inside.is_empty():
            continue
        area = inside.area() * layout.dbu ** 2
        line = f"{info.layer}/{info.datatype}: {inside.count()} shapes, {area:.2f} um2 inside"
        print(line)
        if info.layer != TOP_METAL2:
            findings.append(line)
    for finding in findings:
        print(f"FAIL {finding}")
    print(f"keep-out check: {len(findings)} findings" if findings else "keep-out check: passed")
    sys.exit(1 if findings else 0)


try:
    main()
except (OSError, RuntimeError, ValueError) as error:
    print(f"FAIL {error}")
    sys.exit(1)
