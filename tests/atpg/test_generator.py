#!/usr/bin/env python3
import argparse
import copy
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import namedtuple

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NETLISTS = os.path.join(ROOT, "tests", "atpg", "netlists")
MODEL_WRITER = os.path.join(ROOT, "flow", "atpg", "netlist_model.py")
SOURCE = os.path.join(ROOT, "flow", "atpg", "atpg.cpp")
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
TIMEOUT = 60
BUILD_TIMEOUT = 300

CLASSES = ["detected-capture", "detected-chain", "possible", "untestable-tied", "untestable-unobservable",
           "untestable-tap", "untestable-latch-open", "redundant", "aborted", "unresolved-shift"]

# SCAN_MODE (IR 0010) from a TRST and TMS reset, as (jtag_trst_n, jtag_tms, jtag_tdi) per TCK cycle
TAP_ENTRY = ([(0, 1, 0)] * 4 + [(1, 1, 0)] * 5 + [(1, tms, 0) for tms in (0, 1, 1, 0, 0)]
             + [(1, 0, 0), (1, 0, 1), (1, 0, 0), (1, 1, 0)] + [(1, 1, 0), (1, 0, 0), (1, 0, 0)])

SCAN = [f"u_core.scan_q[{index}]$_DFF_PP0_" for index in range(3)]
LINK = [f"u_core.link_q[{index}]$_DFF_PP0_" for index in range(4)]

# pattern is the capture clock of the fault's first pattern
Fault = namedtuple("Fault", "instance pin stuck kind members reason pattern", defaults=(None, None))

# answers worked out by hand
ANSWERS = {}

# Every scan chain is at least three long, so the chain test loads 001 or 0011 and any stuck
# value on the shift path, or a flop that never clocks or stays in reset, unloads a wrong bit.
# test_mode is low in a capture, so SCE s-a-1 is seen wherever D and SCD can differ. Capture
# inputs idle low during the shift.

ANSWERS["collapse"] = {
    # 3 inverters 3*4, nand2 6, a21oi 8, three flops 3*12 (D SCD SCE RESET_B CLK Q)
    "faults": 62,
    # inside the cells 3*2 + 4 + 6 + 36 = 52, less 2 for each of the six nets with one load:
    # _01_, _02_, _04_, _05_ (into scan_q[1].D), scan_q[0] and scan_q[1] (into the next SCD)
    "collapsed": 40,
    # tied: the three RESET_B s-a-1 under rst_n; chain: 8 on scan_q[0] (SCD, SCE 0, RESET_B 0,
    # CLK, Q) and 6 on each other flop; the rest capture, 12 + 16 + 7 faults
    "classes": {"detected-capture": (17, 35), "detected-chain": (20, 24), "untestable-tied": (3, 3)},
    # 37/40 and 59/62 detected, every testable fault detected
    "coverage": ("92.50% collapsed, 95.16% uncollapsed", "100.00% collapsed, 100.00% uncollapsed"),
    "named": [
        # the inverter chain is two classes of six: _101_ A s-a-0, _102_ A s-a-1 and _103_ A s-a-0
        # all force _03_ high, seen at scan_q[0].D with lin_valid high
        Fault("_101_", "A", 0, "detected-capture", 6),
        Fault("_101_", "A", 1, "detected-capture", 6),
        # nand2 {A0, B0, Y1} joins _105_ A1 s-a-1 over _04_; _04_ low needs lin_valid low and
        # lin_frame high, then spi_mosi high and spi_sclk low show it at scan_q[1]
        Fault("_104_", "A", 0, "detected-capture", 4),
        # A s-a-1 makes _04_ !lin_frame and B s-a-1 makes it !_03_, each seen at scan_q[1] with
        # spi_mosi high and spi_sclk low
        Fault("_104_", "A", 1, "detected-capture", 1),
        Fault("_104_", "B", 1, "detected-capture", 1),
        # _104_ Y s-a-0 joins _105_ A1 s-a-0, equal to A2 s-a-0 inside the a21oi (both leave !B1)
        Fault("_104_", "Y", 0, "detected-capture", 3),
        # A2 s-a-1 leaves !(_04_ | spi_sclk), seen with spi_mosi low; B1 s-a-0 leaves
        # !(_04_ & spi_mosi), seen with spi_sclk high
        Fault("_105_", "A2", 1, "detected-capture", 1),
        Fault("_105_", "B1", 0, "detected-capture", 1),
        # B1 s-a-1 equals Y s-a-0 in the cell, and _05_ has one load, scan_q[1].D
        Fault("_105_", "B1", 1, "detected-capture", 3),
        # Y s-a-1 with scan_q[1].D s-a-1
        Fault("_105_", "Y", 1, "detected-capture", 2),
        # _03_ has two loads, so scan_q[0].D keeps its own faults
        Fault(SCAN[0], "D", 0, "detected-capture", 1),
        # SCD comes straight from the lin_data[0] pad; stuck at 1 the chain unloads 111
        Fault(SCAN[0], "SCD", 1, "detected-chain", 1),
        # scan_q[0].Q has one load, scan_q[1].SCD; stuck at 0 the chain unloads 000 for 001
        Fault(SCAN[0], "Q", 0, "detected-chain", 2),
        Fault(SCAN[1], "Q", 1, "detected-chain", 2),
        # scan_q[2].Q goes to the lout_z[0] pad only, which joins nothing
        Fault(SCAN[2], "Q", 0, "detected-chain", 1),
        # with SCE low in the shift scan_q[0] takes _03_, high while lin_valid idles low: 111
        Fault(SCAN[0], "SCE", 0, "detected-chain", 1),
        # scan_q[1] takes _05_, high in the shift: position 2 reads 1
        Fault(SCAN[1], "SCE", 0, "detected-chain", 1),
        # in a capture scan_q[2] takes scan_q[1] instead of spi_mosi
        Fault(SCAN[2], "SCE", 1, "detected-capture", 1),
        # the flop keeps its power-up value, so only both all-0 and all-1 starts can credit it
        Fault(SCAN[1], "CLK", 0, "detected-chain", 1),
        # held in reset, the last flop unloads 0 where the chain test loaded 1
        Fault(SCAN[2], "RESET_B", 0, "detected-chain", 1),
        # rst_n is held high through the whole test
        Fault(SCAN[2], "RESET_B", 1, "untestable-tied", 1, "held pin rst_n"),
    ],
    # members of the classes above, never listed on their own
    "absent": [("_102_", "A", 0), ("_103_", "Y", 1), ("_105_", "A1", 1), ("_105_", "A2", 0), ("_105_", "Y", 0),
               (SCAN[1], "D", 0), (SCAN[1], "SCD", 0), (SCAN[2], "SCD", 1)],
    "inputs": "lin_data[0] lin_frame lin_valid spi_cs_n spi_mosi spi_sclk",
    "outputs": "lout_z[0]",
    "chain_load": ["001"],
}

ANSWERS["redundant"] = {
    # inverter 4, three nand2 18, nand3 8, three flops 36
    "faults": 66,
    # inside the cells 2 + 3*4 + 5 + 36 = 55, less 2 for each of _01_ to _05_, scan_q[0] and scan_q[1]
    "collapsed": 41,
    # capture: 10 classes of logic (28 faults) and 7 of flops; redundant: the consensus term
    "classes": {"detected-capture": (17, 35), "detected-chain": (20, 24), "untestable-tied": (3, 3),
                "redundant": (1, 4)},
    # 37/41 and 59/66, every fault but the redundant and tied ones detected
    "coverage": ("90.24% collapsed, 89.39% uncollapsed", "100.00% collapsed, 100.00% uncollapsed"),
    "named": [
        # y&z is the consensus of x&y and !x&z: _204_ A or B s-a-0, Y s-a-1 and _205_ C s-a-1 drop
        # the term and leave f unchanged
        Fault("_204_", "A", 0, "redundant", 4, "search exhausted for every capture clock"),
        # _04_ becomes !z and the term z: x=1 y=0 z=1 gives 1 for 0
        Fault("_204_", "A", 1, "detected-capture", 1),
        # the term becomes y: x=0 y=1 z=0
        Fault("_204_", "B", 1, "detected-capture", 1),
        # f stuck high: _205_ {A0, B0, C0, Y1}, the three nand2 Y s-a-0 and scan_q[0].D s-a-1
        Fault("_202_", "Y", 0, "detected-capture", 8),
        # term x&y dropped: _202_ {A0, B0, Y1} and _205_ A s-a-1; x=1 y=1 z=0
        Fault("_202_", "A", 0, "detected-capture", 4),
        # term !x&z dropped: inverter {A1, Y0}, _203_ {A0, B0, Y1}, _205_ B s-a-1; x=0 y=0 z=1
        Fault("_201_", "A", 1, "detected-capture", 6),
        # !x stuck high makes the term z: x=1 y=0 z=1
        Fault("_201_", "A", 0, "detected-capture", 3),
        # f stuck low with scan_q[0].D s-a-0: x=1 y=1
        Fault("_205_", "Y", 0, "detected-capture", 2),
        # scan_q[1] takes spi_sclk, low in the shift: the chain unloads 000
        Fault(SCAN[1], "SCE", 0, "detected-chain", 1),
        Fault(SCAN[0], "RESET_B", 1, "untestable-tied", 1, "held pin rst_n"),
    ],
    "absent": [("_204_", "B", 0), ("_204_", "Y", 1), ("_205_", "C", 1), ("_205_", "Y", 1), (SCAN[0], "D", 0)],
    "inputs": "lin_data[0] lin_frame lin_valid spi_cs_n spi_mosi spi_sclk",
    "outputs": "lout_z[0]",
    "chain_load": ["001"],
}

ANSWERS["tied"] = {
    # tielo 2, two tiehi 4, nor2 6, nand2 6, a21oi 8, three flops 36
    "faults": 62,
    # inside the cells 6 + 4 + 4 + 6 + 36 = 56, less 2 for each of _02_, _04_, _05_, _06_,
    # scan_q[0] and scan_q[1]; _01_ has two loads and _03_ three
    "collapsed": 44,
    # tied: _301_ s-a-0, _302_ s-a-1 with _305_ A, _303_ s-a-1, _304_ B s-a-0, _306_ B1 s-a-0 and
    # the three RESET_B s-a-1; chain: 20 as usual and _303_ s-a-0
    "classes": {"detected-capture": (15, 28), "detected-chain": (21, 25), "untestable-tied": (8, 9)},
    # 36/44 and 53/62
    "coverage": ("81.82% collapsed, 85.48% uncollapsed", "100.00% collapsed, 100.00% uncollapsed"),
    "named": [
        # _01_ has two loads, so the tielo's own s-a-0 stands alone, at the value it drives
        Fault("_301_", "L_LO", 0, "untestable-tied", 1, "tie cell"),
        # high on both branches makes _06_ low: lin_valid high shows it
        Fault("_301_", "L_LO", 1, "detected-capture", 1),
        # tiehi s-a-0 with _305_ {A0, B0, Y1} and _306_ A2 s-a-1: _06_ becomes lin_valid,
        # seen with lin_valid low and lin_frame high
        Fault("_302_", "L_HI", 0, "detected-capture", 5),
        # _02_ has one load, so the tie output and _305_ A s-a-1 are one class, held by the tie
        Fault("_302_", "L_HI", 1, "untestable-tied", 2, "tie cell"),
        # every flop held in reset, the chain test unloads 000
        Fault("_303_", "L_HI", 0, "detected-chain", 1),
        Fault("_303_", "L_HI", 1, "untestable-tied", 1, "tie cell"),
        # the input held low by the tielo, stuck at the value it already has
        Fault("_304_", "B", 0, "untestable-tied", 1, "tie cell"),
        Fault("_306_", "B1", 0, "untestable-tied", 1, "tie cell"),
        # B s-a-1 is a testable fault on a tied input: nor2 {A1, B1, Y0}, _305_ Y s-a-0 and the
        # a21oi's A1 and A2 s-a-0, all forcing _06_ high; lin_valid and lin_frame low
        Fault("_304_", "A", 1, "detected-capture", 6),
        # _04_ becomes !tielo, high: lin_valid high and lin_frame low give 0 for 1
        Fault("_304_", "A", 0, "detected-capture", 1),
        # with _306_ A1 s-a-1, _06_ becomes lin_frame: lin_valid high and lin_frame low
        Fault("_304_", "Y", 1, "detected-capture", 2),
        # _05_ becomes !tiehi, low, so _06_ is high: lin_valid and lin_frame low
        Fault("_305_", "B", 1, "detected-capture", 1),
        # _06_ stuck low with Y s-a-0 and scan_q[0].D s-a-0, stuck high with scan_q[0].D s-a-1
        Fault("_306_", "B1", 1, "detected-capture", 3),
        Fault("_306_", "Y", 1, "detected-capture", 2),
        # the tiehi _303_ has three loads, so each RESET_B keeps its own faults; stuck low the
        # chain unloads 000, stuck high it is held by the tie
        Fault(SCAN[0], "RESET_B", 0, "detected-chain", 1),
        Fault(SCAN[0], "RESET_B", 1, "untestable-tied", 1, "tie cell"),
        # scan_q[0] takes _06_, low while lin_valid and lin_frame idle: 000
        Fault(SCAN[0], "SCE", 0, "detected-chain", 1),
    ],
    "absent": [("_305_", "A", 1), ("_305_", "A", 0), ("_306_", "A2", 1), ("_306_", "A1", 0), (SCAN[0], "D", 1)],
    "inputs": "lin_data[0] lin_frame lin_valid spi_cs_n spi_sclk",
    "outputs": "lout_z[0]",
    "chain_load": ["001"],
}

ANSWERS["unobservable"] = {
    # nor2 6, nand2 6, inverter 4, three flops 36
    "faults": 52,
    # inside the cells 4 + 4 + 2 + 36 = 46, less 2 for each of _02_, scan_q[0] and scan_q[1];
    # _01_ has two loads and _03_ none
    "collapsed": 40,
    # unobservable: the nand2 and inverter, 4 classes of 10 faults; capture: the nor2's 4 classes
    # (6 faults) and 9 of flops, scan_q[0].D keeping its own two
    "classes": {"detected-capture": (13, 15), "detected-chain": (20, 24), "untestable-tied": (3, 3),
                "untestable-unobservable": (4, 10)},
    # 33/40 and 39/52
    "coverage": ("82.50% collapsed, 75.00% uncollapsed", "100.00% collapsed, 100.00% uncollapsed"),
    "named": [
        # nand2 {A0, B0, Y1} with the inverter {A1, Y0} over _02_; _03_ has no load
        Fault("_402_", "A", 0, "untestable-unobservable", 5, "reaches no observed point"),
        # lin_frame's branch into the dead nand2
        Fault("_402_", "A", 1, "untestable-unobservable", 1, "reaches no observed point"),
        # the branch of _01_ into the dead nand2, while the stem is seen at scan_q[0].D
        Fault("_402_", "B", 1, "untestable-unobservable", 1, "reaches no observed point"),
        # nand2 Y s-a-0 with the inverter {A0, Y1}
        Fault("_402_", "Y", 0, "untestable-unobservable", 3, "reaches no observed point"),
        # _01_ has two loads, so only the nor2's cell collapses, {A1, B1, Y0}; every fault of it
        # is seen at scan_q[0].D
        Fault("_401_", "A", 1, "detected-capture", 3),
        Fault("_401_", "A", 0, "detected-capture", 1),
        Fault("_401_", "B", 0, "detected-capture", 1),
        Fault("_401_", "Y", 1, "detected-capture", 1),
        # the D pin of the branch that is observed keeps its own faults
        Fault(SCAN[0], "D", 0, "detected-capture", 1),
        Fault(SCAN[0], "D", 1, "detected-capture", 1),
    ],
    "absent": [("_403_", "A", 0), ("_403_", "Y", 0), ("_401_", "B", 1), ("_401_", "Y", 0)],
    "inputs": "lin_data[0] lin_frame lin_valid spi_cs_n spi_mosi spi_sclk",
    "outputs": "lout_z[0]",
    "chain_load": ["001"],
}

ANSWERS["domains"] = {
    # nand2 6, xor2 6, seven flops 84
    "faults": 96,
    # inside the cells 4 + 6 + 84 = 94 (no xor2 fault equals another), less 2 for each of _01_,
    # _02_, scan_q[0], scan_q[1], link_q[0], link_q[1] and link_q[2]
    "collapsed": 80,
    # chain: 20 on chain 0 and 26 on chain 1 (link_q[0] 8 and 6 on each other flop)
    "classes": {"detected-capture": (27, 33), "detected-chain": (46, 56), "untestable-tied": (7, 7)},
    # 73/80 and 89/96
    "coverage": ("91.25% collapsed, 92.71% uncollapsed", "100.00% collapsed, 100.00% uncollapsed"),
    "named": [
        # the nand2 reaches scan_q[0] only, which captures on clk
        Fault("_501_", "A", 0, "detected-capture", 4, None, "clk"),
        # Y s-a-0 with scan_q[0].D s-a-0 over _01_
        Fault("_501_", "Y", 0, "detected-capture", 2, None, "clk"),
        # the xor2 reaches link_q[0] only, which captures on lin_clk and holds in a clk capture;
        # no two xor2 faults are equal, and X joins link_q[0].D
        Fault("_502_", "A", 0, "detected-capture", 1, None, "lin_clk"),
        Fault("_502_", "A", 1, "detected-capture", 1, None, "lin_clk"),
        Fault("_502_", "B", 0, "detected-capture", 1, None, "lin_clk"),
        Fault("_502_", "B", 1, "detected-capture", 1, None, "lin_clk"),
        Fault("_502_", "X", 0, "detected-capture", 2, None, "lin_clk"),
        Fault("_502_", "X", 1, "detected-capture", 2, None, "lin_clk"),
        # link_q[1] takes link_q[0] instead of spi_sclk, on lin_clk
        Fault(LINK[1], "SCE", 1, "detected-capture", 1, None, "lin_clk"),
        # scan_q[1] takes scan_q[0] instead of spi_sclk, on clk
        Fault(SCAN[1], "SCE", 1, "detected-capture", 1, None, "clk"),
        # link_q[0].SCD comes from the lin_data[1] pad; stuck at 0 chain 1 unloads 0000 for 0011
        Fault(LINK[0], "SCD", 0, "detected-chain", 1),
        # link_q[0] takes _02_, low while lin_valid and lin_frame idle: 0000
        Fault(LINK[0], "SCE", 0, "detected-chain", 1),
        # link_q[2].Q with link_q[3].SCD, 1111; link_q[3].Q drives only the lout_z[1] pad, 0000
        Fault(LINK[2], "Q", 1, "detected-chain", 2),
        Fault(LINK[3], "Q", 0, "detected-chain", 1),
        # credited from both all-0 and all-1 starts, as on clk
        Fault(LINK[1], "CLK", 1, "detected-chain", 1),
        Fault(LINK[3], "RESET_B", 1, "untestable-tied", 1, "held pin rst_n"),
    ],
    "absent": [(LINK[0], "D", 0), (LINK[3], "SCD", 1), (SCAN[0], "D", 1)],
    "inputs": "lin_data[0] lin_data[1] lin_frame lin_valid spi_cs_n spi_mosi spi_sclk",
    "outputs": "lout_z[0] lout_z[1]",
    "chain_load": ["001", "0011"],
    "capture_clocks": ("clk", "lin_clk"),
}

ANSWERS["outputs"] = {
    # nand2 6, a21oi 8, three flops 36
    "faults": 50,
    # inside the cells 4 + 6 + 36 = 46, less 2 for each of _01_, scan_q[0] and scan_q[1]; _02_
    # goes to the irq pad only
    "collapsed": 40,
    # capture: 6 classes of logic (9 faults) seen at irq, and the flops' D and SCE s-a-1
    "classes": {"detected-capture": (15, 18), "detected-chain": (20, 24), "untestable-tied": (3, 3),
                "redundant": (2, 5)},
    # 35/40 and 42/50, every fault but the redundant and tied ones detected
    "coverage": ("87.50% collapsed, 84.00% uncollapsed", "100.00% collapsed, 100.00% uncollapsed"),
    "named": [
        # irq = !(lin_valid | spi_mosi) whatever lin_frame is: _01_ low needs lin_valid high,
        # which holds irq low, so nand2 {A0, B0, Y1} and _602_ A1 s-a-1 change nothing
        Fault("_601_", "A", 0, "redundant", 4, "search exhausted for every capture clock"),
        # _01_ becomes !lin_valid, and irq stays !(lin_valid | spi_mosi)
        Fault("_601_", "B", 1, "redundant", 1, "search exhausted for every capture clock"),
        # _01_ becomes !lin_frame: lin_valid low, lin_frame and spi_mosi high give 1 for 0
        Fault("_601_", "A", 1, "detected-capture", 1),
        # with _602_ A1 and A2 s-a-0, irq becomes !lin_valid
        Fault("_601_", "Y", 0, "detected-capture", 3),
        # A2 s-a-1 leaves !(_01_ | lin_valid): lin_valid and spi_mosi low give 0 for 1
        Fault("_602_", "A2", 1, "detected-capture", 1),
        # B1 s-a-0 leaves !(_01_ & spi_mosi): lin_valid, lin_frame and spi_mosi high give 1 for 0
        Fault("_602_", "B1", 0, "detected-capture", 1),
        # irq stuck low (B1 s-a-1 with Y s-a-0) or high, seen at the pad before the pulse
        Fault("_602_", "B1", 1, "detected-capture", 2),
        Fault("_602_", "Y", 1, "detected-capture", 1),
        # every D takes the spi_sclk pad, so no D joins another fault
        Fault(SCAN[2], "D", 1, "detected-capture", 1),
    ],
    "absent": [("_601_", "B", 0), ("_601_", "Y", 1), ("_602_", "A1", 1), ("_602_", "Y", 0)],
    "inputs": "lin_data[0] lin_frame lin_valid spi_cs_n spi_mosi spi_sclk",
    "outputs": "irq lout_z[0]",
    "chain_load": ["001"],
}

# Answers that the generator does not give, keyed by netlist and check, with what it gives instead.
# Each is reported as a miss and fails the run; any other result of the check is a failure. The
# generator once took every output pad's fan-in as logic that acts in the shift and classed the
# redundant faults of the outputs netlist unresolved-shift; only the scan outputs are compared in
# the shift, and it now finds them redundant.
MISSES = {}

# the answers changed for the self-check: one collapsed count and one fault's class
SELF_CHECK = ("collapse", "collapsed faults", "_101_ A s-a-0")


class Checks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.results = []

    # found and expected as text; expected None where the check has no single answer
    def add(self, name, passed, found, expected=None):
        self.results.append((name, passed, str(found), expected if expected is None else str(expected)))


def run(command, timeout):
    start = time.monotonic()
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s", timeout
    return done.returncode, (done.stdout + done.stderr).strip(), time.monotonic() - start


def build(folder):
    binary = os.path.join(folder, "atpg")
    code, output, seconds = run(["g++", "-O2", "-std=c++17", "-pthread", SOURCE, "-o", binary], BUILD_TIMEOUT)
    if code != 0:
        sys.exit(f"cannot build {SOURCE}: {output}")
    print(f"built {binary} in {seconds:.1f} s")
    return binary


def read_chains(path):
    text = open(path).read()
    rows = re.findall(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+\d+\s*$", text, re.M)
    return [(int(index), scan_in, scan_out, int(length)) for index, scan_in, scan_out, length in rows]


def generate(name, binary, folder):
    netlist = os.path.join(NETLISTS, f"{name}.v")
    chains = os.path.join(NETLISTS, f"{name}.chains")
    files = {kind: os.path.join(folder, f"{name}.{kind}") for kind in ("model", "patterns", "report", "faults")}
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        return None, "PDK_ROOT is not set", 0.0
    liberty = os.path.join(pdk, LIBERTY)
    for path in (netlist, chains, liberty):
        if not os.path.isfile(path):
            return None, f"missing {path}", 0.0
    code, output, model_time = run([sys.executable, MODEL_WRITER, "--netlist", netlist, "--liberty", liberty,
                                    "--output", files["model"]], TIMEOUT)
    if code != 0:
        return None, f"model writer: {output}", model_time
    code, output, atpg_time = run([binary, "--model", files["model"], "--chains", chains, "--patterns",
                                   files["patterns"], "--report", files["report"], "--faults", files["faults"],
                                   "--threads", "2", "--seed", "1", "--part", name], TIMEOUT)
    if code != 0:
        return None, f"generator exit {code}: {output}", model_time + atpg_time
    for kind in ("patterns", "report", "faults"):
        if not os.path.isfile(files[kind]):
            return None, f"generator wrote no {kind} file", model_time + atpg_time
    return files, output, model_time + atpg_time


def parse_report(path):
    report = {"classes": {}}
    for line in open(path):
        match = re.match(r"faults\s+(\d+) on standard-cell pins, (\d+) after collapsing", line)
        if match:
            report["faults"], report["collapsed"] = int(match.group(1)), int(match.group(2))
        match = re.match(r"patterns\s+(\d+): 1 chain test, (\d+) capturing with clk, (\d+) with lin_clk", line)
        if match:
            report["patterns"] = tuple(int(value) for value in match.groups())
        match = re.match(r"(fault coverage|test coverage)\s+(.*\S)\s*$", line)
        if match:
            report[match.group(1)] = match.group(2)
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s*$", line)
        if match and (match.group(1) in CLASSES or match.group(1) == "total"):
            report["classes"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return report


def parse_faults(path):
    faults, problems = {}, []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split(None, 7)
        if len(fields) != 8 or fields[1] not in CLASSES or fields[4] not in ("0", "1") or \
                not fields[5].isdigit() or not re.fullmatch(r"-?\d+", fields[6]):
            problems.append(f"line {number} not understood: {line.strip()}")
            continue
        key = (fields[2], fields[3], int(fields[4]))
        if key in faults:
            problems.append(f"line {number} repeats {key}")
        faults[key] = {"kind": fields[1], "members": int(fields[5]), "first": int(fields[6]),
                       "reason": fields[7].strip()}
    return faults, problems


def parse_patterns(path, chains, answer):
    problems = []
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    position = 0

    def take(word, count=None):
        nonlocal position
        if position >= len(lines):
            raise ValueError(f"file ends where {word} is due")
        fields = lines[position]
        if fields[0] != word or (count is not None and len(fields) != count):
            raise ValueError(f"line {' '.join(fields)!r} where {word} is due")
        position += 1
        return fields

    kinds = []
    try:
        if take("part", 2)[1] != answer["part"]:
            problems.append(f"part is not {answer['part']}")
        if int(take("chains", 2)[1]) != len(chains):
            problems.append("chain count differs from the chain file")
        for index, scan_in, scan_out, length in chains:
            if take("chain", 5)[1:] != [str(index), scan_in, scan_out, str(length)]:
                problems.append(f"chain {index} header differs from the chain file")
        setup = [tuple(int(value) for value in take("setup", 4)[1:]) for _ in TAP_ENTRY]
        if setup != TAP_ENTRY:
            problems.append("setup is not the SCAN_MODE entry")
        inputs = take("inputs")[1:]
        outputs = take("outputs")[1:]
        if " ".join(inputs) != answer["inputs"]:
            problems.append(f"inputs {' '.join(inputs)}, by hand {answer['inputs']}")
        if " ".join(outputs) != answer["outputs"]:
            problems.append(f"outputs {' '.join(outputs)}, by hand {answer['outputs']}")
        count = int(take("patterns", 2)[1])
        for number in range(count):
            header = take("pattern", 3)
            kind = header[2]
            if header[1] != str(number) or kind not in ("chain", "clk", "lin_clk"):
                problems.append(f"pattern header {' '.join(header)}")
            if (number == 0) != (kind == "chain"):
                problems.append(f"pattern {number} is a {kind} pattern")
            kinds.append(kind)
            loads = []
            for index, _, _, length in chains:
                fields = take("load", 3)
                if fields[1] != str(index) or not re.fullmatch(f"[01]{{{length}}}", fields[2]):
                    problems.append(f"pattern {number} load {fields[1]} is {fields[2]}, {length} bits expected")
                loads.append(fields[2])
            if number > 0:
                fields = take("capture", 3)
                if not re.fullmatch(f"[01]{{{len(inputs)}}}", fields[1]) or \
                        not re.fullmatch(f"[01x]{{{len(outputs)}}}", fields[2]):
                    problems.append(f"pattern {number} capture {fields[1]} {fields[2]}")
            for index, _, _, length in chains:
                fields = take("unload", 3)
                if fields[1] != str(index) or not re.fullmatch(f"[01x]{{{length}}}", fields[2]):
                    problems.append(f"pattern {number} unload {fields[1]} is {fields[2]}, {length} bits expected")
                if number == 0 and fields[2] != loads[index]:
                    problems.append(f"chain pattern unloads {fields[2]} for the load {loads[index]}")
            if number == 0 and loads != answer["chain_load"]:
                problems.append(f"chain pattern loads {loads}, by hand {answer['chain_load']}")
            take("end", 1)
        if position != len(lines):
            problems.append(f"{len(lines) - position} lines after the last pattern")
        captures = kinds[1:]
        if captures != sorted(captures, key=lambda kind: kind == "lin_clk"):
            problems.append("lin_clk patterns before clk patterns")
    except (ValueError, IndexError) as error:
        problems.append(str(error))
    return kinds, problems


def fault_name(instance, pin, stuck):
    return f"{instance} {pin} s-a-{stuck}"


def compare(name, files, answer):
    checks = Checks(name)
    report = parse_report(files["report"])
    for key, label in (("faults", "faults on standard-cell pins"), ("collapsed", "collapsed faults")):
        checks.add(label, report.get(key) == answer[key], report.get(key), answer[key])
    for kind in CLASSES:
        expected = answer["classes"].get(kind, (0, 0))
        found = report["classes"].get(kind)
        checks.add(f"class {kind}", found == expected, found, expected)
    total = report["classes"].get("total")
    checks.add("class total", total == (answer["collapsed"], answer["faults"]), total,
               (answer["collapsed"], answer["faults"]))
    for index, label in enumerate(("fault coverage", "test coverage")):
        checks.add(label, report.get(label) == answer["coverage"][index], report.get(label),
                   answer["coverage"][index])

    faults, problems = parse_faults(files["faults"])
    members = sum(item["members"] for item in faults.values())
    problems += [f"{len(faults)} faults listed for {answer['collapsed']}"] if len(faults) != answer["collapsed"] else []
    problems += [f"{members} members for {answer['faults']} faults"] if members != answer["faults"] else []
    chains = read_chains(os.path.join(NETLISTS, f"{name}.chains"))
    kinds, pattern_problems = parse_patterns(files["patterns"], chains, dict(answer, part=name))
    for key, item in faults.items():
        first = item["first"]
        if item["kind"] == "detected-chain" and first != 0:
            problems.append(f"{fault_name(*key)} detected by the chain test at pattern {first}")
        elif item["kind"] == "detected-capture" and not 0 < first < len(kinds):
            problems.append(f"{fault_name(*key)} detected at pattern {first} of {len(kinds)}")
        elif not item["kind"].startswith("detected") and first != -1:
            problems.append(f"{fault_name(*key)} not detected but first pattern {first}")
    checks.add("fault list", not problems, "; ".join(problems) or f"{len(faults)} lines, {members} members")

    for fault in answer["named"]:
        key = (fault.instance, fault.pin, fault.stuck)
        item = faults.get(key)
        label = fault_name(*key)
        if item is None:
            checks.add(label, False, "not in the fault list", f"{fault.kind} {fault.members}")
            continue
        found = [item["kind"], item["members"]]
        expected = [fault.kind, fault.members]
        if fault.reason is not None:
            found.append(item["reason"])
            expected.append(fault.reason)
        if fault.pattern is not None:
            first = item["first"]
            found.append(kinds[first] if 0 <= first < len(kinds) else f"pattern {first}")
            expected.append(fault.pattern)
        checks.add(label, found == expected, " ".join(map(str, found)), " ".join(map(str, expected)))
    present = [fault_name(*key) for key in answer["absent"] if key in faults]
    checks.add("collapsed members not listed", not present,
               f"listed on their own: {', '.join(present)}" if present else f"{len(answer['absent'])} members absent")

    counted = (len(kinds), kinds.count("clk"), kinds.count("lin_clk"))
    same = report.get("patterns") == counted
    detail = f"report {report.get('patterns')}, file {counted}"
    for clock in answer.get("capture_clocks", ()):
        if clock not in kinds:
            same = False
            detail += f", no {clock} capture"
    checks.add("pattern file", not pattern_problems and same, "; ".join(pattern_problems + [detail]))
    return checks


def show(checks, misses):
    counts = {"pass": 0, "FAIL": 0, "MISS": 0}
    for name, passed, found, expected in checks.results:
        detail = found if expected is None else f"{found}, by hand {expected}"
        listed = misses.get((checks.netlist, name))
        if passed:
            verdict = "pass"
            if listed:
                detail += " (listed as a miss, now matches: take it off the list)"
        elif listed and listed[0] == found:
            verdict = "MISS"
            detail += f" | {listed[1]}"
        else:
            verdict = "FAIL"
        counts[verdict] += 1
        print(f"{verdict}  {checks.netlist}: {name}: {detail}")
    return counts


def self_check(binary, folder):
    name, count_check, fault_check = SELF_CHECK
    files, output, seconds = generate(name, binary, folder)
    if files is None:
        print(f"FAIL  {name}: {output}")
        return False
    changed = copy.deepcopy(ANSWERS[name])
    changed["collapsed"] += 1
    for index, fault in enumerate(changed["named"]):
        if fault_name(fault.instance, fault.pin, fault.stuck) == fault_check:
            swapped = "detected-chain" if fault.kind != "detected-chain" else "detected-capture"
            changed["named"][index] = fault._replace(kind=swapped)
    true_checks = compare(name, files, ANSWERS[name])
    right = {check[0]: check[1] for check in true_checks.results}
    failing = [check for check, passed in right.items() if not passed]
    print(f"{name} with the answers as worked out: {len(right)} checks, "
          + (f"failing {', '.join(failing)}" if failing else "all pass") + f" ({seconds:.1f} s)")
    print(f"{name} with {count_check} one more and {fault_check} in another class:")
    changed_checks = compare(name, files, changed)
    show(changed_checks, {})
    wrong = {check[0]: check[1] for check in changed_checks.results}
    seen = all(right.get(check) is True and wrong.get(check) is False for check in (count_check, fault_check))
    print(f"self-check {'passed' if seen else 'FAILED'}: {count_check} and {fault_check} "
          f"{'fail' if seen else 'do not both fail'} with the changed answers and pass with the true ones")
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--atpg", help="generator binary; built from flow/atpg/atpg.cpp when not given")
    parser.add_argument("--self-check", action="store_true")
    parser.add_argument("--keep", help="folder for the generated files")
    args = parser.parse_args()

    start = time.monotonic()
    with tempfile.TemporaryDirectory(prefix="test_generator_") as temporary:
        folder = args.keep or temporary
        os.makedirs(folder, exist_ok=True)
        binary = os.path.abspath(args.atpg) if args.atpg else build(temporary)
        if not os.access(binary, os.X_OK):
            sys.exit(f"no generator at {binary}")
        if args.self_check:
            sys.exit(0 if self_check(binary, folder) else 1)

        totals = {"pass": 0, "FAIL": 0, "MISS": 0}
        for name in ANSWERS:
            files, output, seconds = generate(name, binary, folder)
            if files is None:
                print(f"FAIL  {name}: {output}")
                totals["FAIL"] += 1
                continue
            counts = show(compare(name, files, ANSWERS[name]), MISSES)
            for verdict, count in counts.items():
                totals[verdict] += count
            print(f"      {name}: model and generator {seconds:.2f} s")
    print(f"{totals['pass']} passed, {totals['FAIL']} failed, {totals['MISS']} listed misses "
          f"({time.monotonic() - start:.0f} s)")
    sys.exit(0 if totals["pass"] and not totals["FAIL"] and not totals["MISS"] else 1)


if __name__ == "__main__":
    main()
