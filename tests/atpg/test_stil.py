#!/usr/bin/env python3
import os
import random
import re
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STIL = os.path.join(ROOT, "flow", "atpg", "stil.py")
TIMEOUT = 300
# a real pattern set of about 10 MB must be written and read back within this time
LARGE_LIMIT = 30.0

SMALL_CHAINS = """\
# cru_chip scan chains, three short chains
# Position 1 is next to the scan input, so the bit shifted in first leaves first.

chain  scan_in      scan_out    length  lockup_latches
0      lin_data[0]  lout_z[0]   6       1
1      lin_data[1]  lout_z[1]   4       0
2      lin_data[2]  lout_z[2]   5       0

chain 0
position  kind    clock    instance
1         flop    clk      u_core.u_a.state_q[0]$_DFF_P_
2         flop    clk      u_core.u_a.state_q[1]$_DFF_P_
3         flop    clk      u_core.u_a.state_q[2]$_DFF_P_
-         lockup  clk      scan_lockup_0_0
4         flop    lin_clk  u_core.u_b.data_q[0]$_DFF_P_
5         flop    lin_clk  u_core.u_b.data_q[1]$_DFF_P_
6         flop    lin_clk  u_core.u_b.data_q[2]$_DFF_P_

chain 1
position  kind    clock    instance
1         flop    clk      u_core.u_c.count_q[0]$_DFFE_PP_
2         flop    clk      u_core.u_c.count_q[1]$_DFFE_PP_
3         flop    clk      u_core.u_c.count_q[2]$_DFFE_PP_
4         flop    clk      u_core.u_c.count_q[3]$_DFFE_PP_

chain 2
position  kind    clock    instance
1         flop    lin_clk  u_core.u_d.flag_q$_DFF_P_
2         flop    lin_clk  u_core.u_d.word_q[0]$_DFF_P_
3         flop    lin_clk  u_core.u_d.word_q[1]$_DFF_P_
4         flop    lin_clk  u_core.u_d.word_q[2]$_DFF_P_
5         flop    lin_clk  u_core.u_d.word_q[3]$_DFF_P_
"""

SMALL_PATTERNS = """\
# three chains of 6, 4 and 5 positions
part cru_chip
chains 3
chain 0 lin_data[0] lout_z[0] 6
chain 1 lin_data[1] lout_z[1] 4
chain 2 lin_data[2] lout_z[2] 5
setup 0 1 0
setup 1 1 0
setup 1 0 0
setup 1 1 0
setup 1 1 0
setup 1 0 0
setup 1 0 0
setup 1 0 0
setup 1 0 1
setup 1 0 0
setup 1 1 0
setup 1 1 0
setup 1 0 0
inputs lin_data[0] lin_data[1] lin_data[2] lin_valid spi_cs_n
outputs irq spi_miso lout_valid
patterns 3
# chain test
pattern 0 chain
load 0 011010
load 1 1100
load 2 10011
unload 0 011010
unload 1 1100
unload 2 1x011
end
pattern 1 clk
load 0 110001
load 1 0111
load 2 01100
capture 10110 1x0
unload 0 1x0011
unload 1 0x10
unload 2 00111
end
pattern 2 lin_clk
load 0 000111
load 1 1010
load 2 11110
capture 01101 x01
unload 0 001x11
unload 1 1010
unload 2 x1100
end
"""

# STIL data worked out by hand from the small set: loads shifted in from the last position with filler
# first, unloads from the last position with X after the chain's own bits
SMALL_DATA = [
    ("pattern 0", '"lin_data[0]"', "010110"),
    ("pattern 1", '"lin_data[1]"', "001110"),
    ("pattern 1", '"lout_z[1]"', "LLHHXX"),
    ("pattern 1", '"lout_z[2]"', "HHLXHX"),
    ("unload 2", '"lout_z[0]"', "HHXHLL"),
    ("pattern 2 capture", "capture_outputs", "XLH"),
    ("pattern 1 capture", "capture_inputs", "10110"),
]

results = []


def report(name, passed, detail):
    results.append(passed)
    detail = " | ".join(detail.splitlines())
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")


def run(*arguments):
    start = time.monotonic()
    try:
        done = subprocess.run([sys.executable, STIL, *arguments], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TIMEOUT} s", TIMEOUT
    return done.returncode, (done.stdout + done.stderr).strip(), time.monotonic() - start


def without_comments(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines(keepends=True) if not line.startswith("#")]


def same_patterns(original, read_back):
    first, second = without_comments(original), without_comments(read_back)
    if first == second:
        return None
    if len(first) != len(second):
        return f"{len(first)} lines written, {len(second)} read back"
    number = next(index for index, (a, b) in enumerate(zip(first, second)) if a != b)
    return f"line {number + 1} of the data differs: {second[number][:60].strip()!r}"


def write_file(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def read_file(path):
    with open(path) as handle:
        return handle.read()


def call_text(stil_text, label):
    if label.endswith(" capture"):
        start = stil_text.index(f'"{label[:-8]}": Call load_unload')
        start = stil_text.index("Call capture_", start)
    else:
        start = stil_text.index(f'"{label}": Call load_unload')
    return stil_text[start:stil_text.index("\n  }", start)]


def round_trip(name, folder, patterns, chains, pinout):
    stil = os.path.join(folder, f"{name}.stil")
    back = os.path.join(folder, f"{name}_back.txt")
    code, output, write_time = run("write", "--patterns", patterns, "--chains", chains, "--pinout", pinout, "-o", stil)
    if code != 0:
        report(f"{name} write", False, output)
        return None, 0.0, 0.0
    code, output, read_time = run("read", stil, "-o", back)
    if code != 0:
        report(f"{name} read", False, output)
        return None, write_time, 0.0
    difference = same_patterns(patterns, back)
    size = os.path.getsize(patterns) / 1e6
    report(f"{name} round trip", difference is None,
           difference or f"{size:.1f} MB identical after write ({write_time:.1f} s) and read ({read_time:.1f} s)")
    return stil, write_time, read_time


# random pattern sets on a real chain definition

def chain_table(path):
    rows = re.findall(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+\d+\s*$", read_file(path), re.M)
    return [(int(index), scan_in, scan_out, int(length)) for index, scan_in, scan_out, length in rows]


def tap_entry():
    steps = [(0, 1, 0)] * 4 + [(1, 1, 0)] * 5 + [(1, 0, 0), (1, 1, 0), (1, 1, 0), (1, 0, 0), (1, 0, 0)]
    instruction = [0, 1, 0, 0]
    steps += [(1, int(index == 3), value) for index, value in enumerate(instruction)]
    steps += [(1, 1, 0), (1, 0, 0), (1, 0, 0)]
    return steps


def expected_bits(rng, bits, masked):
    return "".join("x" if rng.random() < masked else bit for bit in bits)


def random_bits(rng, count):
    return format(rng.getrandbits(count), f"0{count}b")


def random_patterns(part, chains, count, seed):
    rng = random.Random(seed)
    inputs = [f"lin_data[{index}]" for index in range(30)] + ["lin_valid", "lin_frame", "spi_sclk", "spi_cs_n",
                                                              "spi_mosi"]
    outputs = ["irq", "spi_miso", "lout_valid", "lout_frame", "jtag_tdo"] + [f"lout_z[{index}]" for index in range(16)]
    lines = [f"# {count} random patterns, seed {seed}", f"part {part}", f"chains {len(chains)}"]
    lines += [f"chain {index} {scan_in} {scan_out} {length}" for index, scan_in, scan_out, length in chains]
    lines += [f"setup {trst} {tms} {tdi}" for trst, tms, tdi in tap_entry()]
    lines += ["inputs " + " ".join(inputs), "outputs " + " ".join(outputs), f"patterns {count}"]
    for pattern in range(count):
        kind = "chain" if pattern < 2 else rng.choice(("clk", "lin_clk"))
        lines.append(f"pattern {pattern} {kind}")
        loads = [random_bits(rng, length) for _, _, _, length in chains]
        lines += [f"load {index} {load}" for index, load in enumerate(loads)]
        if kind != "chain":
            captured = expected_bits(rng, random_bits(rng, len(outputs)), 0.2)
            lines.append(f"capture {random_bits(rng, len(inputs))} {captured}")
        for index, (_, _, _, length) in enumerate(chains):
            bits = loads[index] if kind == "chain" else random_bits(rng, length)
            lines.append(f"unload {index} {expected_bits(rng, bits, 0.04)}")
        lines.append("end")
    return "\n".join(lines) + "\n"


def swap_two_flops(text, chain):
    lines = text.splitlines(keepends=True)
    start = lines.index(f"chain {chain}\n")
    flops = [number for number in range(start, len(lines)) if re.match(r"\d+\s+flop\s", lines[number])][:5]
    first, second = flops[2], flops[4]
    one, two = lines[first].split(), lines[second].split()
    lines[first] = lines[first].replace(one[3], two[3])
    lines[second] = lines[second].replace(two[3], one[3])
    return "".join(lines)


# bad STIL files

def bad_stil_cases(text):
    lines = text.splitlines(keepends=True)

    def find(fragment, after=0):
        return next(number for number in range(after, len(lines)) if fragment in lines[number])

    cases = []

    changed = list(lines)
    number = find("Call capture_clk")
    changed.insert(number, "  Stop;\n")
    cases.append(("unknown statement", changed, number + 1, "not understood"))

    changed = list(lines)
    number = find("ScanLength 4;")
    changed[number] = changed[number].replace("ScanLength 4;", "ScanLength 5;")
    cases.append(("chain length against its ScanCells", changed, number + 1, "ScanLength 5 but 4 ScanCells"))

    changed = list(lines)
    call = find('"pattern 1": Call load_unload')
    del changed[find('"lin_data[2]"=', call)]
    cases.append(("pattern without one load", changed, call + 1, "no load for chain_2"))

    changed = list(lines)
    number = find('"lin_data[0]"=', find('"pattern 2": Call load_unload'))
    changed[number] = changed[number].replace("=111000;", "=11Q000;")
    cases.append(("character other than 0 1 L H X P N", changed, number + 1, "character 'Q'"))

    changed = list(lines)
    number = find("Ann {* pattern 1 clk *}")
    changed[number] = changed[number].replace("clk", "chain")
    cases.append(("chain pattern with a capture", changed, find("Call capture_clk") + 1,
                  "pattern 1 is a chain pattern and takes no capture"))

    changed = list(lines)
    number = find('"lout_z[1]"=LLHHXX;')
    changed[number] = changed[number].replace("LLHHXX", "LLHHXH")
    cases.append(("unload compare beyond the chain", changed, number + 1, "compares a bit that is no position"))

    changed = list(lines)
    number = find("scan_inputs { 01 { '3ns' D/U; } }")
    changed[number] = changed[number].replace("'3ns'", "'0.5ns'")
    cases.append(("scan inputs outside the hand-off's window", changed, find("  load_unload {") + 1,
                  "scan inputs change 0.5 ns after the rising clock edge"))

    changed = list(lines)
    number = find("scan_outputs { LH { '0ns' X; '30ns' L/H; } }")
    changed[number] = changed[number].replace("'30ns'", "'10ns'")
    cases.append(("scan outputs strobed before they are valid", changed, find("  load_unload {") + 1,
                  "scan outputs strobed 10 ns after the rising clock edge"))
    return cases


def main():
    with tempfile.TemporaryDirectory(prefix="test_stil_") as folder:
        pinout = os.path.join(ROOT, "doc", "pinout.txt")
        small_chains = os.path.join(folder, "small_chains.txt")
        small_patterns = os.path.join(folder, "small_patterns.txt")
        write_file(small_chains, SMALL_CHAINS)
        write_file(small_patterns, SMALL_PATTERNS)

        # hand-made set
        small_stil, _, _ = round_trip("small", folder, small_patterns, small_chains, pinout)
        if small_stil:
            text = read_file(small_stil)
            wrong = []
            for label, name, data in SMALL_DATA:
                match = re.search(re.escape(name) + r"=([^;]*);", call_text(text, label))
                found = "".join(match.group(1).split()) if match else None
                if found != data:
                    wrong.append(f"{label} {name} is {found}, by hand {data}")
            report("small data order", not wrong, "; ".join(wrong) or f"{len(SMALL_DATA)} loads, unloads and "
                   "captures as worked out by hand")
            cells = re.search(r"ScanChain chain_0 \{.*?ScanCells(.*?);", text, re.S).group(1).split()
            order = [f'"u_core.u_a.state_q[{index}]$_DFF_P_"' for index in range(3)]
            order += [f'"u_core.u_b.data_q[{index}]$_DFF_P_"' for index in range(3)]
            report("small scan cells", cells == order, "chain_0 lists its 6 flops from position 1, without the "
                   "lockup latch" if cells == order else f"chain_0 lists {cells}")
            header = text.splitlines()[0]
            report("small header", header.startswith("// cru_chip scan patterns: 3 patterns") and "generator" in header,
                   header)
            again = os.path.join(folder, "again.stil")
            run("write", "--patterns", small_patterns, "--chains", small_chains, "--pinout", pinout, "-o", again)
            report("small deterministic", os.path.exists(again) and read_file(again) == text,
                   "a second write gives the same bytes")
            code, output, _ = run("check", small_stil, "--chains", small_chains)
            report("small check", code == 0, output)

            # the comparison itself must see one changed bit
            changed = os.path.join(folder, "changed.txt")
            write_file(changed, SMALL_PATTERNS.replace("unload 1 0x10", "unload 1 0x11"))
            difference = same_patterns(small_patterns, changed)
            report("comparison sees a changed bit", difference is not None, difference or "no difference seen")

            for name, changed_lines, line, message in bad_stil_cases(text):
                if "".join(changed_lines) == text:
                    report(f"refused: {name}", False, "the bad input could not be made from the written file")
                    continue
                bad = os.path.join(folder, "bad.stil")
                write_file(bad, "".join(changed_lines))
                code, output, _ = run("read", bad, "-o", os.path.join(folder, "bad.txt"))
                seen = code not in (0, None) and message in output and f"bad.stil:{line}:" in output
                report(f"refused: {name}", seen, output if code else "read without an error")

            swapped = os.path.join(folder, "swapped_chains.txt")
            write_file(swapped, swap_two_flops(SMALL_CHAINS, 2))
            code, output, _ = run("check", small_stil, "--chains", swapped)
            report("check refuses a changed chain order", code == 1 and "chain_2 position 3" in output, output)

        # the writer refuses what the STIL cannot carry
        real_chains = os.path.join(ROOT, "doc", "scan_chains.txt")
        for name, text, chains, message in (
                ("chain pattern whose unload is not its load",
                 SMALL_PATTERNS.replace("unload 0 011010", "unload 0 011011"), small_chains,
                 "chain pattern expects 1 at position 6"),
                ("patterns of another chain definition", SMALL_PATTERNS, real_chains,
                 "3 chains in the patterns, 16 in the definition"),
                ("capture input set by the procedures",
                 SMALL_PATTERNS.replace("lin_valid spi_cs_n", "lin_valid test_mode"), small_chains,
                 "capture input test_mode")):
            if chains == small_chains and text == SMALL_PATTERNS:
                report(f"write refuses: {name}", False, "the bad input could not be made")
                continue
            bad = os.path.join(folder, "bad_patterns.txt")
            write_file(bad, text)
            code, output, _ = run("write", "--patterns", bad, "--chains", chains, "--pinout", pinout,
                                  "-o", os.path.join(folder, "bad_write.stil"))
            report(f"write refuses: {name}", code not in (0, None) and message in output, output)

        # full-size sets on the committed chain definitions
        for part, suffix, count in (("cru_chip", "", 960), ("cru_chip_dual", "_dual", 60)):
            chains = os.path.join(ROOT, "doc", f"scan_chains{suffix}.txt")
            part_pinout = os.path.join(ROOT, "doc", f"pinout{suffix}.txt")
            patterns = os.path.join(folder, f"{part}.txt")
            write_file(patterns, random_patterns(part, chain_table(chains), count, seed=len(part)))
            stil, write_time, read_time = round_trip(part, folder, patterns, chains, part_pinout)
            if stil is None:
                continue
            if part == "cru_chip":
                fast = write_time < LARGE_LIMIT and read_time < LARGE_LIMIT
                report("large set time", fast, f"write {write_time:.1f} s, read {read_time:.1f} s, limit "
                       f"{LARGE_LIMIT:.0f} s each")
            code, output, _ = run("check", stil, "--chains", chains)
            report(f"{part} check", code == 0, output)
            swapped = os.path.join(folder, f"{part}_swapped.txt")
            write_file(swapped, swap_two_flops(read_file(chains), 5))
            code, output, _ = run("check", stil, "--chains", swapped)
            report(f"{part} check refuses a changed chain order", code == 1 and "chain_5 position 3" in output,
                   output)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
