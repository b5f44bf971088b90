#!/usr/bin/env python3
"""Flatten a routed netlist and the standard-cell Liberty into the pattern generator's model."""
import argparse
import re
import sys

SEQUENTIAL = {
    "sdff": {"inputs": ["D", "SCD", "SCE", "RESET_B", "CLK"], "outputs": ["Q"]},
    "dff": {"inputs": ["D", "RESET_B", "CLK"], "outputs": ["Q"]},
    "latch": {"inputs": ["D", "GATE_N", "RESET_B"], "outputs": ["Q"]},
    "icg": {"inputs": ["GATE", "SCE", "CLK"], "outputs": ["GCLK"]},
}


def fail(message):
    sys.exit(f"netlist_model: {message}")


def liberty_cells(path, wanted):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth = 0
            for end in range(pin.end() - 1, len(body)):
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            pin_body = body[pin.end():end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins.setdefault(pin.group(1), (direction.group(1) if direction else None,
                                           function.group(1) if function else None))
        cells[name] = {"pins": pins, "ff": " ff " in body or re.search(r'\bff\s*\(', body) is not None,
                       "latch": re.search(r'\blatch\s*\(', body) is not None,
                       "icg": "clock_gating_integrated_cell" in body}
    return cells


# Liberty function to postfix over the input pins
def postfix(function, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[()!*+^&|']|[01]", function.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return primary() + ["!"]
        if token == "(":
            result = expression()
            if take() != ")":
                fail(f"unbalanced function {function}")
            return postfix_suffix(result)
        if token in ("0", "1"):
            return postfix_suffix([token])
        if token not in inputs:
            fail(f"function {function} names {token}, not an input")
        return postfix_suffix([f"i{inputs.index(token)}"])

    def postfix_suffix(result):
        while peek() == "'":
            take()
            result = result + ["!"]
        return result

    def factor():
        result = primary()
        while peek() == "^":
            take()
            result = result + primary() + ["^"]
        return result

    def term():
        result = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = result + factor() + ["&"]
        return result

    def expression():
        result = term()
        while peek() in ("+", "|"):
            take()
            result = result + term() + ["|"]
        return result

    program = expression()
    if position != len(tokens):
        fail(f"cannot parse function {function}")
    return program


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    identifier = r"(?:\\\S+\s|[A-Za-z_][A-Za-z_0-9$]*)"
    statements = text.split(";")
    ports = []
    instances = []
    top = None
    for statement in statements:
        body = statement.strip()
        if not body:
            continue
        if body.startswith("module"):
            top = body.split()[1].split("(")[0]
            continue
        if body == "endmodule":
            continue
        declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", body, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in re.findall(identifier, declaration.group(5)):
                name = name.strip().lstrip("\\")
                if kind in ("input", "output"):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.append((kind, f"{name}[{bit}]"))
                    else:
                        ports.append((kind, name))
            continue
        instance = re.match(r"(" + identifier + r")\s*(" + identifier + r")\s*\((.*)\)\s*$", body, re.S)
        if not instance:
            fail(f"cannot parse statement: {body[:120]}")
        cell = instance.group(1).strip()
        name = instance.group(2).strip().lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?:,|$)", instance.group(3), re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [item.strip().lstrip("\\").strip() for item in value[1:-1].split(",")]
            elif value == "":
                nets = []
            else:
                nets = [value.lstrip("\\").strip()]
            pins[pin.group(1)] = nets
        instances.append((cell, name, pins))
    return top, ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top, ports, instances = parse_netlist(args.netlist)
    used = sorted({cell for cell, _, _ in instances if cell.startswith("sg13g2_") and "IOPad" not in cell})
    library = liberty_cells(args.liberty, set(used))
    for cell in used:
        if cell not in library:
            fail(f"{cell} is not in {args.liberty}")

    nets = {}

    def net_index(name):
        if name not in nets:
            nets[name] = len(nets)
        return nets[name]

    lines = []
    cell_kinds = {}
    for cell in used:
        pins = library[cell]["pins"]
        if library[cell]["icg"]:
            kind = "icg"
        elif library[cell]["latch"]:
            kind = "latch"
        elif library[cell]["ff"]:
            kind = "sdff" if "SCE" in pins else "dff"
        else:
            kind = "comb"
        if kind != "comb":
            expected = SEQUENTIAL[kind]
            for pin in expected["inputs"] + expected["outputs"]:
                if pin not in pins:
                    fail(f"{cell} has no pin {pin}")
            cell_kinds[cell] = (kind, expected["inputs"], expected["outputs"])
            lines.append(f"cell {cell} {kind} {len(expected['inputs'])} {' '.join(expected['inputs'])} "
                         f"{len(expected['outputs'])} {' '.join(expected['outputs'])} -")
            continue
        inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        if len(outputs) != 1 or pins[outputs[0]][1] is None:
            fail(f"{cell}: expected one output with a function")
        program = postfix(pins[outputs[0]][1], inputs)
        kind = "tie" if not inputs else "comb"
        cell_kinds[cell] = (kind, inputs, outputs)
        lines.append(f"cell {cell} {kind} {len(inputs)} {' '.join(inputs)} 1 {outputs[0]} {' '.join(program)}")

    body = []
    for cell, name, pins in instances:
        if cell in cell_kinds:
            kind, inputs, outputs = cell_kinds[cell]
            for pin in inputs + outputs:
                if pin not in pins or len(pins[pin]) != 1:
                    fail(f"{name}: pin {pin} of {cell} not connected to one net")
            connections = " ".join(f"{net_index(pins[pin][0])}" for pin in inputs + outputs)
            body.append(f"inst {name} {cell} {connections}")
        elif cell == "sg13g2_IOPadIn":
            body.append(f"padin {name} {pins['pad'][0]} {net_index(pins['p2c'][0])}")
        elif cell.startswith("sg13g2_IOPadOut"):
            body.append(f"padout {name} {pins['pad'][0]} {net_index(pins['c2p'][0])}")
        elif cell.startswith("sg13g2_IOPad"):
            continue
        elif cell.startswith("RM_IHPSG13_"):
            outputs = [net for pin, items in pins.items() if pin.endswith("_DOUT") for net in items]
            inputs = [net for pin, items in pins.items() if not pin.endswith("_DOUT") for net in items]
            if not outputs:
                fail(f"{name}: memory without a _DOUT pin")
            body.append(f"macro {name} {len(inputs)} {' '.join(str(net_index(net)) for net in inputs)} "
                        f"{len(outputs)} {' '.join(str(net_index(net)) for net in outputs)}")
        else:
            fail(f"{name}: unknown cell {cell}")

    with open(args.output, "w") as out:
        out.write(f"model {top}\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"nets {len(nets)}\n")
        for name, index in sorted(nets.items(), key=lambda item: item[1]):
            out.write(f"{name}\n")
        out.write("\n".join(body) + "\n")
        out.write("end\n")


if __name__ == "__main__":
    main()
