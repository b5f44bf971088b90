#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

KINDS = ("chain", "clk", "lin_clk")
SCAN_CLOCKS = ("clk", "lin_clk")
SCAN_ENABLE = "test_mode"
TAP_PINS = ("jtag_trst_n", "jtag_tms", "jtag_tdi")
TCK = "jtag_tck"
CONTROL_INPUTS = set(SCAN_CLOCKS) | set(TAP_PINS) | {SCAN_ENABLE, TCK, "rst_n"}
# inputs high while scan mode is entered, every other input is low
IDLE_HIGH = {"rst_n", "spi_cs_n"}

# waveforms written
TAP_PERIOD = 100.0
TCK_RISE = 50.0
SHIFT_PERIOD = 40.0
SHIFT_FALL = 20.0
SCAN_INPUT_TIME = 3.0
SCAN_STROBE_TIME = 30.0
CAPTURE_PERIOD = 20.0
CAPTURE_FALL = 10.0
CAPTURE_STROBE_TIME = 15.0

# scan hand-off limits, checked when reading
INPUT_DELAY = (1.0, 4.5)
LOUT_CLK_LAG = (2.4, 6.2)
OUTPUT_VALID = 5.0

STIL_CHARACTERS = set("01LHXPN")
BITS = set("01")
EXPECTED_BITS = set("01x")
COMPARES = set("LHX")
TO_STIL = str.maketrans("01x", "LHX")
FROM_STIL = str.maketrans("LHX", "01x")
WRAP = 96
REPORTED = 10


class InputError(Exception):
    pass


def number_text(text):
    return re.fullmatch(r"0|[1-9][0-9]*", text) is not None


def nanoseconds(value):
    return f"'{value:g}ns'"


def quoted(name):
    return f'"{name}"'


# scan pattern file

class Chain:
    def __init__(self, index, scan_in, scan_out, length):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.cells = []
        self.clocks = []
        self.lockups = 0


class Pattern:
    def __init__(self, kind):
        self.kind = kind
        self.loads = []
        self.capture_inputs = ""
        self.capture_outputs = ""
        self.unloads = []


class PatternSet:
    def __init__(self):
        self.part = None
        self.chains = []
        self.setup = []
        self.inputs = []
        self.outputs = []
        self.patterns = []


class LineCursor:
    def __init__(self, path):
        self.path = path
        self.entries = []
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                if text.startswith("#") or not text.strip():
                    continue
                fields = text.split(" ")
                if "" in fields or "\t" in text or "\r" in text:
                    raise InputError(f"{path}:{number}: fields must be separated by single spaces")
                self.entries.append((number, fields))
        self.position = 0

    def peek(self):
        if self.position < len(self.entries):
            return self.entries[self.position][1][0]
        return None

    def take(self, keyword, size=None):
        if self.position >= len(self.entries):
            raise InputError(f"{self.path}: the file ends where '{keyword}' is expected")
        number, fields = self.entries[self.position]
        if fields[0] != keyword:
            raise InputError(f"{self.path}:{number}: '{keyword}' expected, found '{fields[0]}'")
        if size is not None and len(fields) != size:
            raise InputError(f"{self.path}:{number}: '{keyword}' takes {size - 1} fields, not {len(fields) - 1}")
        self.position += 1
        return number, fields

    def error(self, number, message):
        return InputError(f"{self.path}:{number}: {message}")

    def here(self):
        if self.position < len(self.entries):
            return self.entries[self.position][0]
        return self.entries[-1][0] + 1 if self.entries else 1


def read_patterns(path):
    lines = LineCursor(path)
    patterns = PatternSet()

    # header
    _, fields = lines.take("part", 2)
    patterns.part = fields[1]
    number, fields = lines.take("chains", 2)
    if not number_text(fields[1]) or int(fields[1]) < 1:
        raise lines.error(number, f"chain count '{fields[1]}'")
    for index in range(int(fields[1])):
        number, fields = lines.take("chain", 5)
        if fields[1] != str(index):
            raise lines.error(number, f"chain {index} expected, found chain {fields[1]}")
        if not number_text(fields[4]) or int(fields[4]) < 1:
            raise lines.error(number, f"chain length '{fields[4]}'")
        patterns.chains.append(Chain(index, fields[2], fields[3], int(fields[4])))
    while lines.peek() == "setup":
        number, fields = lines.take("setup", 4)
        if any(value not in BITS for value in fields[1:]):
            raise lines.error(number, "setup values must be 0 or 1")
        patterns.setup.append("".join(fields[1:]))
    if not patterns.setup:
        raise lines.error(lines.here(), "no setup line for the scan mode entry")
    number, fields = lines.take("inputs")
    patterns.inputs = fields[1:]
    if not patterns.inputs or len(set(patterns.inputs)) != len(patterns.inputs):
        raise lines.error(number, "capture inputs must be named once each")
    number, fields = lines.take("outputs")
    patterns.outputs = fields[1:]
    if not patterns.outputs or len(set(patterns.outputs)) != len(patterns.outputs):
        raise lines.error(number, "capture outputs must be named once each")
    number, fields = lines.take("patterns", 2)
    if not number_text(fields[1]):
        raise lines.error(number, f"pattern count '{fields[1]}'")
    count = int(fields[1])

    # patterns
    for index in range(count):
        number, fields = lines.take("pattern", 3)
        if fields[1] != str(index):
            raise lines.error(number, f"pattern {index} expected, found pattern {fields[1]}")
        if fields[2] not in KINDS:
            raise lines.error(number, f"pattern kind '{fields[2]}' is not one of {', '.join(KINDS)}")
        pattern = Pattern(fields[2])
        for chain in patterns.chains:
            number, fields = lines.take("load", 3)
            if fields[1] != str(chain.index):
                raise lines.error(number, f"load of chain {chain.index} expected, found chain {fields[1]}")
            if len(fields[2]) != chain.length or not set(fields[2]) <= BITS:
                raise lines.error(number, f"load of chain {chain.index} must be {chain.length} characters 0 or 1")
            pattern.loads.append(fields[2])
        if pattern.kind != "chain":
            number, fields = lines.take("capture", 3)
            if len(fields[1]) != len(patterns.inputs) or not set(fields[1]) <= BITS:
                raise lines.error(number, f"capture inputs must be {len(patterns.inputs)} characters 0 or 1")
            if len(fields[2]) != len(patterns.outputs) or not set(fields[2]) <= EXPECTED_BITS:
                raise lines.error(number, f"capture outputs must be {len(patterns.outputs)} characters 0, 1 or x")
            pattern.capture_inputs, pattern.capture_outputs = fields[1], fields[2]
        for chain in patterns.chains:
            number, fields = lines.take("unload", 3)
            if fields[1] != str(chain.index):
                raise lines.error(number, f"unload of chain {chain.index} expected, found chain {fields[1]}")
            unload = fields[2]
            if len(unload) != chain.length or not set(unload) <= EXPECTED_BITS:
                raise lines.error(number, f"unload of chain {chain.index} must be {chain.length} characters 0, 1 or x")
            load = pattern.loads[chain.index]
            if pattern.kind == "chain" and unload != load:
                for position, (expected, loaded) in enumerate(zip(unload, load), 1):
                    if expected != "x" and expected != loaded:
                        raise lines.error(number, f"chain pattern expects {expected} at position {position} of "
                                          f"chain {chain.index}, where it loads {loaded}")
            pattern.unloads.append(unload)
        lines.take("end", 1)
        patterns.patterns.append(pattern)

    if lines.peek() is not None:
        number, fields = lines.entries[lines.position]
        raise lines.error(number, f"'{fields[0]}' after the last pattern")
    return patterns


def format_patterns(patterns, comments):
    lines = [f"# {comment}" for comment in comments]
    lines.append(f"part {patterns.part}")
    lines.append(f"chains {len(patterns.chains)}")
    for chain in patterns.chains:
        lines.append(f"chain {chain.index} {chain.scan_in} {chain.scan_out} {chain.length}")
    for values in patterns.setup:
        lines.append("setup " + " ".join(values))
    lines.append("inputs " + " ".join(patterns.inputs))
    lines.append("outputs " + " ".join(patterns.outputs))
    lines.append(f"patterns {len(patterns.patterns)}")
    for index, pattern in enumerate(patterns.patterns):
        lines.append(f"pattern {index} {pattern.kind}")
        for chain, load in zip(patterns.chains, pattern.loads):
            lines.append(f"load {chain.index} {load}")
        if pattern.kind != "chain":
            lines.append(f"capture {pattern.capture_inputs} {pattern.capture_outputs}")
        for chain, unload in zip(patterns.chains, pattern.unloads):
            lines.append(f"unload {chain.index} {unload}")
        lines.append("end")
    return "\n".join(lines) + "\n"


# scan chain definition and pinout

def title_part(path, first_line, kind):
    match = re.match(rf"# (\S+) {kind}\b", first_line)
    if not match:
        raise InputError(f"{path}:1: title '# PART {kind}' expected")
    return match.group(1)


def read_chain_definition(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    if not text:
        raise InputError(f"{path}: empty")
    part = title_part(path, text[0], "scan chains")
    chains = []
    latches = []
    current = None
    state = "start"
    for number, line in enumerate(text, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if state == "start":
            if fields != ["chain", "scan_in", "scan_out", "length", "lockup_latches"]:
                raise InputError(f"{path}:{number}: chain table header expected")
            state = "table"
        elif state == "table" and len(fields) == 5:
            if fields[0] != str(len(chains)) or not number_text(fields[3]) or not number_text(fields[4]):
                raise InputError(f"{path}:{number}: row of chain {len(chains)} expected")
            chains.append(Chain(len(chains), fields[1], fields[2], int(fields[3])))
            latches.append(int(fields[4]))
        elif fields[0] == "chain" and len(fields) == 2:
            if current is not None:
                check_section(path, number, current, latches)
            expected = 0 if current is None else current.index + 1
            if fields[1] != str(expected) or expected >= len(chains):
                raise InputError(f"{path}:{number}: section of chain {expected} expected")
            current = chains[expected]
            state = "section"
        elif state == "section" and fields == ["position", "kind", "clock", "instance"]:
            state = "cells"
        elif state == "cells" and len(fields) == 4:
            position, kind, clock, instance = fields
            if kind == "lockup" and position == "-":
                current.lockups += 1
            elif kind == "flop" and position == str(len(current.cells) + 1):
                current.cells.append(instance)
            else:
                raise InputError(f"{path}:{number}: flop {len(current.cells) + 1} or a lockup latch expected")
            if clock not in current.clocks:
                current.clocks.append(clock)
        else:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if current is None or current.index != len(chains) - 1:
        raise InputError(f"{path}: {len(chains)} chains in the table, not every one has its section")
    check_section(path, len(text), current, latches)
    return part, chains


def check_section(path, number, chain, latches):
    if len(chain.cells) != chain.length or chain.lockups != latches[chain.index]:
        raise InputError(f"{path}:{number}: chain {chain.index} lists {len(chain.cells)} flops and {chain.lockups} "
                         f"lockup latches, its table row {chain.length} and {latches[chain.index]}")


def read_pinout(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    if not text:
        raise InputError(f"{path}: empty")
    part = title_part(path, text[0], "pinout")
    pins = []
    for number, line in enumerate(text, 1):
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        if len(fields) != 9:
            raise InputError(f"{path}:{number}: pad row of 9 columns expected")
        if fields[3] in ("in", "out"):
            pins.append((fields[2], fields[3]))
        elif fields[3] not in ("power", "ground"):
            raise InputError(f"{path}:{number}: direction '{fields[3]}'")
    return part, pins


# writing

def check_against(patterns, definition_part, definition, pinout_part, pins):
    problems = []
    if not patterns.part == definition_part == pinout_part:
        problems.append(f"part {patterns.part} of the patterns, {definition_part} of the scan chain definition, "
                        f"{pinout_part} of the pinout")
    if len(definition) != len(patterns.chains):
        problems.append(f"{len(patterns.chains)} chains in the patterns, {len(definition)} in the definition")
    for chain, defined in zip(patterns.chains, definition):
        if (chain.scan_in, chain.scan_out, chain.length) != (defined.scan_in, defined.scan_out, defined.length):
            problems.append(f"chain {chain.index} runs from {chain.scan_in} to {chain.scan_out} with {chain.length} "
                            f"positions in the patterns, from {defined.scan_in} to {defined.scan_out} with "
                            f"{defined.length} in the definition")
    direction = dict(pins)
    for name in (*SCAN_CLOCKS, SCAN_ENABLE, TCK, *TAP_PINS, "rst_n"):
        if direction.get(name) != "in":
            problems.append(f"the pinout has no input {name}")
    for chain in patterns.chains:
        if direction.get(chain.scan_in) != "in" or chain.scan_in in CONTROL_INPUTS:
            problems.append(f"scan input {chain.scan_in} is not a data input of the pinout")
        if direction.get(chain.scan_out) != "out":
            problems.append(f"scan output {chain.scan_out} is not an output of the pinout")
        if chain.scan_in not in patterns.inputs:
            problems.append(f"scan input {chain.scan_in} is not a capture input, so its value in a capture is not "
                            "given")
    if len({chain.scan_in for chain in patterns.chains}) != len(patterns.chains):
        problems.append("two chains share a scan input")
    if len({chain.scan_out for chain in patterns.chains}) != len(patterns.chains):
        problems.append("two chains share a scan output")
    for name in patterns.inputs:
        if direction.get(name) != "in":
            problems.append(f"capture input {name} is not an input of the pinout")
        elif name in CONTROL_INPUTS:
            problems.append(f"capture input {name} is set by the scan procedures, not by a capture")
    for name in patterns.outputs:
        if direction.get(name) != "out":
            problems.append(f"capture output {name} is not an output of the pinout")
    if problems:
        raise InputError("\n".join(problems))


class StilText:
    def __init__(self):
        self.lines = []

    def add(self, line=""):
        self.lines.append(line)

    def group(self, name, members):
        terms = [quoted(member) for member in members]
        rows = [" + ".join(terms[start:start + 6]) for start in range(0, len(terms), 6)]
        self.add(f"  {name} = '" + " +\n      ".join(rows) + "';")

    def data(self, name, text):
        if len(text) <= WRAP:
            self.add(f"    {name}={text};")
            return
        self.add(f"    {name}=")
        for start in range(0, len(text), WRAP):
            self.add("      " + text[start:start + WRAP])
        self.lines[-1] += ";"


def repeat(count, character):
    return character * count if count <= 8 else f"\\r{count} {character}"


def write_stil(patterns, chains, pins, path):
    inputs = [name for name, direction in pins if direction == "in"]
    outputs = [name for name, direction in pins if direction == "out"]
    scan_inputs = [chain.scan_in for chain in patterns.chains]
    scan_outputs = [chain.scan_out for chain in patterns.chains]
    other_inputs = [name for name in inputs if name not in scan_inputs and name not in SCAN_CLOCKS]
    longest = max(chain.length for chain in patterns.chains)
    count = len(patterns.patterns)
    stil = StilText()
    add = stil.add

    add(f"// {patterns.part} scan patterns: {count} patterns of the stuck-at pattern generator, "
        "written for the tester by stil.py")
    add("STIL 1.0;")
    add()
    add("Header {")
    add(f'  Title "{patterns.part} scan patterns";')
    add('  Source "stuck-at pattern generator";')
    add("}")
    add()

    # pins
    add("Signals {")
    for name, direction in pins:
        add(f"  {quoted(name)} {'In' if direction == 'in' else 'Out'};")
    add("}")
    add()
    add("SignalGroups {")
    stil.group("all_inputs", inputs)
    stil.group("all_outputs", outputs)
    stil.group("scan_inputs", scan_inputs)
    stil.group("scan_outputs", scan_outputs)
    stil.group("scan_clocks", SCAN_CLOCKS)
    stil.group("tap", TAP_PINS)
    stil.group("other_inputs", other_inputs)
    stil.group("capture_inputs", patterns.inputs)
    stil.group("capture_outputs", patterns.outputs)
    add("}")
    add()

    # chains
    add("ScanStructures {")
    add("  // ScanCells run from the scan input to the scan output, position 1 first. The first bit of a load")
    add("  // ends in the last cell, and the first bit of an unload is the last cell's.")
    if any(chain.length < longest for chain in patterns.chains):
        add(f"  // Shorter chains take filler bits first, so that every load and unload has {longest} bits.")
    for chain in chains:
        add(f"  ScanChain chain_{chain.index} {{")
        add(f"    ScanLength {chain.length};")
        add(f"    ScanIn {quoted(chain.scan_in)};")
        add(f"    ScanOut {quoted(chain.scan_out)};")
        add("    ScanInversion 0;")
        add("    ScanCells")
        for cell in chain.cells:
            add(f"      {quoted(cell)}")
        stil.lines[-1] += ";"
        add("    ScanMasterClock " + " ".join(quoted(clock) for clock in chain.clocks) + ";")
        add("  }")
    add("}")
    add()

    # waveforms
    add("Timing {")
    add("  WaveformTable tap {")
    add(f"    Period {nanoseconds(TAP_PERIOD)};")
    add("    Waveforms {")
    add(f"      all_inputs {{ 01 {{ '0ns' D/U; }} }}")
    add("      // TCK falls at the start of the next cycle")
    add(f"      {quoted(TCK)} {{ P {{ '0ns' D; {nanoseconds(TCK_RISE)} U; }} }}")
    add(f"      all_outputs {{ X {{ '0ns' X; }} }}")
    add("    }")
    add("  }")
    add("  WaveformTable shift {")
    add(f"    Period {nanoseconds(SHIFT_PERIOD)};")
    add("    Waveforms {")
    add(f"      other_inputs {{ 01 {{ '0ns' D/U; }} }}")
    add(f"      scan_inputs {{ 01 {{ {nanoseconds(SCAN_INPUT_TIME)} D/U; }} }}")
    add(f"      scan_clocks {{ 0 {{ '0ns' D; }} P {{ '0ns' U; {nanoseconds(SHIFT_FALL)} D; }} }}")
    add(f"      all_outputs {{ X {{ '0ns' X; }} }}")
    add("      // lout_z is valid 11.2 ns after the clock edge at the slow corner (lout_clk 6.2 ns late, then")
    add("      // 5.0 ns) and holds until the next edge at lout_clk, 42.4 ns at the fast corner")
    add(f"      scan_outputs {{ LH {{ '0ns' X; {nanoseconds(SCAN_STROBE_TIME)} L/H; }} }}")
    add("    }")
    add("  }")
    add("  WaveformTable capture {")
    add(f"    Period {nanoseconds(CAPTURE_PERIOD)};")
    add("    Waveforms {")
    add(f"      all_inputs {{ 01 {{ '0ns' D/U; }} }}")
    add(f"      scan_clocks {{ P {{ '0ns' U; {nanoseconds(CAPTURE_FALL)} D; }} }}")
    add(f"      all_outputs {{ X {{ '0ns' X; }} }}")
    add(f"      capture_outputs {{ LH {{ '0ns' X; {nanoseconds(CAPTURE_STROBE_TIME)} L/H; }} }}")
    add("    }")
    add("  }")
    add("}")
    add()

    add("PatternBurst scan_burst {")
    add("  PatList { scan_patterns; }")
    add("}")
    add()
    add("PatternExec {")
    add("  PatternBurst scan_burst;")
    add("}")
    add()

    # procedures
    chains_count = len(patterns.chains)
    add("Procedures {")
    add("  load_unload {")
    add("    W shift;")
    add("    // the first bit is applied and the captured last cells are strobed before the first edge")
    add(f"    V {{ {quoted(SCAN_ENABLE)}=1; scan_clocks=00; scan_inputs={repeat(chains_count, '#')}; "
        f"scan_outputs={repeat(chains_count, '#')}; }}")
    add(f"    Shift {{ V {{ scan_clocks=PP; scan_inputs={repeat(chains_count, '#')}; "
        f"scan_outputs={repeat(chains_count, '#')}; }} }}")
    add(f"    V {{ scan_clocks=PP; scan_outputs={repeat(chains_count, 'X')}; }}")
    add("  }")
    for clock in SCAN_CLOCKS:
        add(f"  capture_{clock} {{")
        add("    W capture;")
        add(f"    V {{ {quoted(SCAN_ENABLE)}=0; scan_clocks=00; "
            f"capture_inputs={repeat(len(patterns.inputs), '#')}; }}")
        add(f"    V {{ capture_outputs={repeat(len(patterns.outputs), '#')}; }}")
        add(f"    V {{ {quoted(clock)}=P; capture_outputs={repeat(len(patterns.outputs), 'X')}; }}")
        add("  }")
    add("}")
    add()

    # scan mode entry
    initial = "".join("1" if name in IDLE_HIGH else "0" for name in inputs)
    add("MacroDefs {")
    add("  test_setup {")
    add("    W tap;")
    add(f"    C {{ all_inputs={initial}; all_outputs={repeat(len(outputs), 'X')}; }}")
    for values in patterns.setup:
        add(f"    V {{ tap={values}; {quoted(TCK)}=P; }}")
    park = [f"tap={patterns.setup[-1][0]}00;", f"{quoted(TCK)}=0;"]
    park += [f"{quoted(name)}=0;" for name in parked_inputs(patterns, inputs)]
    add("    // TRST keeps its value, TMS and TDI go low and TCK stays low from here on")
    add("    V { " + " ".join(park) + " }")
    add("  }")
    add("}")
    add()

    # patterns
    add("Pattern scan_patterns {")
    add("  W tap;")
    add('  "scan mode": Macro test_setup;')
    previous = None
    for index, pattern in enumerate(patterns.patterns):
        add(f"  Ann {{* pattern {index} {pattern.kind} *}}")
        add(f'  "pattern {index}": Call load_unload {{')
        for chain, load in zip(patterns.chains, pattern.loads):
            stil.data(quoted(chain.scan_in), "0" * (longest - chain.length) + load[::-1])
        if previous is not None:
            unload_data(stil, patterns.chains, previous, longest)
        add("  }")
        if pattern.kind != "chain":
            add(f"  Call capture_{pattern.kind} {{")
            stil.data("capture_inputs", pattern.capture_inputs)
            stil.data("capture_outputs", pattern.capture_outputs.translate(TO_STIL))
            add("  }")
        previous = pattern
    if previous is not None:
        add(f"  Ann {{* unload {count - 1} *}}")
        add(f'  "unload {count - 1}": Call load_unload {{')
        unload_data(stil, patterns.chains, previous, longest)
        add("  }")
    add("}")

    with open(path, "w") as handle:
        handle.write("\n".join(stil.lines) + "\n")


def unload_data(stil, chains, pattern, longest):
    for chain, unload in zip(chains, pattern.unloads):
        stil.data(quoted(chain.scan_out), unload[::-1].translate(TO_STIL) + "X" * (longest - chain.length))


def parked_inputs(patterns, inputs):
    # Capture inputs keep their scan mode entry values until the first capture sets them, as the
    # pattern generator assumes, so none moves when TCK stops.
    return []


# STIL syntax

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<ann>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};=:'"]+)
  | (?P<bad>.)
""", re.S | re.X)


class Statement:
    __slots__ = ("line", "label", "head", "body")

    def __init__(self, line, label, head, body):
        self.line = line
        self.label = label
        self.head = head
        self.body = body

    def words(self):
        return [text for _, text, _ in self.head]


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise InputError(f"{path}:{line}: cannot read '{value}'")
        if kind != "space" and kind != "comment":
            tokens.append((kind, value, line))
        if "\n" in value:
            line += value.count("\n")
    return tokens, line


def parse_block(tokens, index, path, end_line, closed):
    statements = []
    while True:
        if index >= len(tokens):
            if closed:
                raise InputError(f"{path}:{end_line}: the file ends inside a block")
            return statements, index
        kind, text, line = tokens[index]
        if kind == "punct" and text == "}":
            if not closed:
                raise InputError(f"{path}:{line}: '}}' without its block")
            return statements, index + 1
        label = None
        if kind == "string" and index + 1 < len(tokens) and tokens[index + 1][:2] == ("punct", ":"):
            label = text[1:-1]
            index += 2
        head = []
        body = None
        while True:
            if index >= len(tokens):
                raise InputError(f"{path}:{end_line}: the file ends inside a statement")
            token = tokens[index]
            if token[0] == "punct" and token[1] in ";{}":
                break
            if token[0] == "punct" and token[1] == ":":
                raise InputError(f"{path}:{token[2]}: ':' after something other than a label")
            head.append(token)
            index += 1
            if token[0] == "ann":
                break
        if not head:
            raise InputError(f"{path}:{tokens[index][2]}: empty statement")
        first_line = head[0][2]
        if head[-1][0] == "ann":
            if len(head) != 2 or head[0][1] != "Ann":
                raise InputError(f"{path}:{first_line}: annotation without Ann")
        elif tokens[index][1] == ";":
            index += 1
        elif tokens[index][1] == "{":
            body, index = parse_block(tokens, index + 1, path, end_line, True)
        else:
            raise InputError(f"{path}:{tokens[index][2]}: ';' missing before '}}'")
        statements.append(Statement(first_line, label, head, body))


def parse_stil(path):
    with open(path) as handle:
        text = handle.read()
    tokens, end_line = tokenize(text, path)
    statements, _ = parse_block(tokens, 0, path, end_line, False)
    return statements


def time_value(token, path):
    match = re.fullmatch(r"'([0-9]+(?:\.[0-9]+)?)ns'", token[1]) if token[0] == "expr" else None
    if not match:
        raise InputError(f"{path}:{token[2]}: time '{token[1]}' is not of the form 'Nns'")
    return float(match.group(1))


# STIL reading

class WaveformTable:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.period = None
        self.waves = {}


class Stil:
    def __init__(self, path):
        self.path = path
        self.part = None
        self.signals = {}
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.setup = []
        self.timing = []
        self.patterns = None
        self.shift_maps = {}
        self.park = None

    def error(self, line, message):
        return InputError(f"{self.path}:{line}: {message}")

    def unknown(self, statement, where):
        return self.error(statement.line, f"statement '{' '.join(statement.words()[:3])}' not understood in {where}")

    def signal_list(self, token):
        kind, text, line = token
        if kind == "string":
            if text[1:-1] not in self.signals:
                raise self.error(line, f"unknown signal {text}")
            return [text[1:-1]]
        if kind == "word" and text in self.groups:
            return self.groups[text]
        raise self.error(line, f"unknown signal or group {text}")

    def data(self, tokens):
        words = [text for _, text, _ in tokens]
        if not any(word.startswith("\\") for word in words):
            return "".join(words)
        parts = []
        index = 0
        while index < len(words):
            match = re.fullmatch(r"\\r([0-9]+)", words[index])
            if match:
                if index + 1 >= len(words):
                    raise self.error(tokens[index][2], "repeat without data")
                parts.append(words[index + 1] * int(match.group(1)))
                index += 2
            else:
                parts.append(words[index])
                index += 1
        return "".join(parts)

    def check_characters(self, tokens, text):
        bad = set(text) - STIL_CHARACTERS - {"#"}
        if bad:
            for _, word, line in tokens:
                for character in word:
                    if character in bad:
                        raise self.error(line, f"character '{character}' is none of 0 1 L H X P N")

    def assignments(self, statement, where):
        result = {}
        for item in statement.body:
            if (item.label or item.body is not None or len(item.head) < 3
                    or item.head[1][:2] != ("punct", "=")):
                raise self.unknown(item, where)
            names = self.signal_list(item.head[0])
            text = self.data(item.head[2:])
            self.check_characters(item.head[2:], text)
            if len(text) != len(names):
                raise self.error(item.line, f"{len(text)} characters for {len(names)} signals")
            for name, character in zip(names, text):
                if name in result:
                    raise self.error(item.line, f"{name} assigned twice in one vector")
                result[name] = character
        return result


def read_stil(path):
    stil = Stil(path)
    statements = parse_stil(path)
    if not statements or statements[0].words() != ["STIL", "1.0"] or statements[0].body is not None:
        raise stil.error(statements[0].line if statements else 1, "the file must start with 'STIL 1.0;'")
    blocks = {}
    for statement in statements[1:]:
        words = statement.words()
        named = words[0] in ("PatternBurst", "Pattern")
        if (statement.label or statement.body is None or words[0] not in TOP_BLOCKS
                or len(words) != (2 if named else 1)):
            raise stil.unknown(statement, "the file")
        if words[0] in blocks:
            raise stil.error(statement.line, f"second {words[0]} block")
        blocks[words[0]] = statement
    for keyword in TOP_BLOCKS:
        if keyword not in blocks:
            raise stil.error(1, f"no {keyword} block")

    read_header(stil, blocks["Header"])
    read_signals(stil, blocks["Signals"])
    read_groups(stil, blocks["SignalGroups"])
    read_chains(stil, blocks["ScanStructures"])
    read_timing(stil, blocks["Timing"])
    read_procedures(stil, blocks["Procedures"])
    read_macros(stil, blocks["MacroDefs"])
    read_burst(stil, blocks["PatternBurst"], blocks["PatternExec"], blocks["Pattern"])
    read_pattern_block(stil, blocks["Pattern"])
    return stil


TOP_BLOCKS = ("Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst", "PatternExec",
              "Procedures", "MacroDefs", "Pattern")


def read_header(stil, block):
    for statement in block.body:
        words = statement.words()
        if (statement.body is None and not statement.label and len(words) == 2
                and statement.head[1][0] == "string"):
            if words[0] == "Title":
                match = re.fullmatch(r'"(\S+) scan patterns"', words[1])
                if not match:
                    raise stil.error(statement.line, "Title must be \"PART scan patterns\"")
                stil.part = match.group(1)
                continue
            if words[0] == "Source":
                continue
        raise stil.unknown(statement, "Header")
    if stil.part is None:
        raise stil.error(block.line, "Header without Title")


def read_signals(stil, block):
    for statement in block.body:
        words = statement.words()
        if (statement.body is not None or statement.label or len(words) != 2
                or statement.head[0][0] != "string" or words[1] not in ("In", "Out")):
            raise stil.unknown(statement, "Signals")
        name = words[0][1:-1]
        if name in stil.signals:
            raise stil.error(statement.line, f"signal {name} declared twice")
        stil.signals[name] = words[1]


GROUPS = ("all_inputs", "all_outputs", "scan_inputs", "scan_outputs", "scan_clocks", "tap", "other_inputs",
          "capture_inputs", "capture_outputs")


def read_groups(stil, block):
    lines = {}
    for statement in block.body:
        head = statement.head
        if (statement.body is not None or statement.label or len(head) != 3 or head[0][0] != "word"
                or head[1][:2] != ("punct", "=") or head[2][0] != "expr" or head[0][1] not in GROUPS):
            raise stil.unknown(statement, "SignalGroups")
        name = head[0][1]
        inner = head[2][1][1:-1]
        if name in stil.groups:
            raise stil.error(statement.line, f"group {name} defined twice")
        if not re.fullmatch(r'\s*"[^"]+"(\s*\+\s*"[^"]+")*\s*', inner):
            raise stil.error(statement.line, f"group {name} is not a sum of quoted signals")
        members = re.findall(r'"([^"]+)"', inner)
        for member in members:
            if member not in stil.signals:
                raise stil.error(statement.line, f"group {name} names unknown signal {member}")
        if len(set(members)) != len(members):
            raise stil.error(statement.line, f"group {name} names a signal twice")
        stil.groups[name] = members
        lines[name] = statement.line
    for name in GROUPS:
        if name not in stil.groups:
            raise stil.error(block.line, f"no group {name}")

    inputs = [name for name, direction in stil.signals.items() if direction == "In"]
    outputs = [name for name, direction in stil.signals.items() if direction == "Out"]
    groups = stil.groups
    if groups["all_inputs"] != inputs:
        raise stil.error(lines["all_inputs"], "all_inputs must list every In signal in the order of Signals")
    if groups["all_outputs"] != outputs:
        raise stil.error(lines["all_outputs"], "all_outputs must list every Out signal in the order of Signals")
    if tuple(groups["scan_clocks"]) != SCAN_CLOCKS:
        raise stil.error(lines["scan_clocks"], f"scan_clocks must be {' and '.join(SCAN_CLOCKS)}")
    if tuple(groups["tap"]) != TAP_PINS:
        raise stil.error(lines["tap"], f"tap must be {', '.join(TAP_PINS)}")
    for name in (SCAN_ENABLE, TCK, *SCAN_CLOCKS, *TAP_PINS):
        if stil.signals.get(name) != "In":
            raise stil.error(block.line, f"no input {name}")
    for name in ("scan_inputs", "capture_inputs"):
        for member in groups[name]:
            if stil.signals[member] != "In" or member in CONTROL_INPUTS:
                raise stil.error(lines[name], f"{name} holds {member}, which is not a data input")
    for name in ("scan_outputs", "capture_outputs"):
        for member in groups[name]:
            if stil.signals[member] != "Out":
                raise stil.error(lines[name], f"{name} holds {member}, which is not an output")
    others = [name for name in inputs if name not in groups["scan_inputs"] and name not in SCAN_CLOCKS]
    if groups["other_inputs"] != others:
        raise stil.error(lines["other_inputs"], "other_inputs must be every input but the scan inputs and clocks")


def read_chains(stil, block):
    for statement in block.body:
        words = statement.words()
        if statement.label or statement.body is None or len(words) != 2 or words[0] != "ScanChain":
            raise stil.unknown(statement, "ScanStructures")
        index = len(stil.chains)
        if words[1] != f"chain_{index}":
            raise stil.error(statement.line, f"ScanChain chain_{index} expected")
        fields = {}
        for item in statement.body:
            item_words = item.words()
            if item.label or item.body is not None or item_words[0] not in CHAIN_FIELDS:
                raise stil.unknown(item, f"ScanChain chain_{index}")
            if item_words[0] in fields:
                raise stil.error(item.line, f"second {item_words[0]}")
            fields[item_words[0]] = item
        for keyword in CHAIN_FIELDS:
            if keyword not in fields:
                raise stil.error(statement.line, f"chain_{index} has no {keyword}")

        length_words = fields["ScanLength"].words()
        if len(length_words) != 2 or not number_text(length_words[1]) or int(length_words[1]) < 1:
            raise stil.error(fields["ScanLength"].line, "ScanLength must be a positive whole number")
        ports = []
        for keyword, direction in (("ScanIn", "In"), ("ScanOut", "Out")):
            item = fields[keyword]
            if len(item.head) != 2 or item.head[1][0] != "string":
                raise stil.error(item.line, f"{keyword} must name one signal")
            name = item.head[1][1][1:-1]
            if stil.signals.get(name) != direction:
                raise stil.error(item.line, f"{keyword} {name} is not an {direction} signal")
            ports.append(name)
        if fields["ScanInversion"].words() != ["ScanInversion", "0"]:
            raise stil.error(fields["ScanInversion"].line, "only ScanInversion 0 is read")
        cells_item = fields["ScanCells"]
        if any(kind != "string" for kind, _, _ in cells_item.head[1:]):
            raise stil.error(cells_item.line, "ScanCells must list quoted cell names")
        clocks_item = fields["ScanMasterClock"]
        clocks = [text[1:-1] for kind, text, _ in clocks_item.head[1:]]
        if not clocks or any(kind != "string" for kind, _, _ in clocks_item.head[1:]) \
                or not set(clocks) <= set(SCAN_CLOCKS):
            raise stil.error(clocks_item.line, f"ScanMasterClock must name {' or '.join(SCAN_CLOCKS)}")

        chain = Chain(index, ports[0], ports[1], int(length_words[1]))
        chain.cells = [text[1:-1] for _, text, _ in cells_item.head[1:]]
        chain.clocks = clocks
        if len(chain.cells) != chain.length:
            raise stil.error(fields["ScanLength"].line, f"chain_{index} has ScanLength {chain.length} but "
                             f"{len(chain.cells)} ScanCells")
        stil.chains.append(chain)
    if not stil.chains:
        raise stil.error(block.line, "no ScanChain")
    if stil.groups["scan_inputs"] != [chain.scan_in for chain in stil.chains]:
        raise stil.error(block.line, "scan_inputs must be the chains' ScanIn signals in chain order")
    if stil.groups["scan_outputs"] != [chain.scan_out for chain in stil.chains]:
        raise stil.error(block.line, "scan_outputs must be the chains' ScanOut signals in chain order")
    if not set(stil.groups["scan_inputs"]) <= set(stil.groups["capture_inputs"]):
        raise stil.error(block.line, "every scan input must be a capture input")


CHAIN_FIELDS = ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanCells", "ScanMasterClock")
EVENTS = set("DUXLH")


def read_timing(stil, block):
    for statement in block.body:
        words = statement.words()
        if statement.label or statement.body is None or len(words) != 2 or words[0] != "WaveformTable":
            raise stil.unknown(statement, "Timing")
        if words[1] in stil.tables:
            raise stil.error(statement.line, f"second WaveformTable {words[1]}")
        table = WaveformTable(words[1], statement.line)
        for item in statement.body:
            item_words = item.words()
            if item.label:
                raise stil.unknown(item, f"WaveformTable {table.name}")
            if item_words[0] == "Period" and item.body is None and len(item.head) == 2 and table.period is None:
                table.period = time_value(item.head[1], stil.path)
                if table.period <= 0:
                    raise stil.error(item.line, "Period must be positive")
            elif item_words == ["Waveforms"] and item.body is not None and not table.waves:
                read_waveforms(stil, table, item)
            else:
                raise stil.unknown(item, f"WaveformTable {table.name}")
        if table.period is None or not table.waves:
            raise stil.error(statement.line, f"WaveformTable {table.name} needs a Period and Waveforms")
        for signal, characters in table.waves.items():
            for character, events in characters.items():
                if events[-1][0] >= table.period:
                    raise stil.error(statement.line, f"{signal} {character} has an event beyond the Period")
        stil.tables[table.name] = table


def read_waveforms(stil, table, block):
    for statement in block.body:
        if statement.label or statement.body is None or len(statement.head) != 1:
            raise stil.unknown(statement, f"Waveforms of {table.name}")
        signals = stil.signal_list(statement.head[0])
        for wave in statement.body:
            if wave.label or wave.body is None or len(wave.head) != 1 or wave.head[0][0] != "word":
                raise stil.unknown(wave, f"Waveforms of {table.name}")
            characters = wave.head[0][1]
            if not set(characters) <= STIL_CHARACTERS or len(set(characters)) != len(characters):
                raise stil.error(wave.line, f"waveform characters '{characters}'")
            events = {character: [] for character in characters}
            for event in wave.body:
                if (event.label or event.body is not None or len(event.head) != 2
                        or event.head[1][0] != "word"):
                    raise stil.unknown(event, f"Waveforms of {table.name}")
                moment = time_value(event.head[0], stil.path)
                letters = event.head[1][1].split("/")
                if len(letters) == 1:
                    letters = letters * len(characters)
                if len(letters) != len(characters) or any(letter not in EVENTS for letter in letters):
                    raise stil.error(event.line, f"events '{event.head[1][1]}' for '{characters}'")
                for character, letter in zip(characters, letters):
                    if events[character] and events[character][-1][0] > moment:
                        raise stil.error(event.line, "events out of time order")
                    events[character].append((moment, letter))
            for signal in signals:
                defined = table.waves.setdefault(signal, {})
                for character in characters:
                    if character in defined:
                        raise stil.error(wave.line, f"{signal} {character} defined twice in {table.name}")
                    if not events[character]:
                        raise stil.error(wave.line, f"{character} has no event")
                    defined[character] = events[character]


def waveform(stil, table, signal, character, line):
    try:
        return table.waves[signal][character]
    except KeyError:
        raise stil.error(line, f"{signal} has no waveform {character} in WaveformTable {table.name}") from None


def drive_time(stil, table, signals, character, line):
    letter = {"0": "D", "1": "U"}[character]
    times = set()
    for signal in signals:
        events = waveform(stil, table, signal, character, line)
        if len(events) != 1 or events[0][1] != letter:
            raise stil.error(line, f"{signal} {character} in {table.name} must be one {letter} event")
        times.add(events[0][0])
    if len(times) != 1:
        raise stil.error(line, f"{character} is not driven at one time on every signal in {table.name}")
    return times.pop()


def strobe_time(stil, table, signals, line):
    times = set()
    for signal in signals:
        for character in "LH":
            events = waveform(stil, table, signal, character, line)
            compares = [event for event in events if event[1] != "X"]
            if len(compares) != 1 or compares[0][1] != character:
                raise stil.error(line, f"{signal} {character} in {table.name} must be one compare of {character}")
            times.add(compares[0][0])
        if any(letter != "X" for _, letter in waveform(stil, table, signal, "X", line)):
            raise stil.error(line, f"{signal} X in {table.name} must not compare")
    if len(times) != 1:
        raise stil.error(line, f"outputs are not strobed at one time in {table.name}")
    return times.pop()


def pulse_times(stil, table, signals, line, falls=True):
    shapes = set()
    for signal in signals:
        events = waveform(stil, table, signal, "P", line)
        letters = "".join(letter for _, letter in events)
        if events[0] == (0.0, "D"):
            events = events[1:]
            letters = letters[1:]
        if letters != ("UD" if falls else "U"):
            raise stil.error(line, f"{signal} P in {table.name} must rise{' and fall' if falls else ''} once")
        drive_time(stil, table, [signal], "0", line)
        shapes.add(tuple(moment for moment, _ in events))
    if len(shapes) != 1:
        raise stil.error(line, f"the clocks do not pulse together in {table.name}")
    return shapes.pop()


class Vector:
    __slots__ = ("line", "values", "shift")

    def __init__(self, line, values, shift):
        self.line = line
        self.values = values
        self.shift = shift


def vector_program(stil, statement, where, allow_shift, allow_condition):
    body = statement.body
    if not body or body[0].words()[0] != "W" or len(body[0].head) != 2 or body[0].body is not None:
        raise stil.error(statement.line, f"{where} must start with W")
    table_name = body[0].words()[1]
    if table_name not in stil.tables:
        raise stil.error(body[0].line, f"unknown WaveformTable {table_name}")
    condition = None
    vectors = []
    for item in body[1:]:
        words = item.words()
        if item.label or item.body is None:
            raise stil.unknown(item, where)
        if words == ["V"]:
            vectors.append(Vector(item.line, stil.assignments(item, where), False))
        elif words == ["C"] and allow_condition and condition is None and not vectors:
            condition = (item.line, stil.assignments(item, where))
        elif words == ["Shift"] and allow_shift:
            if len(item.body) != 1 or item.body[0].words() != ["V"] or item.body[0].label \
                    or item.body[0].body is None:
                raise stil.error(item.line, "Shift must hold one V")
            vectors.append(Vector(item.line, stil.assignments(item.body[0], where), True))
        else:
            raise stil.unknown(item, where)
    return stil.tables[table_name], condition, vectors


def check_characters_defined(stil, table, vectors):
    for vector in vectors:
        for signal, character in vector.values.items():
            if character != "#":
                waveform(stil, table, signal, character, vector.line)


def check_strobes_end(stil, vectors, group, where):
    # a strobe of parameter data must be replaced in the next vector, or it would be repeated there
    outputs = stil.groups[group]
    for vector, following in zip(vectors, vectors[1:] + [None]):
        if any(vector.values.get(signal) == "#" for signal in outputs):
            if following is None:
                raise stil.error(vector.line, f"{where} must not end on a strobe of {group}")
            if any(signal not in following.values for signal in outputs):
                raise stil.error(following.line, f"{where}: {group} keep the strobe of the vector before")


def uniform(stil, vector, signals, what):
    values = {vector.values.get(signal) for signal in signals}
    if len(values) != 1:
        raise stil.error(vector.line, f"{what} must be assigned alike in each vector")
    return values.pop()


def read_procedures(stil, block):
    for statement in block.body:
        words = statement.words()
        if statement.label or statement.body is None or len(words) != 1:
            raise stil.unknown(statement, "Procedures")
        name = words[0]
        if name in stil.procedures:
            raise stil.error(statement.line, f"procedure {name} defined twice")
        if name == "load_unload":
            stil.procedures[name] = read_load_unload(stil, statement)
        elif name in (f"capture_{clock}" for clock in SCAN_CLOCKS):
            stil.procedures[name] = read_capture(stil, statement, name)
        else:
            raise stil.unknown(statement, "Procedures")
    if "load_unload" not in stil.procedures:
        raise stil.error(block.line, "no load_unload procedure")


class ShiftProcedure:
    def __init__(self, before, repeated, after):
        self.before = before
        self.repeated = repeated
        self.after = after


def read_load_unload(stil, statement):
    table, _, vectors = vector_program(stil, statement, "load_unload", True, False)
    scan_inputs = stil.groups["scan_inputs"]
    scan_outputs = stil.groups["scan_outputs"]
    allowed = set(scan_inputs) | set(scan_outputs) | set(SCAN_CLOCKS) | {SCAN_ENABLE}
    check_characters_defined(stil, table, vectors)
    check_strobes_end(stil, vectors, "scan_outputs", "load_unload")
    if sum(vector.shift for vector in vectors) != 1:
        raise stil.error(statement.line, "load_unload must hold one Shift")

    # timing
    line = statement.line
    rise, fall = pulse_times(stil, table, SCAN_CLOCKS, line)
    scan_in_time = drive_time(stil, table, scan_inputs, "0", line)
    if drive_time(stil, table, scan_inputs, "1", line) != scan_in_time:
        raise stil.error(line, "scan inputs rise and fall at different times")
    strobe = strobe_time(stil, table, scan_outputs, line)
    if scan_in_time == rise or strobe == rise:
        raise stil.error(line, "a scan input change or strobe falls on the clock edge")
    delay = scan_in_time - rise if scan_in_time > rise else scan_in_time - rise + table.period
    if not INPUT_DELAY[0] <= delay <= INPUT_DELAY[1]:
        raise stil.error(line, f"scan inputs change {delay:g} ns after the rising clock edge, the scan hand-off "
                         f"allows {INPUT_DELAY[0]:g} to {INPUT_DELAY[1]:g} ns")
    after_edge = strobe - rise if strobe > rise else strobe - rise + table.period
    valid = LOUT_CLK_LAG[1] + OUTPUT_VALID
    if not valid <= after_edge < table.period + LOUT_CLK_LAG[0]:
        raise stil.error(line, f"scan outputs strobed {after_edge:g} ns after the rising clock edge, valid from "
                         f"{valid:g} ns until the next edge at lout_clk, {table.period + LOUT_CLK_LAG[0]:g} ns")
    stil.timing.append(f"shift cycle {table.period:g} ns: clk and lin_clk rise at {rise:g} ns and fall at "
                       f"{fall:g} ns, scan inputs change at {scan_in_time:g} ns, scan outputs are strobed at "
                       f"{strobe:g} ns")

    # events of each vector in time order
    state = {}
    steps = []
    for vector in vectors:
        if set(vector.values) - allowed:
            extra = sorted(set(vector.values) - allowed)[0]
            raise stil.error(vector.line, f"load_unload sets {extra}, which is not a scan pin, clock or "
                             f"{SCAN_ENABLE}")
        state.update(vector.values)
        uniform(stil, vector, SCAN_CLOCKS, "the scan clocks")
        clocks = {state.get(clock) for clock in SCAN_CLOCKS}
        if len(clocks) != 1 or clocks == {None}:
            raise stil.error(vector.line, "clk and lin_clk must both be set, and alike")
        loads = uniform(stil, vector, scan_inputs, "scan_inputs")
        strobes = uniform(stil, vector, scan_outputs, "scan_outputs")
        if loads not in (None, "#") or strobes not in (None, "#", "X"):
            raise stil.error(vector.line, "scan inputs take parameter data and scan outputs data or X")
        events = []
        if clocks == {"P"}:
            if state.get(SCAN_ENABLE) != "1":
                raise stil.error(vector.line, f"the scan clocks pulse without {SCAN_ENABLE} high")
            events.append((rise, "edge"))
        if loads == "#":
            events.append((scan_in_time, "load"))
        if strobes == "#":
            events.append((strobe, "strobe"))
        events.sort()
        steps.append(([event for _, event in events], vector.shift))
    index = [shift for _, shift in steps].index(True)
    repeated = steps[index][0]
    if "load" not in repeated or "strobe" not in repeated:
        raise stil.error(vectors[index].line, "the Shift vector must take scan input and scan output data")
    return ShiftProcedure([events for events, _ in steps[:index]], repeated,
                          [events for events, _ in steps[index + 1:]])


def read_capture(stil, statement, name):
    table, _, vectors = vector_program(stil, statement, name, False, False)
    inputs = stil.groups["capture_inputs"]
    outputs = stil.groups["capture_outputs"]
    allowed = set(inputs) | set(outputs) | set(SCAN_CLOCKS) | {SCAN_ENABLE}
    check_characters_defined(stil, table, vectors)
    check_strobes_end(stil, vectors, "capture_outputs", name)
    line = statement.line
    state = {}
    applied = strobed = pulsed = None
    clock = None
    for number, vector in enumerate(vectors):
        if set(vector.values) - allowed:
            extra = sorted(set(vector.values) - allowed)[0]
            raise stil.error(vector.line, f"{name} sets {extra}, which is not a capture pin, clock or {SCAN_ENABLE}")
        state.update(vector.values)
        if uniform(stil, vector, inputs, "capture_inputs") == "#":
            if applied is not None:
                raise stil.error(vector.line, "capture inputs applied twice")
            applied = number
        if uniform(stil, vector, outputs, "capture_outputs") == "#":
            if strobed is not None:
                raise stil.error(vector.line, "capture outputs strobed twice")
            strobed = number
        pulses = [signal for signal in SCAN_CLOCKS if state.get(signal) == "P"]
        if any(state.get(signal) not in ("0", "P") for signal in SCAN_CLOCKS):
            raise stil.error(vector.line, "clk and lin_clk must both be set to 0 or P")
        if pulses:
            if len(pulses) != 1 or pulsed is not None:
                raise stil.error(vector.line, "a capture pulses exactly one clock once")
            if state.get(SCAN_ENABLE) != "0":
                raise stil.error(vector.line, f"the capture clock pulses without {SCAN_ENABLE} low")
            pulsed = number
            clock = pulses[0]
    if applied is None or strobed is None or pulsed is None or not applied < strobed < pulsed:
        raise stil.error(line, f"{name} must apply the capture inputs, strobe the capture outputs, then pulse a clock, "
                         "in three vectors in that order")
    if name != f"capture_{clock}":
        raise stil.error(line, f"{name} pulses {clock}")
    for character in "01":
        drive_time(stil, table, inputs, character, line)
    strobe = strobe_time(stil, table, outputs, line)
    rise, fall = pulse_times(stil, table, [clock], line)
    stil.timing.append(f"{name}: cycles of {table.period:g} ns, capture inputs applied in cycle {applied + 1}, "
                       f"capture outputs strobed at {strobe:g} ns of cycle {strobed + 1}, {clock} high from "
                       f"{rise:g} to {fall:g} ns of cycle {pulsed + 1}")
    return clock


def read_macros(stil, block):
    statement = block.body[0] if block.body else block
    if len(block.body) != 1 or statement.words() != ["test_setup"] or statement.body is None or statement.label:
        raise stil.unknown(statement, "MacroDefs")
    table, condition, vectors = vector_program(stil, statement, "test_setup", False, True)
    inputs = stil.groups["all_inputs"]
    outputs = stil.groups["all_outputs"]
    check_characters_defined(stil, table, vectors)
    if condition is None:
        raise stil.error(statement.line, "test_setup must set every pin with C first")
    line, values = condition
    for signal, character in values.items():
        waveform(stil, table, signal, character, line)
    expected = {name: "1" if name in IDLE_HIGH else "0" for name in inputs}
    expected.update({name: "X" for name in outputs})
    if values != expected:
        raise stil.error(line, "C must hold rst_n and spi_cs_n high, every other input low and every output X")

    if table.period < TAP_PERIOD:
        raise stil.error(statement.line, f"TCK cycles of {table.period:g} ns, the TAP takes {TAP_PERIOD:g} ns at least")
    rise, = pulse_times(stil, table, [TCK], statement.line, falls=False)
    for character in "01":
        if drive_time(stil, table, TAP_PINS, character, statement.line) >= rise:
            raise stil.error(statement.line, "TMS, TDI and TRST must change before TCK rises")
    if not vectors:
        raise stil.error(statement.line, "test_setup has no vector")
    for vector in vectors[:-1]:
        if set(vector.values) != set(TAP_PINS) | {TCK} or vector.values[TCK] != "P":
            raise stil.error(vector.line, "a scan mode entry vector sets the tap group and pulses jtag_tck")
        stil.setup.append("".join(vector.values[name] for name in TAP_PINS))
    if not stil.setup:
        raise stil.error(statement.line, "test_setup has no TCK cycle")
    stil.park = vectors[-1]
    stil.timing.append(f"scan mode entry: {len(stil.setup)} TCK cycles of {table.period:g} ns, TMS, TDI and TRST "
                       f"set at their start and TCK rising at {rise:g} ns")


def check_park(stil):
    vector = stil.park
    expected = {TAP_PINS[0]: stil.setup[-1][0], TAP_PINS[1]: "0", TAP_PINS[2]: "0", TCK: "0"}
    if vector.values != expected:
        raise stil.error(vector.line, "the last vector of test_setup must keep TRST, set TMS and TDI low and stop TCK")


def read_burst(stil, burst, execution, pattern):
    burst_name = burst.words()[1]
    items = burst.body
    if (len(items) != 1 or items[0].words() != ["PatList"] or items[0].body is None or items[0].label
            or len(items[0].body) != 1 or items[0].body[0].words() != [pattern.words()[1]]
            or items[0].body[0].body is not None):
        raise stil.unknown(items[0] if items else burst, f"PatternBurst {burst_name}")
    items = execution.body
    if len(items) != 1 or items[0].words() != ["PatternBurst", burst_name] or items[0].body is not None:
        raise stil.unknown(items[0] if items else execution, "PatternExec")


def read_pattern_block(stil, block):
    check_park(stil)
    body = block.body
    where = f"Pattern {block.words()[1]}"
    if len(body) < 2 or body[0].words()[0] != "W" or len(body[0].head) != 2 or body[0].body is not None \
            or body[0].label:
        raise stil.error(block.line, f"{where} must start with W")
    if body[0].words()[1] not in stil.tables:
        raise stil.error(body[0].line, f"unknown WaveformTable {body[0].words()[1]}")
    if body[1].words() != ["Macro", "test_setup"] or body[1].body is not None:
        raise stil.error(body[1].line, "the scan mode entry, Macro test_setup, must follow W")
    for statement in body[2:]:
        words = statement.words()
        if not (words[0] == "Ann" and len(words) == 2 and not statement.label) \
                and not (words[0] == "Call" and len(words) == 2 and statement.body is not None):
            raise stil.unknown(statement, where)

    patterns = PatternSet()
    patterns.part = stil.part
    patterns.chains = stil.chains
    patterns.setup = stil.setup
    patterns.inputs = stil.groups["capture_inputs"]
    patterns.outputs = stil.groups["capture_outputs"]
    previous = None
    finished = False
    index = 0
    position = 2
    while position < len(body):
        statement = body[position]
        words = statement.words()
        if finished or words[0] != "Ann" or len(words) != 2 or statement.label:
            raise stil.unknown(statement, where)
        note = words[1][2:-2].split()
        if len(note) == 3 and note[0] == "pattern" and note[2] in KINDS and note[1] == str(index):
            pattern = Pattern(note[2])
            label = f"pattern {index}"
        elif note == ["unload", str(index - 1)] and previous is not None:
            pattern = None
            label = f"unload {index - 1}"
            finished = True
        else:
            raise stil.error(statement.line, f"annotation 'pattern {index} KIND' or 'unload {index - 1}' expected")
        position += 1

        call = body[position] if position < len(body) else None
        if call is None or call.words() != ["Call", "load_unload"] or call.body is None:
            raise stil.error(call.line if call else statement.line, f"Call load_unload expected for {label}")
        if call.label != label:
            raise stil.error(call.line, f"label '{label}' expected")
        loads, unloads = read_load_unload_call(stil, call, pattern is not None, previous is not None)
        if previous is not None:
            previous.unloads = unloads
            patterns.patterns.append(previous)
        position += 1
        if pattern is None:
            break
        pattern.loads = loads

        if pattern.kind != "chain":
            call = body[position] if position < len(body) else None
            name = f"capture_{pattern.kind}"
            if call is None or call.words() != ["Call", name] or call.body is None or call.label:
                raise stil.error(call.line if call else statement.line,
                                 f"pattern {index} is a {pattern.kind} pattern, Call {name} expected")
            if name not in stil.procedures:
                raise stil.error(call.line, f"no procedure {name}")
            pattern.capture_inputs, pattern.capture_outputs = read_capture_call(stil, call)
            position += 1
        elif position < len(body) and body[position].words()[0] == "Call":
            raise stil.error(body[position].line, f"pattern {index} is a chain pattern and takes no capture")
        previous = pattern
        index += 1
    if position < len(body):
        raise stil.unknown(body[position], where)
    if previous is not None and not finished:
        raise stil.error(block.line, f"no final unload of pattern {len(patterns.patterns)}")
    stil.patterns = patterns


def call_data(stil, call):
    result = {}
    for item in call.body:
        if (item.label or item.body is not None or len(item.head) < 3
                or item.head[1][:2] != ("punct", "=")):
            raise stil.unknown(item, f"Call {call.words()[1]}")
        target = item.head[0]
        name = target[1][1:-1] if target[0] == "string" else target[1]
        if name in result:
            raise stil.error(item.line, f"{name} given twice")
        text = stil.data(item.head[2:])
        stil.check_characters(item.head[2:], text)
        if "#" in text:
            raise stil.error(item.line, "'#' in pattern data")
        result[name] = (text, item.line, target[0])
    return result


def shift_map(stil, procedure, length, count, line):
    key = (length, count)
    if key in stil.shift_maps:
        return stil.shift_maps[key]
    before = sum(events.count("load") for events in procedure.before + procedure.after)
    repeats = count - before
    if repeats < 0 or before != sum(events.count("strobe") for events in procedure.before + procedure.after):
        raise stil.error(line, f"{count} bits do not fit load_unload")
    chain = deque(("captured", position) for position in range(1, length + 1))
    scan_in = ("before", 0)
    loaded = 0
    observed = []
    for events in procedure.before + [procedure.repeated] * repeats + procedure.after:
        for event in events:
            if event == "edge":
                chain.appendleft(scan_in)
                chain.pop()
            elif event == "load":
                scan_in = ("load", loaded)
                loaded += 1
            else:
                observed.append(chain[-1])
    if any(origin != "load" for origin, _ in chain):
        raise stil.error(line, f"{count} bits do not fill a chain of {length} through load_unload")
    load_order = [index for _, index in chain]
    unload_order = [None] * length
    for index, (origin, position) in enumerate(observed):
        if origin == "captured":
            if unload_order[position - 1] is not None:
                raise stil.error(line, f"load_unload strobes position {position} twice")
            unload_order[position - 1] = index
    if None in unload_order:
        raise stil.error(line, f"load_unload with {count} bits does not strobe every position of a chain of {length}")
    skipped = sorted(set(range(count)) - set(unload_order))
    stil.shift_maps[key] = (load_order, unload_order, skipped)
    return stil.shift_maps[key]


def pick(text, order):
    # the orders are runs of consecutive bits in every procedure this script writes
    first, last = order[0], order[-1]
    if order == list(range(first, last - 1, -1)):
        return text[last:first + 1][::-1]
    if order == list(range(first, last + 1)):
        return text[first:last + 1]
    return "".join(text[index] for index in order)


def read_load_unload_call(stil, call, loading, unloading):
    given = call_data(stil, call)
    procedure = stil.procedures["load_unload"]
    scan_inputs = {chain.scan_in: chain for chain in stil.chains}
    scan_outputs = {chain.scan_out: chain for chain in stil.chains}
    for name, (_, line, _) in given.items():
        if name not in scan_inputs and name not in scan_outputs:
            raise stil.error(line, f"{name} is not a scan input or output")
    counts = {len(text) for text, _, _ in given.values()}
    if len(counts) > 1:
        raise stil.error(call.line, f"{call.label}: scan data of different lengths {sorted(counts)}")
    count = counts.pop() if counts else 0

    loads = []
    for chain in stil.chains:
        if chain.scan_in not in given:
            if loading:
                raise stil.error(call.line, f"{call.label}: no load for chain_{chain.index} ({chain.scan_in})")
            continue
        if not loading:
            raise stil.error(given[chain.scan_in][1], f"{call.label} only unloads, but loads chain_{chain.index}")
        text, line, _ = given[chain.scan_in]
        if not set(text) <= BITS:
            raise stil.error(line, f"load of chain_{chain.index} holds characters other than 0 and 1")
        load_order, _, _ = shift_map(stil, procedure, chain.length, count, line)
        loads.append(pick(text, load_order))

    unloads = []
    for chain in stil.chains:
        if chain.scan_out not in given:
            if unloading:
                raise stil.error(call.line, f"{call.label}: no unload for chain_{chain.index} ({chain.scan_out})")
            continue
        if not unloading:
            raise stil.error(given[chain.scan_out][1], f"{call.label} has no pattern before it to unload")
        text, line, _ = given[chain.scan_out]
        if not set(text) <= COMPARES:
            raise stil.error(line, f"unload of chain_{chain.index} holds characters other than L, H and X")
        _, unload_order, skipped = shift_map(stil, procedure, chain.length, count, line)
        if any(text[index] != "X" for index in skipped):
            raise stil.error(line, f"unload of chain_{chain.index} compares a bit that is no position of the chain")
        unloads.append(pick(text, unload_order).translate(FROM_STIL))
    return loads, unloads


def read_capture_call(stil, call):
    given = call_data(stil, call)
    result = []
    for group, allowed in (("capture_inputs", BITS), ("capture_outputs", COMPARES)):
        if group not in given or given[group][2] != "word":
            raise stil.error(call.line, f"Call {call.words()[1]} needs {group}")
        text, line, _ = given.pop(group)
        if len(text) != len(stil.groups[group]) or not set(text) <= allowed:
            raise stil.error(line, f"{group} must be {len(stil.groups[group])} characters of "
                             f"{' '.join(sorted(allowed))}")
        result.append(text)
    if given:
        name, (_, line, _) = next(iter(given.items()))
        raise stil.error(line, f"Call {call.words()[1]} takes no {name}")
    return result[0], result[1].translate(FROM_STIL)


# commands

def compare_chains(stil, definition_part, definition):
    problems = []
    if stil.part != definition_part:
        problems.append(f"part {stil.part} in the STIL, {definition_part} in the scan chain definition")
    if len(stil.chains) != len(definition):
        problems.append(f"{len(stil.chains)} chains in the STIL, {len(definition)} in the definition")
    for chain, defined in zip(stil.chains, definition):
        name = f"chain_{chain.index}"
        if chain.scan_in != defined.scan_in or chain.scan_out != defined.scan_out:
            problems.append(f"{name} runs from {chain.scan_in} to {chain.scan_out}, in the definition from "
                            f"{defined.scan_in} to {defined.scan_out}")
        if chain.length != defined.length:
            problems.append(f"{name} has {chain.length} cells, {defined.length} in the definition")
        for position, (cell, defined_cell) in enumerate(zip(chain.cells, defined.cells), 1):
            if cell != defined_cell:
                problems.append(f"{name} position {position} is {cell}, in the definition {defined_cell}")
                break
    return problems


def main():
    parser = argparse.ArgumentParser(prog="stil.py")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write a scan pattern file as STIL")
    write.add_argument("--patterns", required=True)
    write.add_argument("--chains", required=True)
    write.add_argument("--pinout", required=True)
    write.add_argument("-o", dest="output", required=True)
    read = commands.add_parser("read", help="rebuild the scan pattern file from STIL")
    read.add_argument("stil")
    read.add_argument("-o", dest="output", required=True)
    check = commands.add_parser("check", help="compare the chains of a STIL file with a scan chain definition")
    check.add_argument("stil")
    check.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            patterns = read_patterns(arguments.patterns)
            definition_part, definition = read_chain_definition(arguments.chains)
            pinout_part, pins = read_pinout(arguments.pinout)
            check_against(patterns, definition_part, definition, pinout_part, pins)
            write_stil(patterns, definition, pins, arguments.output)
            print(f"{arguments.output}: {len(patterns.patterns)} patterns, {len(patterns.chains)} chains")
        elif arguments.command == "read":
            stil = read_stil(arguments.stil)
            with open(arguments.output, "w") as handle:
                handle.write(format_patterns(stil.patterns, stil.timing))
            print(f"{arguments.output}: {len(stil.patterns.patterns)} patterns, {len(stil.chains)} chains")
        else:
            stil = read_stil(arguments.stil)
            definition_part, definition = read_chain_definition(arguments.chains)
            problems = compare_chains(stil, definition_part, definition)
            for problem in problems[:REPORTED]:
                print(f"FAIL  {problem}")
            if len(problems) > REPORTED:
                print(f"FAIL  and {len(problems) - REPORTED} more")
            if problems:
                sys.exit(1)
            cells = sum(chain.length for chain in stil.chains)
            print(f"pass  {len(stil.chains)} chains, {cells} cells, as in {arguments.chains}")
    except (InputError, OSError) as problem:
        sys.exit(f"stil.py: {problem}")


if __name__ == "__main__":
    main()
