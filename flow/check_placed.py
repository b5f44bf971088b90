import os
import re
import sys

import odb
from openroad import Design, Tech

KEEPOUT_SIDE = 300.0
UTILIZATION_TARGET = 53.0
UTILIZATION_RANGE = (40.0, 60.0)
TOP_SIGNAL_LAYER = "Metal5"
KEEPOUT_LAYER = "TopMetal2"
TAP_PATTERN = re.compile(r"^u_core[./]u_tap[./]")

SUPPLY_PADS_BY_SIDE = {"west": 4, "north": 4, "east": 2, "south": 6}
SUPPLY_PADS_BY_KIND = {"vdd": 5, "vss": 5, "iovdd": 3, "iovss": 3}
EAST_SUPPLY_KINDS = {"iovdd", "iovss"}
DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}


def signal_side(function):
    match = re.match(r"^lin_data\[(\d+)\]$", function)
    if match:
        return "west" if int(match.group(1)) <= 16 else "north"
    if function in ("lin_clk", "lin_valid", "lin_frame"):
        return "north"
    if function.startswith("lout_"):
        return "east"
    return "south"


def macro_role(name):
    for pattern, role in ((r"u_grid_bank_([0-7])(?:[./]|$)", "bank"),
                          (r"u_profile_buf_([01])(?:[./]|$)", "buffer"),
                          (r"u_in_fifo(?:[./]|$)()", "fifo")):
        match = re.search(pattern, name)
        if match:
            return role + match.group(1)
    return None


def planned_orient(role):
    if role.startswith("bank"):
        residue = int(role[4:]) // 2
        return "MX" if residue % 2 else "R0"
    return {"fifo": "R0", "buffer0": "R0", "buffer1": "MX"}[role]


def overlaps(box, area):
    return (box.xMin() < area[2] and box.xMax() > area[0]
            and box.yMin() < area[3] and box.yMax() > area[1])


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def floorplan_macros(path):
    with open(path) as floorplan:
        text = floorplan.read()
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+RM_\S+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            placed[name] = (int(match.group(2)), int(match.group(3)), DEF_ORIENTS[match.group(4)])
    return placed


def check_settings(block, notes, failures):
    levels = {layer.getName(): layer.getRoutingLevel()
              for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    top_layer = os.environ.get("MAX_ROUTING_LAYER", "")
    notes.append(f"top signal layer {top_layer}")
    if top_layer not in levels:
        failures.append(f"the top signal layer '{top_layer}' is no routing layer")
    elif levels[top_layer] > levels[TOP_SIGNAL_LAYER]:
        failures.append(f"signals may route on {top_layer}, above {TOP_SIGNAL_LAYER}")


def check_keepout(block, keepout, notes, failures):
    dbu = block.getDbUnitsPerMicron()
    notes.append("keep-out %.2f %.2f %.2f %.2f" % tuple(value / dbu for value in keepout))

    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    if not any(box.xMin() <= keepout[0] and box.yMin() <= keepout[1]
               and box.xMax() >= keepout[2] and box.yMax() >= keepout[3] for box in hard):
        failures.append("no hard placement blockage covers the keep-out")

    # the final report deletes routing blockages, so a routed layout is judged by its shapes alone
    routed = any(net.getWire() is not None for net in block.getNets())
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if overlaps(obstruction.getBBox(), keepout)}
    for layer in block.getTech().getLayers():
        if routed:
            break
        if layer.getType() == "ROUTING" and layer.getName() != KEEPOUT_LAYER and layer.getName() not in obstructed:
            failures.append(f"the keep-out has no routing blockage on {layer.getName()}")

    cells = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), keepout)]
    if cells:
        failures.append(f"{len(cells)} instances in the keep-out, such as {cells[0]}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
    if rows:
        failures.append(f"{len(rows)} rows reach into the keep-out, such as {rows[0]}")

    shapes = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not overlaps(box, keepout):
                    continue
                if box.isVia():
                    shapes.add(f"a via of {net.getName()}")
                elif box.getTechLayer().getName() != KEEPOUT_LAYER:
                    shapes.add(f"{box.getTechLayer().getName()} of {net.getName()}")
        wire = net.getWire()
        if wire is not None:
            for shape in wire_shapes(wire):
                if overlaps(shape.getBox(), keepout):
                    shapes.add(f"a wire of {net.getName()}")
                    break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(overlaps(box, keepout) for box in bpin.getBoxes()):
                shapes.add(f"pin {bterm.getName()}")
    if shapes:
        failures.append("the keep-out holds " + ", ".join(sorted(shapes)[:5]))


def check_utilization(block, keepout, notes, failures):
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0
    memory_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            memory_area += master.getWidth() * master.getHeight()
        elif master.isCore() and master.getType() != "CORE_SPACER":
            cell_area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    free_area = core.dx() * core.dy() - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    utilization = 100.0 * (cell_area + memory_area) / free_area
    notes.append("standard cells %.0f um2, memories %.0f um2, core less keep-out %.0f um2"
                 % (cell_area / dbu ** 2, memory_area / dbu ** 2, free_area / dbu ** 2))
    notes.append("utilization %.1f %% (planned %.0f %%)" % (utilization, UTILIZATION_TARGET))
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        failures.append("utilization %.1f %% is outside %.0f to %.0f %%" % ((utilization,) + UTILIZATION_RANGE))


def check_wires(block, notes, failures):
    levels = {layer.getName(): layer.getRoutingLevel()
              for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    top_level = levels[TOP_SIGNAL_LAYER]
    shape_count = 0
    above = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire_shapes(wire):
            shape_count += 1
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getTopLayer()
            else:
                layer = shape.getTechLayer()
            if levels.get(layer.getName(), 0) > top_level:
                above.setdefault(net.getName(), layer.getName())
    notes.append(f"signal wire shapes: {shape_count}, on a layer above {TOP_SIGNAL_LAYER}: {len(above)} nets")
    if above:
        name = sorted(above)[0]
        failures.append(f"{len(above)} signal nets are routed above {TOP_SIGNAL_LAYER}, such as {name} on {above[name]}")


def check_pads(block, notes, failures):
    die = block.getDieArea()
    supply_by_side = dict.fromkeys(SUPPLY_PADS_BY_SIDE, 0)
    supply_by_kind = dict.fromkeys(SUPPLY_PADS_BY_KIND, 0)
    signal_pads = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_IOPad"):
            continue
        match = re.match(r"^u_pad_(.+?)(?:[./]u_pad)?$", inst.getName().replace("\\", ""))
        if not match:
            failures.append(f"pad {inst.getName()} is not named after its port")
            continue
        function = re.sub(r"^(lin_data|lout_z)_(\d+)$", r"\1[\2]", match.group(1))
        box = inst.getBBox()
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(distances, key=distances.get)
        supply = re.match(r"^(vdd|vss|iovdd|iovss)_\d+$", function)
        if supply:
            supply_by_side[side] += 1
            supply_by_kind[supply.group(1)] += 1
            if side == "east" and supply.group(1) not in EAST_SUPPLY_KINDS:
                failures.append(f"core supply pad {function} is on the east side")
        else:
            signal_pads += 1
            if side != signal_side(function):
                failures.append(f"pad {function} is on the {side} side, planned {signal_side(function)}")
    notes.append(f"pads: {signal_pads} signal, {sum(supply_by_kind.values())} supply {supply_by_side}")
    if supply_by_side != SUPPLY_PADS_BY_SIDE:
        failures.append(f"supply pads by side {supply_by_side}, planned {SUPPLY_PADS_BY_SIDE}")
    if supply_by_kind != SUPPLY_PADS_BY_KIND:
        failures.append(f"supply pads by kind {supply_by_kind}, planned {SUPPLY_PADS_BY_KIND}")


def check_macros(block, floorplan_path, notes, failures):
    floorplan = floorplan_macros(floorplan_path) if os.path.exists(floorplan_path) else None
    if floorplan is None:
        failures.append(f"no floorplan at {floorplan_path} to hold the macros to")
    roles = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        role = macro_role(name)
        if role is None:
            failures.append(f"macro {name} has no planned place")
            continue
        roles[role] = inst
        orient = inst.getOrient()
        if orient != planned_orient(role):
            failures.append(f"{role} is {orient}, planned {planned_orient(role)}")
        if inst.getPlacementStatus() != "FIRM":
            failures.append(f"{role} is not fixed")
        location = inst.getLocation()
        if floorplan is not None and floorplan.get(name) != (location[0], location[1], orient):
            failures.append(f"{role} moved from its floorplan place {floorplan.get(name)}")
    notes.append("macros: " + ", ".join(f"{role} {roles[role].getOrient()}" for role in sorted(roles)))
    if len(roles) != 11:
        failures.append(f"{len(roles)} of the 11 macros found")
        return
    for bank in range(0, 8, 2):
        if roles[f"bank{bank}"].getBBox().xMax() > roles[f"bank{bank + 1}"].getBBox().xMin():
            failures.append(f"bank{bank} is not west of bank{bank + 1}")
    if roles["buffer1"].getBBox().yMax() > roles["buffer0"].getBBox().yMin():
        failures.append("buffer1 is not below buffer0")


def check_scan(block, notes, failures):
    scan_flops = 0
    tap_flops = 0
    plain_flops = []
    for inst in block.getInsts():
        pins = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
        if not {"CLK", "D"} <= pins:
            continue
        if {"SCE", "SCD"} <= pins:
            scan_flops += 1
        elif TAP_PATTERN.match(inst.getName()):
            tap_flops += 1
        else:
            plain_flops.append(inst.getName())
    notes.append(f"flops: {scan_flops} scan, {tap_flops} in the test access port")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    if scan_flops == 0:
        failures.append("no scan flop found")


def main():
    results = os.environ["RESULTS_DIR"]
    def_path = os.environ.get("CHECK_DEF", os.path.join(results, "3_place.def"))
    floorplan_path = os.environ.get("CHECK_FLOORPLAN_DEF", os.path.join(results, "2_floorplan.def"))
    report_path = os.environ.get("CHECK_REPORT", os.path.join(os.environ["REPORTS_DIR"], "3_place_check.txt"))

    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    core = block.getCoreArea()
    side = round(KEEPOUT_SIDE * block.getDbUnitsPerMicron())
    keepout = (core.xMax() - side, core.yMax() - side, core.xMax(), core.yMax())

    notes = [f"layout {def_path}"]
    failures = []
    check_settings(block, notes, failures)
    check_keepout(block, keepout, notes, failures)
    check_utilization(block, keepout, notes, failures)
    check_wires(block, notes, failures)
    check_pads(block, notes, failures)
    check_macros(block, floorplan_path, notes, failures)
    check_scan(block, notes, failures)

    notes += [f"FAIL {failure}" for failure in failures]
    notes.append(f"placement check: {len(failures)} findings" if failures else "placement check: passed")
    with open(report_path, "w") as report:
        report.write("\n".join(notes) + "\n")
    print("\n".join(notes))
    sys.exit(1 if failures else 0)


main()
