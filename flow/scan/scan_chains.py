import os
import re
import sys

from openroad import Design, Tech

CHAIN_COUNT = 16
SCAN_IN_PORT = "lin_data[{}]"
SCAN_OUT_PORT = "lout_z[{}]"
SCAN_OUT_BUFFER = "u_core.u_scan_out_{}"
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
INPUT_PAD = "sg13g2_IOPadIn"
# gates that synthesis maps the AND of two signals to, with the inversion at each input
SCAN_ENABLE_FORMS = {"sg13g2_and2_": {"A": 0, "B": 0}, "sg13g2_nor2b_": {"A": 1, "B_N": 0},
                     "sg13g2_nor2_": {"A": 1, "B": 1}}
SCAN_MODE_INSTRUCTION = "SCAN_MODE (IR 0010, 4 bits)"


class ChainError(Exception):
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


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def master_of(iterm):
    return iterm.getInst().getMaster().getName()


def pin_of(iterm):
    return iterm.getMTerm().getName()


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("CLK") is not None


def is_lockup(inst):
    return inst.findITerm("GATE_N") is not None and inst.findITerm("D") is not None


def port_of_pad(inst):
    pad_net = inst.findITerm("pad").getNet()
    ports = [bterm.getName() for bterm in pad_net.getBTerms()] if pad_net is not None else []
    return ports[0] if ports else None


def scan_enable_form(master):
    """The input pins of an AND gate form, each with its inversion, or None."""
    for prefix, pins in SCAN_ENABLE_FORMS.items():
        if master.startswith(prefix):
            return pins
    return None


def source(iterm):
    """Driver of a pin through buffers and inverters, with the count of inversions on the way."""
    inversions = 0
    net = iterm.getNet()
    while True:
        output = driver(net)
        if output is None:
            return None, inversions
        master = master_of(output)
        if not PASS_CELL.match(master):
            return output, inversions
        if master.startswith("sg13g2_inv_"):
            inversions += 1
        net = output.getInst().findITerm("A").getNet()


def clock_port(iterm):
    """The chip port that clocks a pin, traced through buffers, inverters and clock gates."""
    inversions = 0
    net = iterm.getNet()
    while True:
        output = driver(net)
        if output is None:
            return None
        master = master_of(output)
        inst = output.getInst()
        if master.startswith(INPUT_PAD):
            port = port_of_pad(inst)
            return port if inversions % 2 == 0 else f"~{port}"
        if PASS_CELL.match(master):
            if master.startswith("sg13g2_inv_"):
                inversions += 1
            net = inst.findITerm("A").getNet()
        elif CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        else:
            return None


def scan_flops(block):
    return [inst for inst in block.getInsts() if is_scan_flop(inst)]


def trace_chain(block, chain):
    """Elements of one chain from its scan input to its scan output, as (kind, name, clock, instance)."""
    buffer = block.findInst(SCAN_OUT_BUFFER.format(chain))
    if buffer is None:
        raise ChainError(f"chain {chain}: no scan output buffer {SCAN_OUT_BUFFER.format(chain)}")
    if block.findBTerm(SCAN_OUT_PORT.format(chain)) is None:
        raise ChainError(f"chain {chain}: no port {SCAN_OUT_PORT.format(chain)}")
    elements = []
    seen = set()
    pin = buffer.findITerm("A")
    while True:
        output, inversions = source(pin)
        if output is None:
            raise ChainError(f"chain {chain}: {plain(pin.getInst().getName())}/{pin_of(pin)} has no driver")
        if inversions % 2:
            raise ChainError(f"chain {chain}: the scan data into {plain(pin.getInst().getName())} is inverted")
        inst = output.getInst()
        name = plain(inst.getName())
        if name in seen:
            raise ChainError(f"chain {chain}: a loop through {name}")
        seen.add(name)
        if inst.getMaster().getName().startswith(INPUT_PAD):
            port = port_of_pad(inst)
            if port != SCAN_IN_PORT.format(chain):
                raise ChainError(f"chain {chain}: starts at port {port}, not {SCAN_IN_PORT.format(chain)}")
            break
        if is_scan_flop(inst) and pin_of(output) == "Q":
            elements.append(("flop", name, clock_port(inst.findITerm("CLK")), inst))
            pin = inst.findITerm("SCD")
        elif is_lockup(inst) and pin_of(output) == "Q":
            elements.append(("lockup", name, clock_port(inst.findITerm("GATE_N")), inst))
            pin = inst.findITerm("D")
        else:
            raise ChainError(f"chain {chain}: {name} ({inst.getMaster().getName()}) is no scan element")
    elements.reverse()
    return elements


def trace_chains(block):
    return [trace_chain(block, chain) for chain in range(CHAIN_COUNT)]


def scan_enable(chains):
    """The port that selects shift at every flop, and its active level."""
    found = set()
    for elements in chains:
        for kind, name, _, inst in elements:
            if kind != "flop":
                continue
            gate, inversions = source(inst.findITerm("SCE"))
            pins = None if gate is None else scan_enable_form(master_of(gate))
            if pins is None:
                raise ChainError(f"the scan enable of {name} is not driven by an AND gate")
            ports = set()
            for pin, inverted in pins.items():
                output, more = source(gate.getInst().findITerm(pin))
                if output is not None and master_of(output).startswith(INPUT_PAD):
                    level = "low" if (inversions + more + inverted) % 2 else "high"
                    ports.add((port_of_pad(output.getInst()), level))
            if len(ports) != 1:
                raise ChainError(f"the scan enable of {name} comes from {len(ports)} input ports")
            found |= ports
    if len(found) != 1:
        raise ChainError(f"the flops have {len(found)} scan enables: {sorted(found)}")
    return found.pop()


def write_definition(chains, enable, path):
    lengths = [sum(1 for element in elements if element[0] == "flop") for elements in chains]
    clocks = sorted({element[2] or "?" for elements in chains for element in elements if element[0] == "flop"})
    lines = [f"# {os.environ['DESIGN_NAME']} scan chains, generated from the placed layout by make scan-chains",
             f"# Scan mode is the TAP instruction {SCAN_MODE_INSTRUCTION}, active from its Update-IR",
             "# while rst_n is held high.",
             f"# Scan enable {enable[0]}, active {enable[1]}: {enable[0]} {enable[1]} shifts, "
             f"{'low' if enable[1] == 'high' else 'high'} captures.",
             f"# Scan clocks {', '.join(clocks)}, rising edge, driven in phase while shifting.",
             f"# Chain n runs from {SCAN_IN_PORT.format('n')} to {SCAN_OUT_PORT.format('n')}, "
             f"and a full load or unload takes {max(lengths)} shift cycles.",
             "# Position 1 is next to the scan input, so the bit shifted in first leaves first.",
             "# Lockup latches are transparent while their clock is low and add no shift cycle.",
             "",
             "chain  scan_in       scan_out    length  lockup_latches"]
    for index, elements in enumerate(chains):
        flops = sum(1 for element in elements if element[0] == "flop")
        lockups = len(elements) - flops
        lines.append(f"{index:<6} {SCAN_IN_PORT.format(index):<13} {SCAN_OUT_PORT.format(index):<11} "
                     f"{flops:<7} {lockups}")
    for index, elements in enumerate(chains):
        lines += ["", f"chain {index}", "position  kind    clock    instance"]
        position = 0
        for kind, name, clock, _ in elements:
            if kind == "flop":
                position += 1
                lines.append(f"{position:<9} {kind:<7} {clock or '?':<8} {name}")
            else:
                lines.append(f"{'-':<9} {kind:<7} {clock or '?':<8} {name}")
    with open(path, "w") as definition:
        definition.write("\n".join(lines) + "\n")


def main():
    def_path = os.environ.get("CHECK_DEF", os.path.join(os.environ["RESULTS_DIR"], "3_place.def"))
    output = os.environ.get("SCAN_CHAINS", os.path.join(os.environ["REPORTS_DIR"], "3_place_scan_chains.txt"))
    tech, design = read_layout(def_path)
    block = design.getBlock()
    try:
        chains = trace_chains(block)
        enable = scan_enable(chains)
    except ChainError as error:
        print(f"scan chains: {error}")
        sys.exit(1)
    write_definition(chains, enable, output)
    lengths = [sum(1 for element in elements if element[0] == "flop") for elements in chains]
    lockups = sum(len(elements) for elements in chains) - sum(lengths)
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{lockups} lockup latches, written to {output}")


if __name__ == "__main__":
    main()
