#!/usr/bin/env python3
import argparse
import re
import sys

# states in the order of their codes in the vectors
STATES = ["RESET", "IDLE", "DRSELECT", "DRCAPTURE", "DRSHIFT", "DREXIT1", "DRPAUSE", "DREXIT2", "DRUPDATE",
          "IRSELECT", "IRCAPTURE", "IRSHIFT", "IREXIT1", "IRPAUSE", "IREXIT2", "IRUPDATE"]
NEXT = {
    "RESET": ("IDLE", "RESET"), "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"), "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"), "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"), "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"), "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"), "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"), "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"), "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = {"RESET": 1, "IDLE": 0, "DRPAUSE": 0, "IRPAUSE": 0}
RESET_CYCLES = 5
END_MARKER = 1 << 8


class SvfError(Exception):
    pass


def statements(text):
    """Statements with the line they start on, comments removed."""
    current, start = [], None
    for number, line in enumerate(text.splitlines(), start=1):
        line = re.split(r"!|//", line, maxsplit=1)[0]
        while line.strip():
            if start is None:
                start = number
            head, semicolon, line = line.partition(";")
            current.append(head)
            if not semicolon:
                break
            yield start, " ".join(" ".join(current).split())
            current, start = [], None
    if current and " ".join(current).strip():
        raise SvfError(f"line {start}: statement without a closing semicolon")


def path(start, target):
    """Shortest TMS sequence between two states, preferring TMS low."""
    routes = {start: []}
    pending = [start]
    while pending:
        state = pending.pop(0)
        if state == target:
            return routes[state]
        for tms in (0, 1):
            following = NEXT[state][tms]
            if following not in routes:
                routes[following] = routes[state] + [tms]
                pending.append(following)
    raise SvfError(f"no path from {start} to {target}")


class Player:
    def __init__(self, tck_period_ns):
        self.tck_period_ns = tck_period_ns
        self.state = None
        self.trst_n = 1
        self.end_ir = "IDLE"
        self.end_dr = "IDLE"
        self.run_state = "IDLE"
        self.last = {"SIR": {}, "SDR": {}}
        self.vectors = []
        self.compared = 0

    def clock(self, line, tms, tdi=0, expect=0, check=0, bit=0):
        if self.state is None:
            raise SvfError(f"line {line}: TCK runs before the TAP is reset")
        self.vectors.append((line, bit, STATES.index(self.state), check, expect, tdi, tms, self.trst_n))
        self.compared += check
        if self.trst_n:
            self.state = NEXT[self.state][tms]

    def go(self, line, target):
        if target not in STATES:
            raise SvfError(f"line {line}: unknown state {target}")
        if self.state is None:
            raise SvfError(f"line {line}: the TAP state is unknown, reset it first")
        if not self.trst_n and target != "RESET":
            raise SvfError(f"line {line}: TRST holds the TAP in RESET, it cannot go to {target}")
        for tms in path(self.state, target):
            self.clock(line, tms)

    def reset(self, line):
        self.state = self.state or "RESET"
        for _ in range(RESET_CYCLES):
            self.clock(line, 1)
        self.state = "RESET"

    def command(self, line, statement):
        words = statement.split()
        name = words[0].upper()
        handler = getattr(self, "do_" + name.lower(), None)
        if handler is None:
            raise SvfError(f"line {line}: {name} is not supported")
        handler(line, words[1:], statement)

    def do_frequency(self, line, words, statement):
        if not words:
            return
        if len(words) != 2 or words[1].upper() != "HZ":
            raise SvfError(f"line {line}: cannot read '{statement}'")
        limit = float(words[0])
        if 1e9 / self.tck_period_ns > limit:
            raise SvfError(f"line {line}: the bench runs TCK at {1e3 / self.tck_period_ns:g} MHz, "
                           f"above the {limit / 1e6:g} MHz of the file")

    def do_trst(self, line, words, statement):
        if words == ["ON"]:
            self.trst_n = 0
            self.state = "RESET"
        elif words == ["OFF"]:
            self.trst_n = 1
        else:
            raise SvfError(f"line {line}: '{statement}' is not supported, the chip has jtag_trst_n")

    def do_endir(self, line, words, statement):
        self.end_ir = self.stable(line, words, statement)

    def do_enddr(self, line, words, statement):
        self.end_dr = self.stable(line, words, statement)

    def stable(self, line, words, statement):
        if len(words) != 1 or words[0].upper() not in STABLE:
            raise SvfError(f"line {line}: '{statement}' names no stable state")
        return words[0].upper()

    def do_state(self, line, words, statement):
        target = self.stable(line, words, statement)
        if target == "RESET":
            self.reset(line)
        else:
            self.go(line, target)

    def do_runtest(self, line, words, statement):
        words = [word.upper() for word in words]
        if words and words[0] in STABLE:
            self.run_state = words.pop(0)
        end_state = self.run_state
        if len(words) >= 2 and words[-2] == "ENDSTATE":
            end_state = words[-1]
            if end_state not in STABLE:
                raise SvfError(f"line {line}: '{statement}' ends in no stable state")
            words = words[:-2]
        if len(words) != 2 or words[1] != "TCK" or not words[0].isdigit():
            raise SvfError(f"line {line}: '{statement}' is not supported, give the wait as a count of TCK")
        self.go(line, self.run_state)
        for _ in range(int(words[0])):
            self.clock(line, STABLE[self.run_state])
        self.go(line, end_state)

    def do_hir(self, line, words, statement):
        self.no_padding(line, words, statement)

    def do_hdr(self, line, words, statement):
        self.no_padding(line, words, statement)

    def do_tir(self, line, words, statement):
        self.no_padding(line, words, statement)

    def do_tdr(self, line, words, statement):
        self.no_padding(line, words, statement)

    def no_padding(self, line, words, statement):
        if words != ["0"]:
            raise SvfError(f"line {line}: '{statement}' pads the scan, but the chip is alone on its TAP")

    def do_sir(self, line, words, statement):
        self.scan(line, "SIR", statement, "IRSHIFT", self.end_ir)

    def do_sdr(self, line, words, statement):
        self.scan(line, "SDR", statement, "DRSHIFT", self.end_dr)

    def scan(self, line, name, statement, shift_state, end_state):
        match = re.fullmatch(r"\w+\s+(\d+)((?:\s*\w+\s*\([0-9A-Fa-f\s]*\))*)\s*", statement)
        if not match:
            raise SvfError(f"line {line}: cannot read '{statement}'")
        length = int(match.group(1))
        if length == 0:
            raise SvfError(f"line {line}: a scan of no bits")
        fields = {}
        for key, value in re.findall(r"(\w+)\s*\(([^)]*)\)", match.group(2)):
            key = key.upper()
            if key not in ("TDI", "TDO", "MASK", "SMASK") or key in fields:
                raise SvfError(f"line {line}: unexpected {key} in '{statement}'")
            digits = "".join(value.split())
            number = int(digits, 16) if digits else None
            if number is None or number >> length:
                raise SvfError(f"line {line}: {key} ({value}) does not fit {length} bits")
            fields[key] = number

        # TDI and MASK carry over from the previous scan of the same kind and length
        last = self.last[name]
        same = last.get("length") == length
        if "TDI" not in fields:
            if not same:
                raise SvfError(f"line {line}: no TDI, and the previous {name} had another length")
            fields["TDI"] = last["TDI"]
        if "MASK" not in fields:
            fields["MASK"] = last["MASK"] if same else (1 << length) - 1
        self.last[name] = {"length": length, "TDI": fields["TDI"], "MASK": fields["MASK"]}
        checked = fields["MASK"] if "TDO" in fields else 0
        expected = fields.get("TDO", 0)

        self.go(line, shift_state)
        for bit in range(length):
            self.clock(line, int(bit == length - 1), fields["TDI"] >> bit & 1, expected >> bit & 1,
                       checked >> bit & 1, bit)
        self.go(line, end_state)


def word(vector):
    line, bit, state, check, expect, tdi, tms, trst_n = vector
    return (line << 32 | bit << 16 | state << 12 | check << 4 | expect << 3 | tdi << 2 | tms << 1 | trst_n)


def main():
    parser = argparse.ArgumentParser(description="TCK vectors of an SVF file for the gate-level testbench")
    parser.add_argument("svf")
    parser.add_argument("vectors")
    parser.add_argument("--tck-period-ns", type=float, required=True)
    arguments = parser.parse_args()

    player = Player(arguments.tck_period_ns)
    output = [f"// generated from {arguments.svf} by tests/gate/svf_vectors.py",
              "// {svf line[15:0], scan bit[15:0], state[3:0], 3'b0, end, 3'b0, check, expect, tdi, tms, trst_n}"]
    try:
        with open(arguments.svf) as svf:
            text = svf.read()
        for line, statement in statements(text):
            first = len(player.vectors)
            player.command(line, statement)
            output.append(f"// line {line}: {statement}")
            output += [f"{word(vector):012x}" for vector in player.vectors[first:]]
        if player.compared == 0:
            raise SvfError("no TDO bit is compared")
        if any(vector[0] >= 1 << 16 or vector[1] >= 1 << 16 for vector in player.vectors):
            raise SvfError("the file is too long for the vector fields")
    except (OSError, ValueError, SvfError) as error:
        print(f"svf: {arguments.svf}: {error}")
        sys.exit(1)
    output.append(f"{END_MARKER:012x}")
    with open(arguments.vectors, "w") as vectors:
        vectors.write("\n".join(output) + "\n")
    print(f"svf: {arguments.svf}: {len(player.vectors)} TCK cycles, {player.compared} TDO bits compared, written to {arguments.vectors}")


if __name__ == "__main__":
    main()
