import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan"))

from scan_chains import (ChainError, plain, port_of_pad, read_layout, scan_enable_form, scan_flops, source,  # noqa: E402
                         trace_chain, CHAIN_COUNT, PASS_CELL)

BALANCE = 10
ORDER_MARGIN = 1.3
MAX_FANOUT = 8
SCAN_CLOCKS = {"clk", "lin_clk"}
FIRST_STAGE = re.compile(r"[./]stage1(\[\d+\])?(\$.*)?$")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def path_length(points):
    return sum(distance(a, b) for a, b in zip(points, points[1:]))


def nearest_neighbour_length(points):
    left = list(points[1:])
    current = points[0]
    total = 0
    while left:
        index = min(range(len(left)), key=lambda i: distance(current, left[i]))
        total += distance(current, left[index])
        current = left.pop(index)
    return total


def scan_enable_net(block):
    """The net of the AND of the test_mode pad and the TAP's scan mode register."""
    for inst in block.getInsts():
        pins = scan_enable_form(inst.getMaster().getName())
        if pins is None:
            continue
        sources = set()
        for pin, inverted in pins.items():
            output, inversions = source(inst.findITerm(pin))
            if output is None or (inversions + inverted) % 2:
                continue
            name = plain(output.getInst().getName())
            if output.getInst().getMaster().getName().startswith("sg13g2_IOPadIn"):
                sources.add(port_of_pad(output.getInst()))
            elif name.startswith("u_core.u_tap.scan_mode_active"):
                sources.add("scan_mode_active")
        if sources == {"test_mode", "scan_mode_active"}:
            return next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())
    return None


def check_chains(block, chains, notes, failures):
    dbu = block.getDbUnitsPerMicron()
    on_chain = {}
    lengths = []
    for index, elements in enumerate(chains):
        flops = [(name, inst) for kind, name, _, inst in elements if kind == "flop"]
        lengths.append(len(flops))
        for name, _ in flops:
            on_chain.setdefault(name, []).append(index)

        # clocks and lockup latches
        for position, (kind, name, clock, inst) in enumerate(elements):
            if clock not in SCAN_CLOCKS:
                failures.append(f"chain {index}: {name} is clocked from {clock}, no scan clock")
            if kind != "lockup":
                continue
            before = elements[position - 1] if position > 0 else None
            after = elements[position + 1] if position + 1 < len(elements) else None
            if before is None or after is None or before[0] != "flop" or after[0] != "flop":
                failures.append(f"chain {index}: lockup latch {name} is not between two flops")
                continue
            if before[2] == after[2]:
                failures.append(f"chain {index}: lockup latch {name} between two flops of {before[2]}")
            if clock != before[2]:
                failures.append(f"chain {index}: lockup latch {name} opens on {clock}, not on the clock of {before[1]}")
            reset = source(inst.findITerm("RESET_B"))[0]
            if reset is None or reset.getInst().getMaster().getName() != "sg13g2_tiehi":
                failures.append(f"chain {index}: lockup latch {name} has its reset not tied high")
        for first, second in zip(elements, elements[1:]):
            if first[0] == "flop" and second[0] == "flop" and first[2] != second[2]:
                failures.append(f"chain {index}: no lockup latch from {first[1]} ({first[2]}) "
                                f"to {second[1]} ({second[2]})")

        # synchronizer first stages
        if elements and FIRST_STAGE.search(elements[-1][1]):
            failures.append(f"chain {index} ends on synchronizer stage {elements[-1][1]}")
        for first, second in zip(elements, elements[1:]):
            if FIRST_STAGE.search(first[1]) and second[0] == "lockup":
                failures.append(f"chain {index}: synchronizer stage {first[1]} feeds lockup latch {second[1]}")

        # placement order
        points = [center(inst) for _, inst in flops]
        if len(points) > 1:
            length = path_length(points)
            reference = nearest_neighbour_length(points)
            ratio = length / reference
            notes.append(f"chain {index}: {len(flops)} flops, "
                         f"{len(elements) - len(flops)} lockup latches, "
                         f"{length / dbu:.0f} um, {ratio:.3f} of a nearest-neighbour order")
            if ratio > ORDER_MARGIN:
                failures.append(f"chain {index} is {ratio:.2f} times as long as a nearest-neighbour order "
                                f"of its flops, above {ORDER_MARGIN}")

    if lengths:
        notes.append(f"chain lengths {min(lengths)} to {max(lengths)}")
        if max(lengths) - min(lengths) > BALANCE:
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {BALANCE}")

    names = {plain(inst.getName()) for inst in scan_flops(block)}
    missing = sorted(names - on_chain.keys())
    repeated = sorted(name for name, indices in on_chain.items() if len(indices) > 1)
    notes.append(f"scan flops: {len(names)}, on chains: {len(on_chain)}")
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if repeated:
        failures.append(f"{len(repeated)} scan flops are on more than one chain, such as {repeated[0]}")


def check_scan_enable(block, notes, failures):
    scan_en = scan_enable_net(block)
    if scan_en is None:
        failures.append("no AND of test_mode and the scan mode register found")
        return
    tree = {scan_en.getName()}
    fanout = {}
    pending = [scan_en]
    while pending:
        net = pending.pop()
        loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
        fanout[net.getName()] = len(loads)
        for iterm in loads:
            inst = iterm.getInst()
            if PASS_CELL.match(inst.getMaster().getName()):
                out = (inst.findITerm("X") or inst.findITerm("Y")).getNet()
                if out is not None and out.getName() not in tree:
                    tree.add(out.getName())
                    pending.append(out)
    widest = max(fanout, key=fanout.get)
    notes.append(f"scan enable {plain(scan_en.getName())}: {len(tree) - 1} buffers and inverters, "
                 f"largest fanout {fanout[widest]} on {plain(widest)}")
    if fanout[widest] > MAX_FANOUT:
        failures.append(f"scan enable net {plain(widest)} has a fanout of {fanout[widest]}, above {MAX_FANOUT}")

    off_tree = []
    for inst in scan_flops(block):
        pin = inst.findITerm("SCE")
        net = pin.getNet()
        output, inversions = source(pin)
        if net is None or net.getName() not in tree or inversions % 2:
            off_tree.append(plain(inst.getName()))
    if off_tree:
        failures.append(f"{len(off_tree)} scan enable pins are not on the scan enable, such as {off_tree[0]}")


def main():
    results = os.environ["RESULTS_DIR"]
    def_path = os.environ.get("CHECK_DEF", os.path.join(results, "3_place.def"))
    report_path = os.environ.get("CHECK_REPORT", os.path.join(os.environ["REPORTS_DIR"], "3_place_scan_check.txt"))

    tech, design = read_layout(def_path)
    block = design.getBlock()
    notes = [f"layout {def_path}"]
    failures = []
    chains = []
    for chain in range(CHAIN_COUNT):
        try:
            chains.append(trace_chain(block, chain))
        except ChainError as error:
            failures.append(str(error))
    check_chains(block, chains, notes, failures)
    check_scan_enable(block, notes, failures)

    notes += [f"FAIL {failure}" for failure in failures]
    notes.append(f"scan check: {len(failures)} findings" if failures else "scan check: passed")
    with open(report_path, "w") as report:
        report.write("\n".join(notes) + "\n")
    print("\n".join(notes))
    sys.exit(1 if failures else 0)


main()
