#!/usr/bin/env python3
"""Bypass scan lockup latches in the final netlist and fit the timed runs' SDF to the copy."""

import argparse
import re
import sys

LATCH_CELL = "sg13g2_dllrq_1"
CLOCK_PIN = "CLK"
INSTANCE_START = re.compile(r"^\s*(\S+)\s+(\\\S+ |[A-Za-z_][\w$\[\]]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[A-Za-z_][\w$\[\]]*)\s*\)")
WIRE = re.compile(r"^\s*wire\s+(\\\S+ |[A-Za-z_][\w$\[\]]*)\s*;\s*$")
INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")


def fail(message):
    print(f"lockup_bypass: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


def sdf_plain(name):
    return name.replace("\\", "")


def bypass_netlist(args):
    lines = open(args.netlist).read().splitlines(keepends=True)
    latches = set(args.latch)
    nets = {}
    kept = []
    in_top = False
    index = 0

    # the latches out, with the nets at their pins
    while index < len(lines):
        line = lines[index]
        if line.startswith("module "):
            in_top = line.split()[1].split("(")[0] == args.top
        match = INSTANCE_START.match(line) if in_top else None
        if match and match.group(1) == LATCH_CELL and plain(match.group(2)) in latches:
            text = line
            while not text.rstrip().endswith(");"):
                index += 1
                text += lines[index]
            pins = {pin: net for pin, net in CONNECTION.findall(text)}
            nets[plain(match.group(2))] = (pins["D"], pins["Q"])
            index += 1
            continue
        kept.append(line)
        index += 1
    missing = latches - set(nets)
    if missing:
        fail(f"no {LATCH_CELL} instance {', '.join(sorted(missing))} in module {args.top} of {args.netlist}")

    # each latch's loads onto the net at its D pin
    renames = {plain(q_net): d_net for d_net, q_net in nets.values()}
    moved = dict.fromkeys(renames, 0)

    def rename(match):
        net = plain(match.group(2))
        if net not in renames:
            return match.group(0)
        moved[net] += 1
        return f".{match.group(1)}({renames[net]})"

    with open(args.output, "w") as output:
        for line in kept:
            wire = WIRE.match(line)
            if wire and plain(wire.group(1)) in renames:
                continue
            output.write(CONNECTION.sub(rename, line) if "(" in line else line)
    for name, (d_net, q_net) in sorted(nets.items()):
        if moved[plain(q_net)] == 0:
            fail(f"{name}: its output {plain(q_net)} has no load")
        print(f"lockup_bypass: {name} bypassed, {moved[plain(q_net)]} loads of {plain(q_net)} onto {plain(d_net)}")


def delay_fields(values):
    return [group.split(":") for group in re.findall(r"\(([^()]*)\)", values)]


def delay_text(fields):
    return " ".join("(" + ":".join(group) + ")" for group in fields)


def add_delay(first, second):
    one = delay_fields(first)
    two = delay_fields(second)
    if [len(group) for group in one] != [len(group) for group in two]:
        fail(f"delays {first} and {second} do not match")
    return delay_text([[f"{float(a) + float(b):.4f}" if a and b else a or b for a, b in zip(x, y)]
                       for x, y in zip(one, two)])


def shift_delay(values, amount):
    return delay_text([[f"{float(field) + amount:.4f}" if field else field for field in group]
                       for group in delay_fields(values)])


def fit_sdf(args):
    latch = args.latch[0]
    source = open(args.sdf_in).read().splitlines(keepends=True)
    driver = None
    loads = []
    dropped = 0
    clock_delayed = 0
    skip_cell = False
    cell = []
    output = []
    added_at = None
    found = False

    for line in source:
        # the latch's own cell entry
        if line.rstrip() == " (CELL":
            cell = [line]
            continue
        if cell:
            cell.append(line)
            if line.strip().startswith("(INSTANCE"):
                skip_cell = sdf_plain(line.strip()[len("(INSTANCE"):-1].strip()) == latch
                found = found or skip_cell
                if not skip_cell:
                    output.extend(cell)
                cell = []
            continue
        if skip_cell:
            skip_cell = line.rstrip() != " )"
            continue

        match = INTERCONNECT.match(line)
        if match:
            indent, start, end, values = match.groups()
            start_instance = sdf_plain(start).rsplit("/", 1)[0]
            end_instance, end_pin = sdf_plain(end).rsplit("/", 1) if "/" in end else (None, None)
            if end_instance == latch and end_pin == "D":
                driver = (start, values)
                dropped += 1
                continue
            if start_instance == latch and "/" in start:
                loads.append((end, values))
                dropped += 1
                if added_at is None:
                    added_at = len(output)
                continue
            if end_instance == latch:
                dropped += 1
                continue
            # the capturing flop's clock later by a fixed amount
            if args.clock_delay and end_instance == args.clock_delay[0] and end_pin == CLOCK_PIN:
                line = f"{indent}(INTERCONNECT {start} {end} {shift_delay(values, args.clock_delay[1])})\n"
                clock_delayed += 1
        output.append(line)

    if not found:
        fail(f"no cell entry of {latch} in {args.sdf_in}")
    if driver is None or not loads:
        fail(f"no interconnect into {latch}/D or none from its output in {args.sdf_in}")
    if args.clock_delay and clock_delayed != 1:
        fail(f"{clock_delayed} interconnects into {args.clock_delay[0]}/{CLOCK_PIN}, expected 1")

    # Each former load of the latch gets the wire into the latch's D pin plus the wire out of its Q
    # pin. The driver's own arc keeps its delay, which leaves out the load of the latch's output net.
    added = [f"    (INTERCONNECT {driver[0]} {end} {add_delay(driver[1], values)})\n" for end, values in loads]
    output[added_at:added_at] = added
    with open(args.sdf_out, "w") as target:
        target.writelines(output)
    print(f"lockup_bypass: {latch} out of the SDF, {dropped} interconnects dropped, {len(added)} from "
          f"{sdf_plain(driver[0])} added" + (f", {args.clock_delay[0]}/{CLOCK_PIN} {args.clock_delay[1]:+.4f} ns"
                                             if args.clock_delay else ""))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--latch", action="append", required=True)
    netlist.add_argument("output")
    sdf = commands.add_parser("sdf")
    sdf.add_argument("--latch", action="append", required=True)
    sdf.add_argument("--clock-delay", nargs=2, metavar=("INSTANCE", "NS"))
    sdf.add_argument("sdf_in")
    sdf.add_argument("sdf_out")
    args = parser.parse_args()

    if args.command == "netlist":
        bypass_netlist(args)
    else:
        if len(args.latch) != 1:
            fail("the SDF is fitted for one latch")
        if args.clock_delay:
            args.clock_delay = (args.clock_delay[0], float(args.clock_delay[1]))
        fit_sdf(args)


if __name__ == "__main__":
    main()
