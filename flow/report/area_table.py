"""Standard-cell area by class at each stage of the layout, from synthesis to the routed layout.

Reads one dump per stage (flow/report/area_dump.tcl: name, master, type, width, height,
sequential, reference) and writes three tables:
  1. area and count by class at each stage;
  2. what each step added, removed and resized, by class;
  3. area by module at synthesis and in the last stage, largest first.

Standard-cell area is counted as make final-check counts it: every core cell but the spacers
(fill and decap). Memories, pads, bond pads and pad fillers are listed apart.

A class follows the cell's master and its origin. Cells that synthesis wrote keep their class
(flops, clock gates, logic by drive strength, buffers and inverters) through every stage, so that
their resizing shows as growth of that class; the scan swap shows so, as the flops' growth at the
floorplan. Cells that a step of the layout adds are classed by
that step: the step is the first stage whose database holds the name, and the name's prefix says
which repair made it (hold<N> hold repair, clkbuf_/clkload clock trees).

Modules: a flop or memory keeps its hierarchical name; a cell without one (synthesized logic,
repair buffers) is given the module of the cell that drives its first input, followed back until a
named cell is reached; a tie cell takes its load's. So logic counts toward the module whose
registers feed it.

Any unreadable line, missing stage, unknown master type or cell that fits no class fails the run.
"""

import argparse
import collections
import re
import sys

STEP_NAMES = {
    "1_synth": "synthesis",
    "2_1_floorplan": "floorplan: tie cells, synthesis buffers removed, scan swap",
    "2_floorplan": "floorplan: macros, taps, power grid",
    "3_3_place_gp": "global placement and scan stitch",
    "3_4_place_resized": "design repair at placement",
    "3_place": "detailed placement",
    "4_1_cts": "clock trees, timing repair after the trees",
    "4_cts": "clock trees written",
    "5_1_grt": "global route: design and timing repair",
    "5_2_route": "detailed route: timing repair on routed wires",
    "6_final": "fill cells and final layout",
}

# Class of a cell that a step adds, by the step (first stage that holds its name).
ADDED_BY_STEP = {
    "2_1_floorplan": "added at floorplan",
    "2_floorplan": "added at floorplan",
    "3_3_place_gp": "added at global placement",
    "3_4_place_resized": "design repair at placement",
    "3_place": "added at detailed placement",
    "4_1_cts": "timing repair after clock trees",
    "4_cts": "timing repair after clock trees",
    "5_1_grt": "repair at global route",
    "5_2_route": "timing repair after routing",
    "6_final": "added at final",
}

HOLD_NAME = re.compile(r"^hold\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clknet_|clk_link_|cts_)")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
DRIVE = re.compile(r"_(\d+)$")
SYNC_NAME = re.compile(r"(^|\.)u_\w*sync\w*\.")

EXCLUDED = {"BLOCK": "memories", "COVER": "pads and bond pads", "PAD": "pads and bond pads",
            "PAD_INPUT": "pads and bond pads", "PAD_OUTPUT": "pads and bond pads",
            "PAD_INOUT": "pads and bond pads", "PAD_POWER": "pads and bond pads",
            "PAD_SPACER": "pads and bond pads", "CORE_SPACER": "fill and decap (not counted)"}
COUNTED_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_WELLTAP", "CORE_ANTENNACELL"}

CLASS_ORDER = [
    "scan flops", "plain flops", "latches", "clock gates", "synchronizer flops",
    "logic, drive 1", "logic, drive 2", "logic, drive 4 and up",
    "buffers and inverters from synthesis",
    "design repair at placement: buffers", "timing repair after clock trees: buffers",
    "timing repair after clock trees: logic", "repair at global route: buffers",
    "repair at global route: logic", "timing repair after routing: buffers",
    "timing repair after routing: logic", "clock-tree cells", "hold buffers",
    "tie cells", "tap cells", "antenna cells",
]


class TableError(Exception):
    pass


def read_dump(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise TableError(f"{path}:{number}: {len(fields)} fields where 7 are written: {line!r}")
        name, master, kind, width, height, sequential, reference = fields
        try:
            area = float(width) * float(height)
        except ValueError:
            raise TableError(f"{path}:{number}: width or height is not a number: {line!r}")
        if sequential not in ("0", "1"):
            raise TableError(f"{path}:{number}: sequential flag {sequential!r}")
        if kind not in COUNTED_TYPES and kind not in EXCLUDED:
            raise TableError(f"{path}:{number}: master type {kind!r} of {master} is not known")
        cells[name] = (master, kind, area, sequential == "1", reference)
    if not cells:
        raise TableError(f"{path}: no instances")
    return cells


def classify(name, master, kind, sequential, origin):
    """Class of a counted cell, or None for an excluded one."""
    if kind in EXCLUDED:
        return None
    if kind == "CORE_WELLTAP":
        return "tap cells"
    if kind == "CORE_ANTENNACELL" or master.startswith("sg13g2_antenna"):
        return "antenna cells"
    if master in ("sg13g2_tiehi", "sg13g2_tielo") or kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie cells"
    if HOLD_NAME.match(name):
        return "hold buffers"
    if CLOCK_NAME.match(name):
        return "clock-tree cells"
    if "gcp" in master:
        return "clock gates"
    if sequential:
        if SYNC_NAME.search(name):
            return "synchronizer flops"
        if master.startswith("sg13g2_sdf"):
            return "scan flops"
        if master.startswith("sg13g2_df"):
            return "plain flops"
        if master.startswith("sg13g2_dl"):
            return "latches"
        raise TableError(f"{name}: sequential master {master} fits no class")
    if origin == "1_synth":
        if BUFFER_MASTER.match(master):
            return "buffers and inverters from synthesis"
        drive = DRIVE.search(master)
        if not drive:
            raise TableError(f"{name}: master {master} has no drive strength")
        strength = int(drive.group(1))
        return "logic, drive 1" if strength == 1 else "logic, drive 2" if strength == 2 else "logic, drive 4 and up"
    step = ADDED_BY_STEP.get(origin)
    if step is None:
        raise TableError(f"{name}: first seen at stage {origin}, which has no step")
    return f"{step}: {'buffers' if BUFFER_MASTER.match(master) else 'logic'}"


def module_of(name, cells, memo, depth=0):
    if name in memo:
        return memo[name]
    if name.startswith("port:"):
        result = "ports"
    elif name == "-" or name not in cells:
        result = "unconnected"
    elif "." in name:
        parts = name.split(".")
        result = parts[1] if parts[0] == "u_core" and len(parts) > 2 else parts[0]
        result = re.sub(r"\$.*$", "", result)
    elif depth > 200:
        result = "unresolved"
    else:
        memo[name] = "unresolved"  # a loop through the references ends here
        result = module_of(cells[name][4], cells, memo, depth + 1)
    memo[name] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part", required=True)
    parser.add_argument("--run", required=True, help="the run that made the databases, named in the table")
    parser.add_argument("--modules", type=int, default=15, help="modules listed")
    parser.add_argument("stages", nargs="+", help="STAGE=DUMP, in flow order")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        if "=" not in item:
            raise TableError(f"argument {item!r} is not STAGE=DUMP")
        stage, path = item.split("=", 1)
        if stage not in STEP_NAMES:
            raise TableError(f"stage {stage} is not a stage of the flow")
        stages.append((stage, read_dump(path)))
    if stages[0][0] != "1_synth":
        raise TableError("the first stage must be 1_synth")

    origin = {}
    classes = []  # per stage: name -> class
    for stage, cells in stages:
        for name in cells:
            origin.setdefault(name, stage)
        classes.append({name: classify(name, *cells[name][:2], cells[name][3], origin[name])
                        for name in cells})

    def totals(index):
        area = collections.Counter()
        count = collections.Counter()
        apart = collections.Counter()
        cells = stages[index][1]
        for name, cls in classes[index].items():
            if cls is None:
                apart[EXCLUDED[cells[name][1]]] += cells[name][2]
            else:
                area[cls] += cells[name][2]
                count[cls] += 1
        return area, count, apart

    out = []
    out.append(f"Standard-cell area by class, part {args.part}, {args.run}.")
    out.append("Written by flow/report/area_table.py from flow/report/area_dump.tcl (make area-table); not edited.")
    out.append("Standard cells are counted as make final-check counts them: every core cell but fill and decap.")
    out.append("")
    out.append("1. Area in um2 (and cells) by class at each stage")
    all_totals = [totals(i) for i in range(len(stages))]
    seen_classes = [c for c in CLASS_ORDER if any(t[0][c] for t in all_totals)]
    extra = sorted({c for t in all_totals for c in t[0]} - set(CLASS_ORDER))
    seen_classes += extra
    header = f"{'class':44s}" + "".join(f"{stage:>19s}" for stage, _ in stages)
    out.append(header)
    for cls in seen_classes:
        out.append(f"{cls:44s}" + "".join(f"{t[0][cls]:11.0f} ({t[1][cls]:5d})" for t in all_totals))
    out.append(f"{'standard cells':44s}" + "".join(f"{sum(t[0].values()):11.0f} ({sum(t[1].values()):5d})"
                                                    for t in all_totals))
    for what in ("memories", "fill and decap (not counted)"):
        out.append(f"{what:44s}" + "".join(f"{t[2][what]:11.0f}        " for t in all_totals))
    out.append("")
    out.append("Stages: " + "; ".join(f"{stage} {STEP_NAMES[stage]}" for stage, _ in stages))
    out.append("")

    out.append("2. What each step changed, in um2 of standard cells: added, removed, resized, net")
    for index in range(1, len(stages)):
        before, after = stages[index - 1][1], stages[index][1]
        added = collections.Counter()
        removed = collections.Counter()
        resized = collections.Counter()
        up = down = 0
        for name, cell in after.items():
            cls = classes[index][name]
            if cls is None:
                continue
            if name not in before:
                added[cls] += cell[2]
            elif before[name][0] != cell[0]:
                delta = cell[2] - before[name][2]
                resized[cls] += delta
                up += delta > 0
                down += delta < 0
        for name, cell in before.items():
            cls = classes[index - 1][name]
            if cls is not None and name not in after:
                removed[cls] += cell[2]
        net = sum(added.values()) - sum(removed.values()) + sum(resized.values())
        out.append(f"{stages[index][0]} ({STEP_NAMES[stages[index][0]]}): added {sum(added.values()):.0f}, "
                   f"removed {sum(removed.values()):.0f}, resized {sum(resized.values()):+.0f} "
                   f"({up} up, {down} down), net {net:+.0f}")
        for cls in seen_classes:
            if added[cls] or removed[cls] or resized[cls]:
                out.append(f"    {cls:44s} {added[cls]:9.0f} {-removed[cls]:9.0f} {resized[cls]:+9.0f}")
    first = sum(all_totals[0][0].values())
    last = sum(all_totals[-1][0].values())
    out.append(f"Growth from {stages[0][0]} to {stages[-1][0]}: {last - first:+.0f} um2 ({100 * (last - first) / first:+.1f}%)")
    out.append("")

    out.append(f"3. Area by module in um2, {stages[0][0]} and {stages[-1][0]}, the {args.modules} largest in the last stage")
    by_module = []
    for index in (0, len(stages) - 1):
        cells = stages[index][1]
        memo = {}
        area = collections.Counter()
        added = collections.Counter()
        for name, cls in classes[index].items():
            if cls is None:
                continue
            module = module_of(name, cells, memo)
            area[module] += cells[name][2]
            if origin[name] != "1_synth":
                added[module] += cells[name][2]
        by_module.append((area, added))
    (first_area, _), (last_area, last_added) = by_module
    out.append(f"{'module':28s}{'synthesis':>12s}{'last stage':>12s}{'growth':>10s}{'added cells':>13s}")
    for module, area in last_area.most_common(args.modules):
        out.append(f"{module:28s}{first_area[module]:12.0f}{area:12.0f}{area - first_area[module]:+10.0f}"
                   f"{last_added[module]:13.0f}")
    rest = [m for m, _ in last_area.most_common()[args.modules:]]
    out.append(f"{'other (' + str(len(rest)) + ' modules)':28s}{sum(first_area[m] for m in rest):12.0f}"
               f"{sum(last_area[m] for m in rest):12.0f}")
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
