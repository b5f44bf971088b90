#!/usr/bin/env python3
"""Prepare the final layout's SDF for the timed test runs, and write what was changed.

With --function the SDF is for the functional runs (memory test and power-up), in which the scan
enable is low throughout: the scan data checks are then taken off the flops whose scan data comes
from a lockup latch. Such a latch is clocked by the other clock of its chain, so in function its
output moves at that clock's edges, which fall anywhere in the flop's cycle; the kit's model checks
scan data against the clock whether or not the scan enable selects it, and the flop's mux does not
pass it while the enable is low. Shift and capture runs keep every check.
"""

import argparse
import re
import sys

MEMORY_CELL = re.compile(r"^RM_IHPSG13_")
BOND_PAD = re.compile(r"^IO_BOND_\S+$")
PHYSICAL_ONLY = re.compile(r"^ANTENNA_\d+$")
SYNC_FIRST_STAGE = re.compile(r"\.u_\w*sync\w*\.stage1(\[\d+\])?\$")
RESET_SYNC_STAGE = re.compile(r"\.u_\w*rst_sync\.stage[12]\$")
DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD) \((posedge|negedge) D\) ")
SCAN_DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) SCD\) ")
LOCKUP_CELL = "sg13g2_dllrq_1"
PIN_LINE = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w$\[\]]+)\s*\)")
RESET_CHECK = re.compile(r"^\s*\((RECOVERY|REMOVAL) \((posedge|negedge) RESET_B\) ")
MEMORY_READ_PATH = re.compile(r"^(\s*)\(IOPATH ([AB])_CLK ([AB])_DOUT\[(\d+)\] (.*)$")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def fail(message):
    print(f"sdf_prepare: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path, top):
    """The top's instances with their cells, and each instance's pins with their nets."""
    cells = {}
    pins = {}
    in_top = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if line.startswith("endmodule"):
                break
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                current = match.group(2).lstrip("\\")
                cells[current] = match.group(1)
                pins[current] = {}
            if current is not None:
                for pin, net in PIN_LINE.findall(line):
                    pins[current][pin] = net.lstrip("\\")
                if line.rstrip().endswith(");"):
                    current = None
    if not cells:
        fail(f"no instance of module {top} in {path}")
    return cells, pins


def lockup_fed(cells, pins):
    """Instances whose scan data pin is driven by a lockup latch."""
    latch_outputs = {pins[name].get("Q"): name for name, cell in cells.items() if cell == LOCKUP_CELL}
    if not latch_outputs:
        fail(f"no lockup latch ({LOCKUP_CELL}) in the netlist")
    if None in latch_outputs:
        fail(f"a lockup latch without a Q net: {latch_outputs[None]}")
    fed = {name for name, connections in pins.items() if connections.get("SCD") in latch_outputs}
    unfed = set(latch_outputs.values()) - {latch_outputs[pins[name]["SCD"]] for name in fed}
    # a latch may also end a chain at its scan output; every other latch feeds a scan data pin
    return fed, unfed


def unescape(name):
    return name.replace("\\", "")


def endpoint_instance(endpoint):
    return unescape(endpoint.rsplit("/", 1)[0]) if "/" in endpoint else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    parser.add_argument("--function", action="store_true",
                        help="for the functional runs: scan data checks off at the flops that lockup latches feed")
    args = parser.parse_args()

    cells, pins = read_netlist(args.netlist, args.top)
    counts = dict.fromkeys(["cells", "interconnects", "bond pad", "physical only", "output port", "memory arcs added",
                            "data checks off", "reset checks off", "scan data checks off"], 0)
    fed, unfed = lockup_fed(cells, pins) if args.function else (set(), set())
    scan_data_off = dict.fromkeys(fed, 0)
    dropped_physical = set()
    memories = {}
    synchronizers = {}
    header = []
    celltype = None
    instance = None

    with open(args.sdf_in) as source, open(args.sdf_out, "w") as target:
        for number, line in enumerate(source, 1):
            if number <= 12:
                header.append(line.strip())
            stripped = line.strip()

            if stripped.startswith("(CELLTYPE "):
                celltype = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = unescape(stripped[len("(INSTANCE"):-1].strip())
                if instance:
                    counts["cells"] += 1
                    if cells.get(instance) != celltype:
                        fail(f"line {number}: instance {instance} of {celltype} is {cells.get(instance)} in the netlist")
                    if MEMORY_CELL.match(celltype):
                        memories[instance] = 0
                    if SYNC_FIRST_STAGE.search(instance) or RESET_SYNC_STAGE.search(instance):
                        synchronizers[instance] = 0

            elif stripped.startswith("(INTERCONNECT "):
                counts["interconnects"] += 1
                fields = stripped.split()
                ends = [endpoint_instance(fields[1]), endpoint_instance(fields[2])]
                # bond pads and antenna diodes are layout cells that the netlist leaves out
                if any(end is not None and end not in cells and BOND_PAD.match(end) for end in ends):
                    counts["bond pad"] += 1
                    continue
                # an output pad's pad pin is the port itself, so its wire to the port has no sink to delay
                if ends[1] is None:
                    counts["output port"] += 1
                    continue
                missing = [end for end in ends if end is not None and end not in cells]
                if missing:
                    if not all(PHYSICAL_ONLY.match(end) for end in missing):
                        fail(f"line {number}: {', '.join(missing)} not in the netlist")
                    counts["physical only"] += 1
                    dropped_physical.update(missing)
                    continue

            elif instance in memories:
                match = MEMORY_READ_PATH.match(line)
                if match and match.group(2) == match.group(3):
                    indent, port, _, bit, values = match.groups()
                    line += f"{indent}(IOPATH {port}_BIST_CLK {port}_DOUT[{bit}] {values}\n"
                    memories[instance] += 1
                    counts["memory arcs added"] += 1

            elif instance in scan_data_off and SCAN_DATA_CHECK.match(line):
                scan_data_off[instance] += 1
                counts["scan data checks off"] += 1
                continue

            elif instance in synchronizers:
                if SYNC_FIRST_STAGE.search(instance) and DATA_CHECK.match(line):
                    synchronizers[instance] += 1
                    counts["data checks off"] += 1
                    continue
                if RESET_SYNC_STAGE.search(instance) and RESET_CHECK.match(line):
                    synchronizers[instance] += 1
                    counts["reset checks off"] += 1
                    continue

            target.write(line)

    if not any(item.startswith("(TIMESCALE 1ns)") for item in header):
        fail("the SDF's time scale is not 1ns")
    if not any(item.startswith("(DIVIDER /)") for item in header):
        fail("the SDF's divider is not /")
    if counts["cells"] == 0 or counts["interconnects"] == 0:
        fail("the SDF has no cell or no interconnect")
    if not memories or not all(memories.values()):
        fail("a memory has no read path to copy: " + ", ".join(m for m, n in memories.items() if n == 0))
    if args.function and (not scan_data_off or not all(scan_data_off.values())):
        fail("a flop that a lockup latch feeds has no scan data check to take off: "
             + ", ".join(sorted(f for f, n in scan_data_off.items() if n == 0)) if scan_data_off else
             "no flop's scan data comes from a lockup latch")
    if not synchronizers or not all(synchronizers.values()):
        fail("a synchronizer stage has no check to take off: " + ", ".join(s for s, n in synchronizers.items() if n == 0))

    with open(args.report, "w") as report:
        report.write(f"{args.sdf_in}\n")
        for item in header:
            if item.startswith(("(VOLTAGE", "(TEMPERATURE", "(TIMESCALE")):
                report.write(f"{item}\n")
        for key, value in counts.items():
            report.write(f"{key:20s} {value}\n")
        report.write(f"memories             {len(memories)}\n")
        report.write(f"synchronizer stages  {len(synchronizers)}\n")
        for name in sorted(synchronizers):
            report.write(f"  {name}\n")
        if args.function:
            report.write(f"flops fed by lockup latches, scan data checks off  {len(scan_data_off)}\n")
            for name in sorted(scan_data_off):
                report.write(f"  {name}\n")
            report.write(f"lockup latches feeding no scan data pin  {len(unfed)}\n")
            for name in sorted(unfed):
                report.write(f"  {name}\n")
        report.write(f"physical-only cells  {len(dropped_physical)}\n")
        for name in sorted(dropped_physical):
            report.write(f"  {name}\n")
    print(f"sdf_prepare: {counts['cells']} cells, {counts['memory arcs added']} memory read arcs added for the BIST clocks, "
          f"{counts['data checks off'] + counts['reset checks off']} checks off at {len(synchronizers)} synchronizer stages, "
          f"{counts['bond pad'] + counts['physical only'] + counts['output port']} interconnects to bond pads, "
          f"physical-only cells and output ports left out"
          + (f", {counts['scan data checks off']} scan data checks off at {len(scan_data_off)} flops that lockup "
             f"latches feed" if args.function else ""))


if __name__ == "__main__":
    main()
