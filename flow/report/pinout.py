import os
import sys

from openroad import Design, Tech

PAD_PREFIX = "sg13g2_IOPad"
CORNER_CELL = "sg13g2_Corner"
BOND_PAD_PREFIX = "IO_BOND_"
SIDES = ("south", "east", "north", "west")
SUPPLY_PADS = {"sg13g2_IOPadVdd": ("VDD", "power", "core"), "sg13g2_IOPadVss": ("VSS", "ground", "core"),
               "sg13g2_IOPadIOVdd": ("IOVDD", "power", "I/O"), "sg13g2_IOPadIOVss": ("IOVSS", "ground", "I/O")}
SIGNAL_DIRECTIONS = {"sg13g2_IOPadIn": "INPUT", "sg13g2_IOPadOut": "OUTPUT"}


class PinoutError(Exception):
    pass


def read_layout(def_path):
    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


def plain(name):
    return name.replace("\\", "")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def signal_direction(master):
    for prefix, direction in SIGNAL_DIRECTIONS.items():
        if master.startswith(prefix):
            return direction
    return None


def corner_span(block):
    """Along-side extent free of the corner cells, as (x_min, x_max, y_min, y_max)."""
    corners = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == CORNER_CELL]
    if len(corners) != 4:
        raise PinoutError(f"{len(corners)} corner cells, expected 4")
    die = block.getDieArea()
    middle_x = (die.xMin() + die.xMax()) / 2
    middle_y = (die.yMin() + die.yMax()) / 2
    return (max(box.xMax() for box in corners if box.xMax() < middle_x),
            min(box.xMin() for box in corners if box.xMin() > middle_x),
            max(box.yMax() for box in corners if box.yMax() < middle_y),
            min(box.yMin() for box in corners if box.yMin() > middle_y))


def side_of(block, span, point):
    die = block.getDieArea()
    x, y = point
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    side = min(distances, key=distances.get)
    along = x if side in ("south", "north") else y
    low, high = span[:2] if side in ("south", "north") else span[2:]
    if not low < along < high:
        return None
    return side


def port_at(net, point):
    """The port of a net drawn on the bond pad at point, or None."""
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if centre(box) == point:
                    return bterm
    return None


def describe(block, span, pad):
    name = plain(pad.getName())
    master = pad.getMaster().getName()
    bond = block.findInst(BOND_PAD_PREFIX + pad.getName())
    if bond is None:
        raise PinoutError(f"pad {name} has no bond pad {BOND_PAD_PREFIX}{name}")
    bond_net = bond.findITerm("pad").getNet()
    if bond_net is None:
        raise PinoutError(f"the bond pad of {name} is on no net")
    point = centre(bond.getBBox())
    side = side_of(block, span, point)
    if side is None:
        raise PinoutError(f"the bond pad of {name} is beside no side of the die")
    port = port_at(bond_net, point)
    if port is None:
        raise PinoutError(f"the bond pad of {name} carries no port of {bond_net.getName()}")

    if master in SUPPLY_PADS:
        signal, direction, supply = SUPPLY_PADS[master]
        if bond_net.getName() != signal:
            raise PinoutError(f"supply pad {name} ({master}) is bonded to {bond_net.getName()}, not {signal}")
    else:
        expected = signal_direction(master)
        if expected is None:
            raise PinoutError(f"pad {name} has the unknown cell {master}")
        pad_pin = pad.findITerm("pad")
        if pad_pin is None or pad_pin.getNet() is None or pad_pin.getNet().getId() != bond_net.getId():
            raise PinoutError(f"pad {name} and its bond pad are on different nets")
        if port.getIoType() != expected:
            raise PinoutError(f"port {port.getName()} is {port.getIoType()} on the {master} pad {name}")
        signal = plain(port.getName())
        direction = "in" if expected == "INPUT" else "out"
        supply = "I/O"
    return {"side": side, "point": point, "signal": signal, "direction": direction, "supply": supply,
            "cell": master, "instance": name}


def counter_clockwise(pad):
    x, y = pad["point"]
    key = {"south": x, "east": y, "north": -x, "west": -y}[pad["side"]]
    return (SIDES.index(pad["side"]), key)


def write_pinout(block, pads, path):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    counts = {side: sum(1 for pad in pads if pad["side"] == side) for side in SIDES}
    supplies = {net: sum(1 for pad in pads if pad["signal"] == net) for net in ("VDD", "VSS", "IOVDD", "IOVSS")}
    signals = len(pads) - sum(supplies.values())
    origin = os.environ.get("PINOUT_ORIGIN", "the placed layout by make pinout")
    lines = [f"# {os.environ['DESIGN_NAME']} pinout, generated from {origin}",
             "# Pads are numbered counter-clockwise from the south-west corner: the south side west to east,",
             "# the east side south to north, the north side east to west, the west side north to south.",
             f"# Bond pad centres are in um from the south-west corner of the die "
             f"({die.dx() / dbu:.0f} x {die.dy() / dbu:.0f} um).",
             "# Signal pads switch on the I/O supply (IOVDD, IOVSS), the core runs on VDD and VSS.",
             f"# {len(pads)} pads: {signals} signal, " + ", ".join(f"{count} {net}" for net, count in supplies.items()),
             "# by side: " + ", ".join(f"{side} {count}" for side, count in counts.items()),
             "",
             "pad  side   signal         direction  supply  x_um      y_um      cell                instance"]
    for number, pad in enumerate(pads, start=1):
        x, y = (value / dbu for value in pad["point"])
        lines.append(f"{number:<4} {pad['side']:<6} {pad['signal']:<14} {pad['direction']:<10} {pad['supply']:<7} "
                     f"{x:<9.2f} {y:<9.2f} {pad['cell']:<19} {pad['instance']}")
    with open(path, "w") as pinout:
        pinout.write("\n".join(lines) + "\n")
    return counts


def main():
    def_path = os.environ.get("CHECK_DEF", os.path.join(os.environ["RESULTS_DIR"], "3_place.def"))
    output = os.environ.get("PINOUT", os.path.join(os.environ["REPORTS_DIR"], "3_place_pinout.txt"))
    tech, design = read_layout(def_path)
    block = design.getBlock()
    try:
        span = corner_span(block)
        pads = [describe(block, span, inst) for inst in block.getInsts()
                if inst.getMaster().getName().startswith(PAD_PREFIX)]
        if not pads:
            raise PinoutError("no pads")
        pads.sort(key=counter_clockwise)
        names = [pad["signal"] for pad in pads if pad["supply"] == "I/O" and pad["direction"] in ("in", "out")]
        if len(names) != len(set(names)):
            raise PinoutError("a port has more than one pad")
    except PinoutError as error:
        print(f"pinout: {error}")
        sys.exit(1)
    counts = write_pinout(block, pads, output)
    print(f"pinout: {len(pads)} pads, " + ", ".join(f"{side} {count}" for side, count in counts.items())
          + f", written to {output}")


if __name__ == "__main__":
    main()
