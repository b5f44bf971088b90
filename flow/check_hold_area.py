import os
import re
import sys
from collections import Counter

from openroad import Design, Tech

# Hold repair names every buffer it inserts hold<N>, in the clock tree stage and after routing alike.
HOLD_BUFFER = re.compile(os.environ.get("HOLD_BUFFER_PATTERN", r"^hold\d+$"))

# Standard-cell area counts the logic, flops, inverters, buffers and clock tree cells. Fill, tap
# and antenna cells, memories, pads and bond pads are left out.
EXCLUDED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def main():
    limit_pct = float(os.environ["HOLD_AREA_LIMIT_PCT"])
    def_path = os.environ.get("CHECK_DEF", os.path.join(os.environ["RESULTS_DIR"], "6_final.def"))
    if not os.path.isfile(def_path):
        print(f"FAIL: no layout at {def_path}")
        sys.exit(1)

    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_count = 0
    cell_area = 0.0
    hold_area = 0.0
    hold_masters = Counter()
    failures = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        is_hold = bool(HOLD_BUFFER.match(inst.getName()))
        if not kind.startswith("CORE") or kind in EXCLUDED_TYPES:
            if is_hold:
                failures.append(f"{inst.getName()} is named as a hold buffer but is a {kind} cell ({master.getName()})")
            continue
        area = area_um2(master, dbu)
        cell_count += 1
        cell_area += area
        if is_hold:
            if master.isSequential() or len([term for term in master.getMTerms() if term.getSigType() == "SIGNAL"]) != 2:
                failures.append(f"{inst.getName()} is named as a hold buffer but is a {master.getName()}")
            hold_masters[master.getName()] += 1
            hold_area += area

    hold_count = sum(hold_masters.values())
    if cell_count == 0:
        failures.append(f"no standard cells in {def_path}")
    if hold_count == 0:
        failures.append(f"no cell matches the hold buffer pattern {HOLD_BUFFER.pattern}")

    share_pct = 100.0 * hold_area / cell_area if cell_area else float("nan")
    print(f"layout: {def_path}")
    print(f"standard cells: {cell_count}, {cell_area:.1f} um2")
    print(f"hold buffers: {hold_count}, {hold_area:.1f} um2")
    for name, count in sorted(hold_masters.items()):
        print(f"  {name}: {count}")
    print(f"hold buffer share: {share_pct:.3f}% (limit {limit_pct}%)")
    if not share_pct <= limit_pct:
        failures.append(f"hold buffers take {share_pct:.3f}% of the standard-cell area, above {limit_pct}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1 if failures else 0)


main()
