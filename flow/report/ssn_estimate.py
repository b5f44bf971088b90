#!/usr/bin/env python3
"""Estimate of simultaneous-switching noise on the output link (make ssn-estimate).

Reads the kit's I/O Liberty at the slow, typical and fast corners and the committed pinout, and
prints, for an output cell (--cell, the 30 mA cell by default) into the board load:
  - the output edge (10-90 %) from the cell's rise and fall transition tables,
  - the current pulse and its edge (dI/dt) that charge or discharge the load,
  - the I/O supply pads that serve the east side,
  - the ground bounce (falling outputs, IOVSS) and supply droop (rising outputs, IOVDD) when
    every data, valid and frame output switches together, and the level that a quiet low output
    then shows,
  - the largest inductance per supply pad that keeps the bounce within the stated budget.

Model, stated in the report as well: an output swings 80 % of IOVDD in its 10-90 % time, so the
full swing takes t_s = t_10-90 / 0.8; the load current is a triangle of width t_s that carries
Q = C * IOVDD, so I_peak = 2 Q / t_s and dI/dt = I_peak / (t_s / 2) = 4 C IOVDD / t_s^2. The
bounce is N * (L / n) * dI/dt for N outputs and n supply pads in parallel, with no mutual
inductance, no resistance of the ring rails and no slowing of the edges by the bounce itself, so
it is an upper bound, and a figure far above the budget means only "too much". The inductance per
supply pad (bond wire and package lead) is an assumption of the estimate, not a measured value.

Every input must parse: a missing file, cell, table or corner, a load outside the table, or a
pinout whose east side is not the expected one ends the run with an error. The functions
are imported by the simulation of the same link (ssn_sim.py).
"""
import argparse
import re
import sys
from pathlib import Path

DEFAULT_CELL = "sg13g2_IOPadOut30mA"
CORNERS = (
    ("slow", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
    ("typ", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ("fast", "sg13g2_io_fast_1p32V_3p6V_m40C.lib"),
)
SWITCHING = re.compile(r"^(lout_z\[\d+\]|lout_valid|lout_frame)$")


def fail(message):
    print(f"ssn_estimate: error: {message}", file=sys.stderr)
    sys.exit(1)


def group_body(text, pattern, start=0):
    """Body of the first Liberty group whose header matches pattern, found by counting braces."""
    match = re.compile(pattern).search(text, start)
    if not match:
        return None
    opening = text.find("{", match.end())
    if opening < 0:
        fail(f"no body after {pattern}")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail(f"unbalanced group for {pattern}")


def number_list(text, name):
    match = re.search(name + r'\s*\(([\s\\]*(?:"[^"]*"[\s,\\]*)+)\)', text)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', match.group(1))
    try:
        return [[float(value) for value in row.split(",")] for row in rows]
    except ValueError:
        fail(f"unparsed numbers in {name}")


def interpolate(axis, values, point):
    if not axis or len(axis) != len(values):
        fail("table axis and values differ in length")
    if not axis[0] <= point <= axis[-1]:
        fail(f"{point} is outside the table's axis {axis[0]} .. {axis[-1]}")
    for low in range(len(axis) - 1):
        if axis[low] <= point <= axis[low + 1]:
            fraction = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + fraction * (values[low + 1] - values[low])
    fail("interpolation fell through")


def read_corner(path, load_pf, cell_name=DEFAULT_CELL):
    if not path.is_file():
        fail(f"no Liberty file {path}")
    text = path.read_text()
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    time_unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if not units or units.group(1).lower() != "pf" or not time_unit or time_unit.group(1) != "ns":
        fail(f"{path.name}: units are not pF and ns")
    voltage = re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)", text)
    if not voltage:
        fail(f"{path.name}: no voltage_map for iovdd")
    lower = re.search(r"slew_lower_threshold_pct_fall\s*:\s*([0-9.]+)", text)
    upper = re.search(r"slew_upper_threshold_pct_fall\s*:\s*([0-9.]+)", text)
    if not lower or not upper:
        fail(f"{path.name}: no slew thresholds")
    swing = (float(upper.group(1)) - float(lower.group(1))) / 100.0
    cell = group_body(text, r"cell\s*\(\s*\"?" + re.escape(cell_name) + r"\"?\s*\)")
    if cell is None:
        fail(f"{path.name}: no cell {cell_name}")
    pin = group_body(cell, r"pin\s*\(\s*\"?pad\"?\s*\)")
    if pin is None:
        fail(f"{path.name}: {cell_name} has no pin pad")
    edges = {}
    for edge in ("rise", "fall"):
        table = group_body(pin, edge + r"_transition\s*\(")
        if table is None:
            fail(f"{path.name}: {cell_name}/pad has no {edge}_transition")
        slews = number_list(table, "index_1")
        loads = number_list(table, "index_2")
        values = number_list(table, "values")
        if not slews or not loads or not values or len(values) != len(slews[0]):
            fail(f"{path.name}: {edge}_transition has no own index or a bad shape")
        # the fastest edge over the input slews in the table, at the board load
        edges[edge] = min(interpolate(loads[0], row, load_pf) for row in values)
    return float(voltage.group(1)), swing, edges


def read_pinout(path, cell_name=DEFAULT_CELL):
    if not path.is_file():
        fail(f"no pinout {path}")
    east, io_ground, io_power = [], [], []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip() or line.startswith("pad "):
            continue
        fields = line.split()
        if len(fields) != 9:
            fail(f"unparsed pinout line: {line}")
        number, side, signal, direction, _, x_um, y_um, cell, _ = fields
        if signal == "IOVSS":
            io_ground.append((int(number), side, float(x_um), float(y_um)))
        elif signal == "IOVDD":
            io_power.append((int(number), side, float(x_um), float(y_um)))
        if side == "east" and direction == "out":
            if cell != cell_name:
                fail(f"east output {signal} uses {cell}, not {cell_name}")
            east.append(signal)
    switching = [signal for signal in east if SWITCHING.match(signal)]
    if len(switching) != 18 or len(east) != 19 or "lout_clk" not in east:
        fail(f"east side has {len(east)} outputs, {len(switching)} of them data, valid and "
             "frame; expected 19 and 18 with lout_clk")
    if len(io_ground) != 3 or len(io_power) != 3:
        fail(f"{len(io_power)} IOVDD and {len(io_ground)} IOVSS pads; expected 3 and 3")
    return switching, io_power, io_ground


def bounce_rows(liberty_dir, cell_name, load_pf, inductance_nh, count, budget_v):
    rows = []
    for corner, name in CORNERS:
        voltage, swing, edges = read_corner(liberty_dir / name, load_pf, cell_name)
        for edge in ("fall", "rise"):
            full_swing_ns = edges[edge] / swing
            charge_pc = load_pf * voltage
            peak_ma = 2.0 * charge_pc / full_swing_ns
            didt = 4.0 * charge_pc / full_swing_ns ** 2  # mA/ns, i.e. 1e6 A/s
            total = count * didt * 1e-3  # A/ns
            rows.append({
                "corner": corner, "edge": edge, "voltage": voltage, "t10_90": edges[edge],
                "peak_ma": peak_ma, "didt": didt,
                "bounce": {pads: total * inductance_nh / pads for pads in (1, 3)},
                "allowed": {pads: budget_v * pads / total for pads in (1, 3)},
            })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty-dir", required=True, type=Path)
    parser.add_argument("--pinout", required=True, type=Path)
    parser.add_argument("--cell", default=DEFAULT_CELL, help="output cell of the east side")
    parser.add_argument("--load-pf", type=float, default=10.0)
    parser.add_argument("--inductance-nh", type=float, default=3.0,
                        help="assumed bond wire and package inductance per supply pad")
    parser.add_argument("--budget-v", type=float, default=0.4,
                        help="allowed bounce: half of a 3.3 V host's 0.8 V input low level")
    args = parser.parse_args()
    if args.load_pf <= 0 or args.inductance_nh <= 0 or args.budget_v <= 0:
        fail("load, inductance and budget must be positive")

    switching, io_power, io_ground = read_pinout(args.pinout, args.cell)
    count = len(switching)
    print(f"# Simultaneous-switching estimate of the output link, generated by "
          f"flow/report/ssn_estimate.py (make ssn-estimate)")
    print(f"# cell {args.cell} into {args.load_pf:g} pF, {count} outputs switching together "
          f"({switching[0]} .. {switching[-1]})")
    print(f"# IOVDD pads: " + ", ".join(f"{n} {s} ({x:.0f}, {y:.0f})" for n, s, x, y in io_power))
    print(f"# IOVSS pads: " + ", ".join(f"{n} {s} ({x:.0f}, {y:.0f})" for n, s, x, y in io_ground))
    print(f"# assumption: {args.inductance_nh:g} nH per supply pad (bond wire and package), "
          f"no mutual inductance; budget {args.budget_v:g} V")
    print("# model: t_s = t_10-90 / 0.8, I_peak = 2 C V / t_s, dI/dt = 4 C V / t_s^2, "
          "bounce = N (L / n) dI/dt, an upper bound")
    header = ("corner", "edge", "IOVDD_V", "t10_90_ns", "Ipeak_mA", "dIdt_mA_per_ns",
              "bounce_1pad_V", "bounce_3pads_V", "Lmax_1pad_nH", "Lmax_3pads_nH")
    print(" ".join(f"{name:>14}" for name in header))
    worst = None
    for entry in bounce_rows(args.liberty_dir, args.cell, args.load_pf, args.inductance_nh, count,
                             args.budget_v):
        bounce, allowed = entry["bounce"], entry["allowed"]
        row = (entry["corner"], entry["edge"], f"{entry['voltage']:.2f}", f"{entry['t10_90']:.3f}",
               f"{entry['peak_ma']:.1f}", f"{entry['didt']:.1f}", f"{bounce[1]:.2f}",
               f"{bounce[3]:.2f}", f"{allowed[1]:.2f}", f"{allowed[3]:.2f}")
        print(" ".join(f"{value:>14}" for value in row))
        if worst is None or bounce[3] > worst[0]:
            worst = (bounce[3], entry["corner"], entry["edge"], allowed[3])
    print(f"# worst: {worst[1]} {worst[2]}, {worst[0]:.2f} V with all three pads of the net at "
          f"{args.inductance_nh:g} nH each; within {args.budget_v:g} V needs at most "
          f"{worst[3]:.2f} nH per pad")
    print(f"# a quiet output held low shows the IOVSS bounce as its output low level; "
          f"rising outputs droop IOVDD by the same figures")


if __name__ == "__main__":
    main()
