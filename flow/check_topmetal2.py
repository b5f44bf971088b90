import os
import sys

from openroad import Design, Tech

LAYER = "TopMetal2"
WIDE_UM = 5.0
PARALLEL_UM = 50.0
SPACING_UM = 5.0


def supply_rectangles(block, layer_name):
    rectangles = []
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer_name:
                    continue
                rectangles.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rectangles


def run_and_gap(first, second):
    # parallel run along the axis where the two overlap, gap across the other
    x_overlap = min(first[3], second[3]) - max(first[1], second[1])
    y_overlap = min(first[4], second[4]) - max(first[2], second[2])
    x_gap = max(first[1], second[1]) - min(first[3], second[3])
    y_gap = max(first[2], second[2]) - min(first[4], second[4])
    if x_overlap > 0 and y_gap >= 0:
        return x_overlap, y_gap
    if y_overlap > 0 and x_gap >= 0:
        return y_overlap, x_gap
    return 0, None


def main():
    def_path = os.environ.get("CHECK_DEF", os.path.join(os.environ["RESULTS_DIR"], "3_place.def"))
    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    unit = block.getDbUnitsPerMicron()

    rectangles = supply_rectangles(block, LAYER)
    if not rectangles:
        print(f"FAIL no supply shapes on {LAYER} in {def_path}")
        sys.exit(1)

    wide = [box for box in rectangles if min(box[3] - box[1], box[4] - box[2]) > WIDE_UM * unit]
    faults = []
    for index, first in enumerate(rectangles):
        for second in rectangles[index + 1:]:
            if first not in wide and second not in wide:
                continue
            run, gap = run_and_gap(first, second)
            if gap is None or gap == 0:
                continue
            if run > PARALLEL_UM * unit and gap < SPACING_UM * unit:
                faults.append(f"{first[0]} and {second[0]} at ({first[1] / unit:.1f}, {first[2] / unit:.1f}) "
                              f"and ({second[1] / unit:.1f}, {second[2] / unit:.1f}): gap {gap / unit:.2f} um "
                              f"over {run / unit:.1f} um")

    print(f"{LAYER}: {len(rectangles)} supply shapes, {len(wide)} wider than {WIDE_UM} um")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{LAYER} spacing check: {len(faults)} findings" if faults else f"{LAYER} spacing check: passed")
    sys.exit(1 if faults else 0)


main()
