#!/usr/bin/env python3
"""Single stuck-at faults on standard-cell pins of a flat netlist, selected at run time by fault_id."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<symbol>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "integer",
                "parameter", "localparam", "logic", "wand", "wor"}
FAULT_LINE = re.compile(r"^fault (\d+) (\S+) (\S+) ([01]) ([A-Za-z0-9_.-]+) (all|\d+(?:,\d+)*)$")
NET_PREFIX = "fault_site_"


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(), match.start(), match.end()


def cell_pins(path):
    """Pin directions of every module in the kit's cell models."""
    cells = {}
    text = open(path).read()
    for module in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", module.group(3), re.M):
            for pin in declaration.group(2).split(","):
                pins[pin.strip()] = declaration.group(1)
        cells[module.group(1)] = pins
    return cells


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.close = None


def read_netlist(text, top):
    """Instances of the top module with the span of each pin's connection, and where to insert."""
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise NetlistError("the netlist ends inside a statement")
        position += 1
        return stream[position - 1]

    def skip_statement():
        while take()[1] != ";":
            pass

    while True:
        if position >= len(stream):
            raise NetlistError(f"no module {top} in the netlist")
        kind, value, _, _ = take()
        if value == "module":
            name = take()[1]
            if name == top:
                break
            while take()[1] != "endmodule":
                pass
    skip_statement()

    instances = {}
    names = set()
    first_instance = None
    while True:
        kind, value, start, end = take()
        if value == "endmodule":
            module_end = start
            break
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected '{value}' at offset {start}")
        if value in DECLARATIONS:
            while True:
                kind, value, _, _ = take()
                if kind in ("name", "escaped"):
                    names.add(value.lstrip("\\"))
                if value == ";":
                    break
            continue

        cell = value
        kind, value, _, _ = take()
        if value == "#":
            raise NetlistError(f"parameters on an instance of {cell} at offset {start}")
        if kind not in ("name", "escaped"):
            raise NetlistError(f"no instance name after {cell} at offset {start}")
        instance = Instance(cell, value.lstrip("\\"))
        if instance.name in instances:
            raise NetlistError(f"instance {instance.name} is given twice")
        if first_instance is None:
            first_instance = start
        if take()[1] != "(":
            raise NetlistError(f"no connection list on {instance.name}")

        # named connections only; the supply pads have an empty list
        while True:
            kind, value, _, end = take()
            if value == ")":
                instance.close = end - 1
                break
            if value == ",":
                continue
            if value != ".":
                raise NetlistError(f"connection by position on {instance.name}")
            pin = take()[1].lstrip("\\")
            kind, value, _, open_end = take()
            if value != "(":
                raise NetlistError(f"pin {pin} of {instance.name} without '('")
            depth = 1
            while depth:
                kind, value, close_start, _ = take()
                if kind in ("name", "escaped"):
                    names.add(value.lstrip("\\"))
                depth += value == "("
                depth -= value == ")"
            if pin in instance.pins:
                raise NetlistError(f"pin {pin} of {instance.name} is connected twice")
            instance.pins[pin] = (open_end, close_start)
        if take()[1] != ";":
            raise NetlistError(f"no ';' after {instance.name}")
        instances[instance.name] = instance
    return instances, names, first_instance, module_end


def read_sample(path, top):
    faults = []
    part = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        if line.startswith("part "):
            if part is not None or line != f"part {top}":
                raise NetlistError(f"{path} line {number}: '{line}', this netlist is {top}")
            part = top
            continue
        match = FAULT_LINE.match(line)
        if not match or part is None:
            raise NetlistError(f"{path} line {number}: malformed: {line}")
        identity, instance, pin, value, kind, patterns = match.groups()
        if len(identity) > 9:
            raise NetlistError(f"{path} line {number}: fault id {identity} is too large")
        if patterns != "all":
            indices = sorted({int(index) for index in patterns.split(",")})
            patterns = ",".join(str(index) for index in indices)
        if not kind.startswith("detected") and patterns != "all":
            raise NetlistError(f"{path} line {number}: class {kind} is judged on every pattern, not on {patterns}")
        faults.append((int(identity), instance, pin, value, kind, patterns, number))
    if part is None:
        raise NetlistError(f"{path} has no 'part' line")
    if not faults:
        raise NetlistError(f"{path} holds no fault")
    identities = [fault[0] for fault in faults]
    if len(set(identities)) != len(identities):
        raise NetlistError(f"{path}: fault ids are not unique")
    return faults


def expression(text):
    """A connection as it can be written again: an escaped name keeps its closing space."""
    text = text.strip()
    last = list(tokens(text))
    if last and last[-1][0] == "escaped":
        text += " "
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="the kit's standard-cell models")
    parser.add_argument("--sample", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-faults", required=True,
                        help="fault list for the testbench; with --jobs N, one list a job, FILE_0 to FILE_N-1")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--unknown-memories", action="store_true",
                        help="drive the memories' read data unknown, as the pattern generator takes it")
    args = parser.parse_args()
    if args.jobs < 1:
        sys.exit("fault_inject: --jobs must be at least 1")

    try:
        cells = cell_pins(args.cells)
        text = open(args.netlist).read()
        instances, names, first_instance, module_end = read_netlist(text, args.top)
        faults = read_sample(args.sample, args.top)
    except (OSError, NetlistError) as error:
        sys.exit(f"fault_inject: {error}")
    if args.jobs > len(faults):
        sys.exit(f"fault_inject: {len(faults)} faults for {args.jobs} jobs")
    if "fault_id" in names or any(name.startswith(NET_PREFIX) for name in names):
        sys.exit(f"fault_inject: {args.netlist} already uses fault_id or {NET_PREFIX}*")

    # faults by pin
    sites = {}
    problems = []
    for identity, name, pin, value, _, _, number in faults:
        instance = instances.get(name)
        if instance is None:
            problems.append(f"line {number}: no instance {name} in {args.top}")
            continue
        if instance.cell not in cells:
            problems.append(f"line {number}: {name} is a {instance.cell}, not a standard cell")
            continue
        direction = cells[instance.cell].get(pin)
        if direction not in ("input", "output"):
            problems.append(f"line {number}: {instance.cell} has no pin {pin}")
            continue
        sites.setdefault((name, pin), (direction, []))[1].append((identity, value))
    if problems:
        sys.exit("fault_inject: " + "\n  ".join([f"{args.sample}:"] + problems))

    # Each faulted pin gets a net of its own. An input pin reads the fault or the net it was on, and
    # an output pin's net reads the fault or the pin, so that every load of the net sees it.
    edits = []
    wires = []
    assigns = []
    for number, ((name, pin), (direction, chosen)) in enumerate(sorted(sites.items())):
        instance = instances[name]
        site = f"{NET_PREFIX}{number}"
        choice = "".join(f"(fault_id == {identity}) ? 1'b{value} : " for identity, value in sorted(chosen))
        wires.append(f" wire {site};\n")
        if pin in instance.pins:
            start, end = instance.pins[pin]
            original = expression(text[start:end])
            edits.append((start, end, site))
        else:
            if not instance.pins:
                sys.exit(f"fault_inject: {name} has no connection to add {pin} to")
            original = ""
            edits.append((instance.close, instance.close, f",\n    .{pin}({site})"))
        if direction == "input":
            source = original or "1'bz"
            assigns.append(f" assign {site} = {choice}{source};\n")
        elif original:
            if original.startswith("{") or not re.match(r"^[\\A-Za-z_]", original):
                sys.exit(f"fault_inject: output {pin} of {name} drives '{original}', not a net")
            assigns.append(f" assign {original} = {choice}{site};\n")

    # The memories hold their last read word in scan mode, which no pattern can know, so their read
    # data is cut off and driven unknown.
    if args.unknown_memories:
        memories = 0
        for name, instance in sorted(instances.items()):
            if not instance.cell.startswith("RM_IHPSG13_"):
                continue
            for pin, (start, end) in sorted(instance.pins.items()):
                if not pin.endswith("_DOUT"):
                    continue
                original = expression(text[start:end])
                width = len(original.strip("{}").split(",")) if original.startswith("{") else 1
                bus = f"memory_out_{memories}"
                memories += 1
                wires.append(f" wire [{width - 1}:0] {bus};\n")
                edits.append((start, end, bus))
                assigns.append(f" assign {original} = {{{width}{{1'bx}}}};\n")
        if not memories:
            sys.exit("fault_inject: --unknown-memories given, but the netlist has no memory read data")

    edits.append((module_end, module_end, "".join(assigns)))
    edits.append((first_instance, first_instance, "integer fault_id = -1;\n" + "".join(wires) + "\n "))
    pieces = []
    done = 0
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0]):
        pieces += [text[done:start], replacement]
        done = end
    pieces.append(text[done:])

    with open(args.out_netlist, "w") as output:
        output.write("".join(pieces))

    # Faults judged on every pattern cost the most, so they are dealt out first, one job after another.
    lists = [[] for _ in range(args.jobs)]
    ordered = sorted(faults, key=lambda fault: fault[5] != "all")
    for index, fault in enumerate(ordered):
        lists[index % args.jobs].append(fault)
    for job, chosen in enumerate(lists):
        root, suffix = os.path.splitext(args.out_faults)
        path = args.out_faults if args.jobs == 1 else f"{root}_{job}{suffix}"
        with open(path, "w") as output:
            output.write(f"part {args.top}\nfaults {len(chosen)}\n")
            for identity, name, pin, value, kind, patterns, _ in sorted(chosen):
                output.write(f"fault {identity} {name} {pin} {value} {kind} {patterns}\n")
    print(f"{len(faults)} faults on {len(sites)} pins of {len(instances)} instances, written to {args.out_netlist}")


if __name__ == "__main__":
    main()
