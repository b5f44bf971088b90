#!/usr/bin/env python3
"""Transistor-level simulation of the input pads under the output link's supply bounce (make ssn-inputs).

The decks of flow/report/ssn_sim.py gain every input pad cell of the ring and the three south
outputs. Every input must parse and every ngspice run must finish with every measurement,
otherwise the run ends with an error. A failed verdict writes the report and then exits with
status 1.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ssn_sim  # noqa: E402
from ssn_sim import CORNERS, crossings, fail  # noqa: E402

CLOCKS = ("clk", "lin_clk", "jtag_tck")
# the clock that starts high: its first edge in a train falls
STARTS_HIGH = ("lin_clk",)
SOUTH_OUTPUTS = ("jtag_tdo", "spi_miso", "irq")
AGGRESSORS = ("link_rise", "link_fall", "link_south_rise", "link_south_fall")
# the aggressor cases of this run (--aggressors)
setup_aggressors = list(AGGRESSORS)
STATES = ("driven_low", "driven_high", "tied_low", "tied_high")

# time of the link's c2p edges; the clock trains start 3 ns before it
T0_NS = 4.0
C2P_EDGE_NS = 0.3
LOUT_CLK_HIGH_NS = 5.0
# clock trains: an edge every EDGE_SPACING_NS, the train's phase stepped by PHASE_STEP_NS over
# twice the spacing, so that every clock has rising and falling edges at every step
EDGE_SPACING_NS = 2.0
PHASE_STEP_NS = 0.25
PHASES = int(round(2 * EDGE_SPACING_NS / PHASE_STEP_NS))
TRAIN_START_NS = T0_NS - 3.0
FIRST_MEASURED_NS = -1.0
# edges are measured up to this time after the link's c2p edge; make sure the bounce is over
WINDOW_END_NS = {"slow": 10.0, "typ": 8.0, "fast": 7.0}
TAIL_NS = 2.5
# the bounce window: where a rail at a supply pad is off by more than this share of its peak
WINDOW_SHARE = 0.05
# a train's edges without aggressors must agree to this, or the edges are not independent
REFERENCE_SPREAD_NS = 0.002


def short(cell):
    return ssn_sim.short(cell)


# pinout
def read_pads(path, chosen):
    die, link, supplies = ssn_sim.read_pinout(path)
    if {pad["cell"] for pad in link} != {chosen}:
        fail(f"{path}: the link outputs use {sorted({pad['cell'] for pad in link})}, not {chosen}")
    pads = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip() or line.startswith("pad "):
            continue
        fields = line.split()
        if len(fields) != 9:
            fail(f"unparsed pinout line: {line}")
        number, side, signal, direction, supply, x_um, y_um, cell, instance = fields
        pads.append({"number": int(number), "side": side, "signal": signal, "direction": direction,
                     "supply": supply, "x": float(x_um), "y": float(y_um), "cell": cell,
                     "instance": instance})
    inputs = [pad for pad in pads if pad["direction"] == "in"]
    south = [pad for pad in pads if pad["direction"] == "out" and pad["side"] != "east"]
    others = [pad for pad in pads if pad["direction"] not in ("in", "out", "power", "ground")]
    if others:
        fail(f"pads of direction {sorted({pad['direction'] for pad in others})} are not modelled")
    if any(pad["cell"] != "sg13g2_IOPadIn" for pad in inputs):
        fail("an input pad does not use sg13g2_IOPadIn")
    if sorted(pad["signal"] for pad in south) != sorted(SOUTH_OUTPUTS) \
            or {pad["side"] for pad in south} != {"south"}:
        fail(f"outputs off the east side are {[pad['signal'] for pad in south]}, expected "
             f"{', '.join(SOUTH_OUTPUTS)} on the south side")
    for pad in south:
        if pad["cell"] not in ssn_sim.CELLS:
            fail(f"{pad['signal']} uses {pad['cell']}")
    names = {pad["signal"] for pad in inputs}
    for clock in CLOCKS + ("rst_n", "test_mode", "jtag_trst_n"):
        if clock not in names:
            fail(f"no input {clock} in {path}")
    by_number = {pad["number"]: pad for pad in pads}
    link = [by_number[pad["number"]] for pad in link]
    supplies = [by_number[pad["number"]] for pad in supplies]
    return die, link, south, inputs, supplies


def place_on_rails(die, rails, pads):
    places = {}
    for net, rail in rails.items():
        for pad in pads:
            along, perimeter = ssn_sim.ring_position(die, rail["offset_um"], pad["x"], pad["y"],
                                                     pad["side"])
            places[net, pad["number"]] = along
        rail["perimeter_um"] = perimeter
        positions = sorted(places[net, pad["number"]] for pad in pads)
        if len(set(positions)) != len(positions):
            fail(f"two pads meet the {net} rail at one point")
    return places


# clock trains
def train_edges(clock, phase_index, stop_ns):
    """Edges of a clock's train: (50% time in ns, rising)."""
    edges, moment = [], TRAIN_START_NS + phase_index * PHASE_STEP_NS
    rising = clock not in STARTS_HIGH
    while moment < stop_ns:
        edges.append((moment, rising))
        rising = not rising
        moment += EDGE_SPACING_NS
    return edges


def source_pwl(edges, high_v, ramp_ns, starts_high):
    points = [(0.0, high_v if starts_high else 0.0)]
    for middle, rising in edges:
        start, end = middle - ramp_ns / 2, middle + ramp_ns / 2
        points += [(start, 0.0 if rising else high_v), (end, high_v if rising else 0.0)]
    return "pwl(" + " ".join(f"{moment:.4f}n {value:g}" for moment, value in points) + ")"


def input_state(job, pad):
    """Board state of an input in a deck: ('clock', edges) or one of STATES."""
    if pad["signal"] in CLOCKS:
        return "clock"
    return STATES[job["phase"] % len(STATES)]


# decks
def write_deck(job, setup):
    corner, inductance, aggressor = job["corner"], job["nh"], job["aggressor"]
    mos, res, dio, temperature, core_v, io_v = CORNERS[corner]
    link, south, inputs, supplies = setup["link"], setup["south"], setup["inputs"], setup["supplies"]
    places, rails, args = setup["places"], setup["rails"], setup["args"]
    stop_ns = T0_NS + WINDOW_END_NS[corner] + TAIL_NS
    lines = [f"* ssn inputs {corner} {aggressor} phase {job['phase']} {inductance:.2f} nH",
             f".lib {setup['models'] / 'cornerMOShv.lib'} {mos}",
             f".lib {setup['models'] / 'cornerMOSlv.lib'} {mos}",
             f".lib {setup['models'] / 'cornerRES.lib'} {res}",
             f".lib {setup['dio_lib']} {dio}",
             f".include {setup['io_spice']}",
             f".temp {temperature:g}",
             ".global sub!",
             "vsub sub! 0 0",
             f"vcore vdd_core 0 {core_v:g}",
             f"vio pin_iovdd 0 {io_v:g}", ""]

    # package: supply pads
    for pad in supplies:
        number = pad["number"]
        scale = setup["scale"].get(pad["side"], setup["scale"].get("all", 1.0))
        pin, rail = ("pin_iovdd", f"rdd{number}") if pad["signal"] == "IOVDD" else ("0", f"rss{number}")
        lines += [f"rpkg{number} {pin} pkg{number} {args.package_ohm:g}",
                  f"lpkg{number} pkg{number} {rail} {inductance * scale:g}n"]
    lines.append("")

    # rails through every pad of the model
    every = link + south + inputs + supplies
    for net, prefix in (("iovdd", "rdd"), ("iovss", "rss")):
        order = sorted(every, key=lambda pad: places[net, pad["number"]])
        per_um = rails[net]["ohm_per_um"]
        perimeter = rails[net]["perimeter_um"]
        for index, pad in enumerate(order):
            following = order[(index + 1) % len(order)]
            gap = (places[net, following["number"]] - places[net, pad["number"]]) % perimeter
            lines.append(f"r{prefix}{pad['number']}_{following['number']} {prefix}{pad['number']} "
                         f"{prefix}{following['number']} {gap * per_um:.6g}")
    lines.append("")

    for pad in supplies:
        number = pad["number"]
        lines.append(f"xpad{number} 0 vdd_core rss{number} rdd{number} sg13g2_IOPad"
                     + ("IOVdd" if pad["signal"] == "IOVDD" else "IOVss"))
    lines.append("")

    # outputs: the link and the south outputs
    t1 = T0_NS + C2P_EDGE_NS
    rise_pwl = f"pwl(0 0 {T0_NS:g}n 0 {t1:g}n {core_v:g})"
    fall_pwl = f"pwl(0 {core_v:g} {T0_NS:g}n {core_v:g} {t1:g}n 0)"
    clock_pwl = (f"pwl(0 0 {T0_NS:g}n 0 {t1:g}n {core_v:g} {T0_NS + LOUT_CLK_HIGH_NS:g}n {core_v:g} "
                 f"{t1 + LOUT_CLK_HIGH_NS:g}n 0)")
    rising = aggressor.endswith("rise")
    for pad in link + south:
        number = pad["number"]
        if aggressor == "none" or (pad in south and "south" not in aggressor):
            source = "dc 0"
        elif pad["signal"] == "lout_clk":
            source = clock_pwl
        else:
            source = rise_pwl if rising else fall_pwl
        lines += [f"xpad{number} 0 vdd_core rss{number} rdd{number} c2p{number} pad{number} "
                  f"{pad['cell']}",
                  f"cload{number} pad{number} 0 {args.load_pf:g}p",
                  f"vc2p{number} c2p{number} 0 {source}"]
    lines.append("")

    # inputs: cell, core load, bond wire and lead, board
    signal_nh = args.signal_nh if args.signal_nh is not None else inductance
    ramp_ns = args.driver_edge_ns / 0.8
    for pad in inputs:
        number = pad["number"]
        lines += [f"xpad{number} 0 vdd_core rss{number} rdd{number} p2c{number} pad{number} "
                  "sg13g2_IOPadIn",
                  f"cp2c{number} p2c{number} 0 {args.p2c_load_ff:g}f",
                  f"lsig{number} pad{number} bond{number} {signal_nh:g}n",
                  f"rsig{number} bond{number} pin{number} {args.package_ohm:g}"]
        state = input_state(job, pad)
        if state == "clock":
            edges = train_edges(pad["signal"], job["phase"], stop_ns)
            lines += [f"rdrv{number} pin{number} src{number} {args.driver_ohm:g}",
                      f"vsrc{number} src{number} 0 "
                      + source_pwl(edges, io_v, ramp_ns, pad["signal"] in STARTS_HIGH)]
        elif state.startswith("driven"):
            level = io_v if state.endswith("high") else 0.0
            lines += [f"rdrv{number} pin{number} src{number} {args.driver_ohm:g}",
                      f"vsrc{number} src{number} 0 dc {level:g}"]
        else:
            target = "pin_iovdd" if state.endswith("high") else "0"
            lines.append(f"rtie{number} pin{number} {target} {job['tie']:g}k")
    lines.append("")

    vectors = []
    for pad in inputs:
        number = pad["number"]
        vectors += [f"v(p2c{number})", f"v(xpad{number}.xleveldown.padres)", f"v(pad{number})"]
    for pad in supplies:
        number = pad["number"]
        vectors += [f"v(rss{number})", f"v(rdd{number})"]
    for pad in link + south:
        vectors.append(f"v(pad{pad['number']})")
    lines += [".control", "option klu", "set wr_singlescale", "set wr_vecnames", "option numdgt=7",
              f"tran {args.step_ps:g}p {stop_ns:g}n 0 {args.step_ps:g}p",
              "wrdata waves.txt " + " ".join(vectors), "quit", ".endc", ".end", ""]
    folder = setup["work"] / job["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    write_spiceinit(folder, setup)
    (folder / "deck.cir").write_text("\n".join(lines))
    return folder, stop_ns


def write_spiceinit(folder, setup):
    """The kit's .spiceinit, with one thread per deck: ngspice evaluates the devices on two
    threads by default, which costs more processor time than the decks in parallel save."""
    text = setup["spiceinit"].read_text()
    (folder / ".spiceinit").write_text(text.rstrip("\n") + "\nset num_threads=1\n")


def run_deck(job, setup):
    folder, stop_ns = write_deck(job, setup)
    environment = dict(os.environ, PDK_ROOT=str(setup["pdk_root"]), PDK="ihp-sg13g2",
                       OMP_NUM_THREADS="1")
    start = time.monotonic()
    try:
        with open(folder / "ngspice.log", "w") as log:
            result = subprocess.run([setup["ngspice"], "-b", "deck.cir"], cwd=folder, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=setup["timeout"])
    except subprocess.TimeoutExpired:
        return job, None, f"{job['name']}: timed out after {setup['timeout']} s"
    seconds = time.monotonic() - start
    log_text = (folder / "ngspice.log").read_text(errors="replace")
    if result.returncode != 0:
        return job, None, f"{job['name']}: ngspice exit status {result.returncode}"
    for pattern in ("Timestep too small", "aborted", "rror", "not found"):
        if pattern in log_text:
            return job, None, f"{job['name']}: ngspice reports '{pattern}' (see {folder}/ngspice.log)"
    waves = folder / "waves.txt"
    if not waves.is_file():
        return job, None, f"{job['name']}: no waveforms"
    rows = waves.read_text().splitlines()
    names = rows[0].split()
    columns = [[] for _ in names]
    try:
        for row in rows[1:]:
            values = row.split()
            if len(values) != len(names):
                return job, None, f"{job['name']}: unparsed waveform line: {row}"
            for column, value in zip(columns, values):
                column.append(float(value))
    except ValueError:
        return job, None, f"{job['name']}: unparsed waveform line"
    if not columns[0] or columns[0][-1] < stop_ns * 1e-9 * (1 - 1e-6):
        return job, None, f"{job['name']}: run ended before {stop_ns:g} ns"
    try:
        figures = measure(job, dict(zip(names, columns)), setup, stop_ns)
    except ValueError as error:
        return job, None, f"{job['name']}: {error}"
    figures["seconds"] = seconds
    if not setup["args"].keep_waves:
        waves.unlink()
    return job, figures, None


def run_jobs(jobs, setup, results):
    pending = [job for job in dict((job["name"], job) for job in jobs).values()
               if job["name"] not in results]
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=setup["jobs"]) as pool:
        for job, figures, error in pool.map(lambda job: run_deck(job, setup), pending):
            if error:
                errors.append(error)
            else:
                results[job["name"]] = figures
    if errors:
        fail("; ".join(errors))


def make_job(corner, inductance, aggressor, phase, setup, tie_kohm=None):
    tie_kohm = setup["args"].tie_kohm if tie_kohm is None else tie_kohm
    name = f"{corner}_{aggressor}_{phase:02d}_{inductance:.2f}nH".replace(".", "p")
    if setup["scale_text"]:
        name += "_scale_" + setup["scale_text"].replace(":", "_").replace(".", "p")
    if tie_kohm != 10.0:
        name += f"_tie_{tie_kohm:g}k".replace(".", "p")
    return {"name": name, "corner": corner, "nh": inductance, "aggressor": aggressor,
            "phase": phase, "tie": tie_kohm}


# measurements
def args_lead(setup):
    """How far before its 50% point an edge's ramp starts, with 50 ps in hand."""
    return setup["args"].driver_edge_ns / 0.8 / 2 + 0.05


def measure(job, waves, setup, stop_ns):
    def wave(name):
        if name not in waves:
            raise ValueError(f"no vector {name}")
        return waves[name]

    time_s = waves["time"]
    _, _, _, _, core_v, io_v = CORNERS[job["corner"]]
    figures = {"quiet": {}, "edges": {}}
    for pad in setup["inputs"]:
        number = pad["number"]
        state = input_state(job, pad)
        p2c, padres, pad_v = (wave(f"v(p2c{number})"), wave(f"v(xpad{number}.xleveldown.padres)"),
                              wave(f"v(pad{number})"))
        if state == "clock":
            edges = train_edges(pad["signal"], job["phase"], stop_ns)
            found = crossings(time_s, p2c, core_v / 2)
            rows = []
            # an edge owns the crossings from just before its ramp starts to just before the
            # next edge's ramp starts; the input's threshold lies near VDD/2 of the core, so a
            # rising edge crosses it before the source's 50% point and a falling edge after it
            lead = args_lead(setup)
            for index, (middle, rising) in enumerate(edges):
                begin = middle - lead
                end = (edges[index + 1][0] - lead) if index + 1 < len(edges) else stop_ns
                if middle - T0_NS < FIRST_MEASURED_NS - 1e-9 or end > stop_ns - 1e-9 \
                        or middle - T0_NS > WINDOW_END_NS[job["corner"]] + 1e-9:
                    continue
                inside = [(moment, way) for moment, way in found
                          if begin * 1e-9 <= moment < end * 1e-9]
                right = [moment for moment, way in inside if way == ("up" if rising else "down")]
                delay = (right[0] * 1e9 - middle) if right else None
                rows.append({"offset": round(middle - T0_NS, 4), "rising": rising,
                             "count": len(inside), "delay": delay})
            # no crossing before the first measured edge but the train's own
            figures["edges"][pad["signal"]] = rows
            continue
        # held low: the highest values; held high: the lowest, with the drop from IOVDD
        if state.endswith("low"):
            peak_p2c, extreme, peak_res, peak_pad = max(p2c), max(padres), max(padres), max(pad_v)
        else:
            peak_p2c = core_v - min(p2c)
            extreme = min(padres)
            peak_res, peak_pad = io_v - min(padres), io_v - min(pad_v)
        figures["quiet"][pad["signal"]] = {"state": state, "p2c_pct": 100 * peak_p2c / core_v,
                                           "padres_v": peak_res, "pad_v": peak_pad,
                                           "padres_extreme": extreme}
    # rails at the supply pads: peak deviation and the bounce window
    deviation = [0.0] * len(time_s)
    rail_peak = {"iovss": 0.0, "iovdd": 0.0}
    for pad in setup["supplies"]:
        number = pad["number"]
        for name, ideal, net in ((f"v(rss{number})", 0.0, "iovss"),
                                 (f"v(rdd{number})", io_v, "iovdd")):
            values = wave(name)
            for index, value in enumerate(values):
                off = abs(value - ideal)
                if off > deviation[index]:
                    deviation[index] = off
                if off > rail_peak[net]:
                    rail_peak[net] = off
    figures["iovss_v"], figures["iovdd_v"] = rail_peak["iovss"], rail_peak["iovdd"]
    peak = max(deviation)
    if job["aggressor"] != "none":
        above = [time_s[index] * 1e9 - T0_NS for index, value in enumerate(deviation)
                 if value > WINDOW_SHARE * peak]
        figures["window"] = (above[0], above[-1])
    return figures


# the input cell's threshold
def input_threshold(corner, setup):
    """Pad voltage at which the input cell's p2c crosses VDD/2, on ideal supplies (DC sweep)."""
    mos, res, dio, temperature, core_v, io_v = CORNERS[corner]
    folder = setup["work"] / f"threshold_{corner}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    write_spiceinit(folder, setup)
    lines = [f"* input threshold {corner}",
             f".lib {setup['models'] / 'cornerMOShv.lib'} {mos}",
             f".lib {setup['models'] / 'cornerMOSlv.lib'} {mos}",
             f".lib {setup['models'] / 'cornerRES.lib'} {res}",
             f".lib {setup['dio_lib']} {dio}",
             f".include {setup['io_spice']}",
             f".temp {temperature:g}", ".global sub!", "vsub sub! 0 0",
             f"vcore vdd_core 0 {core_v:g}", f"vio iovdd 0 {io_v:g}",
             "xin 0 vdd_core 0 iovdd p2c pad sg13g2_IOPadIn",
             "vpad pad 0 dc 0",
             ".control", "set wr_singlescale", "set wr_vecnames", "option numdgt=7",
             f"dc vpad 0 {io_v:g} 0.0005", "wrdata sweep.txt v(p2c)", "quit", ".endc", ".end", ""]
    (folder / "deck.cir").write_text("\n".join(lines))
    environment = dict(os.environ, PDK_ROOT=str(setup["pdk_root"]), PDK="ihp-sg13g2",
                       OMP_NUM_THREADS="1")
    with open(folder / "ngspice.log", "w") as log:
        result = subprocess.run([setup["ngspice"], "-b", "deck.cir"], cwd=folder, env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=setup["timeout"])
    log_text = (folder / "ngspice.log").read_text(errors="replace")
    if result.returncode != 0 or any(pattern in log_text for pattern in ("rror", "not found")):
        fail(f"threshold deck of {corner} failed (see {folder}/ngspice.log)")
    rows = (folder / "sweep.txt").read_text().splitlines()
    try:
        points = [tuple(float(value) for value in row.split()) for row in rows[1:]]
    except ValueError:
        fail(f"unparsed line in {folder}/sweep.txt")
    if len(points) < 100 or any(len(point) != 2 for point in points):
        fail(f"{folder}/sweep.txt does not hold the sweep")
    found = crossings([point[0] for point in points], [point[1] for point in points], core_v / 2)
    if len(found) != 1 or found[0][1] != "up":
        fail(f"{corner}: p2c crosses VDD/2 {len(found)} times over the pad sweep")
    return found[0][0]


# report
def delay_changes(results, setup, corner, inductance, aggressor):
    """Per clock and edge direction: rows of (offset, delay change, count) over every phase."""
    reference = reference_delays(results, setup, corner, inductance)
    table = {}
    for phase in range(PHASES):
        figures = results[make_job(corner, inductance, aggressor, phase, setup)["name"]]
        for clock in CLOCKS:
            for row in figures["edges"][clock]:
                change = None if row["delay"] is None else \
                    row["delay"] - reference[clock, row["rising"]]
                table.setdefault((clock, row["rising"]), []).append(
                    (row["offset"], change, row["count"]))
    for rows in table.values():
        rows.sort(key=lambda row: row[0])
    return table


def reference_delays(results, setup, corner, inductance):
    figures = results[make_job(corner, inductance, "none", 0, setup)["name"]]
    reference = {}
    for clock in CLOCKS:
        for rising in (True, False):
            delays = [row["delay"] for row in figures["edges"][clock] if row["rising"] == rising]
            counts = [row["count"] for row in figures["edges"][clock] if row["rising"] == rising]
            if not delays or None in delays or set(counts) != {1}:
                fail(f"{corner} {inductance:g} nH: the reference train of {clock} does not cross "
                     "VDD/2 once per edge")
            if max(delays) - min(delays) > REFERENCE_SPREAD_NS:
                fail(f"{corner} {inductance:g} nH: the reference edges of {clock} differ by "
                     f"{(max(delays) - min(delays)) * 1e3:.1f} ps, so the train's edges are not "
                     "independent")
            reference[clock, rising] = sum(delays) / len(delays)
    return reference


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pinout", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path, help="report file")
    parser.add_argument("--work", required=True, type=Path, help="folder for decks and waveforms")
    parser.add_argument("--pdk-root", type=Path, default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--tech-lef", type=Path)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--chosen", required=True, choices=ssn_sim.CELLS,
                        help="output cell of the link, which the pinout must name")
    parser.add_argument("--nh", type=float, action="append",
                        help="inductance per I/O supply pad (repeat); the last is the hand-off's")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--aggressors", default=",".join(AGGRESSORS),
                        help="a subset of the aggressor cases, for a bad input")
    parser.add_argument("--signal-nh", type=float,
                        help="bond wire and lead of each input pin (default: the supply pads')")
    parser.add_argument("--package-ohm", type=float, default=0.1)
    parser.add_argument("--load-pf", type=float, default=10.0, help="load on every output")
    parser.add_argument("--p2c-load-ff", type=float, default=5.0, help="core-side load of an input")
    parser.add_argument("--driver-ohm", type=float, default=50.0)
    parser.add_argument("--driver-edge-ns", type=float, default=1.0, help="10-90% edge of a driver")
    parser.add_argument("--tie-kohm", type=float, default=10.0)
    parser.add_argument("--limit-pct", type=float, default=10.0,
                        help="largest excursion at a quiet input's p2c, percent of VDD")
    parser.add_argument("--margin-pct", type=float, default=10.0,
                        help="least distance of a quiet input's level shifter input from its "
                        "threshold, percent of VDD")
    parser.add_argument("--tie-sweep", default="22,47,100",
                        help="further tie resistances in kohm, at the hand-off's inductance")
    parser.add_argument("--jitter-ns", type=float, default=0.1,
                        help="board clock source's cycle-to-cycle jitter")
    parser.add_argument("--uncertainty-ns", type=float, default=0.2)
    parser.add_argument("--duty", default="40,60", help="lin_clk's duty-cycle limits in percent")
    parser.add_argument("--lin-to-c2p-ns", required=True,
                        help="MIN,MAX: lin_clk's pin to the link outputs' c2p, from static timing")
    parser.add_argument("--step-ps", type=float, default=10.0)
    parser.add_argument("--scale-pair", help="SIDE:FACTOR scales the inductance of the IOVDD and "
                        "IOVSS pads of one side (south, east, north or all)")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--keep-waves", action="store_true")
    args = parser.parse_args()
    args.nh = args.nh or [3.0, 2.5]
    corners = args.corners.split(",")
    aggressors = args.aggressors.split(",")
    if any(item not in AGGRESSORS for item in aggressors) or len(set(aggressors)) != len(aggressors):
        fail(f"--aggressors {args.aggressors} is not a list of {', '.join(AGGRESSORS)}")
    setup_aggressors[:] = aggressors
    if any(corner not in CORNERS for corner in corners) or len(set(corners)) != len(corners):
        fail(f"--corners {args.corners} is not a list of {', '.join(CORNERS)}")
    if min(args.nh + [args.package_ohm, args.load_pf, args.p2c_load_ff, args.driver_ohm,
                      args.driver_edge_ns, args.tie_kohm, args.limit_pct, args.step_ps,
                      args.uncertainty_ns]) <= 0 or args.jitter_ns < 0:
        fail("inductances, resistances, loads, edges, limits and the step must be positive")
    try:
        args.tie_sweep = [float(value) for value in args.tie_sweep.split(",") if value]
    except ValueError:
        fail(f"--tie-sweep {args.tie_sweep} is not a list of resistances")
    if any(value <= 0 for value in args.tie_sweep) or args.tie_kohm in args.tie_sweep:
        fail("--tie-sweep must hold positive resistances other than --tie-kohm")
    duty = [float(value) for value in args.duty.split(",")]
    if len(duty) != 2 or not 0 < duty[0] <= duty[1] < 100:
        fail(f"--duty {args.duty} is not LOW,HIGH")
    try:
        lin_to_c2p = [float(value) for value in args.lin_to_c2p_ns.split(",")]
    except ValueError:
        fail(f"--lin-to-c2p-ns {args.lin_to_c2p_ns} is not MIN,MAX")
    if len(lin_to_c2p) != 2 or not 0 <= lin_to_c2p[0] <= lin_to_c2p[1]:
        fail(f"--lin-to-c2p-ns {args.lin_to_c2p_ns} is not MIN,MAX")
    scale = {}
    if args.scale_pair:
        match = re.fullmatch(r"(south|east|north|all):([0-9.]+)", args.scale_pair)
        if not match or float(match.group(2)) <= 0:
            fail(f"--scale-pair {args.scale_pair} is not SIDE:FACTOR")
        scale[match.group(1)] = float(match.group(2))
    if args.pdk_root is None:
        fail("no --pdk-root and no PDK_ROOT")
    tech_lef = args.tech_lef
    if tech_lef is None:
        if not os.environ.get("FLOW_HOME"):
            fail("no --tech-lef and no FLOW_HOME")
        tech_lef = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    ngspice = shutil.which(args.ngspice)
    if not ngspice:
        fail(f"no {args.ngspice} on the path")
    banner = subprocess.run([ngspice, "-v"], capture_output=True, text=True)
    version = re.search(r"(ngspice-\S+) : .*", banner.stdout)
    if banner.returncode != 0 or not version:
        fail(f"{ngspice} -v gives no version")

    kit = args.pdk_root / "ihp-sg13g2"
    models = kit / "libs.tech/ngspice/models"
    io_spice = kit / "libs.ref/sg13g2_io/spice/sg13g2_io.spi"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    for path in (models / "cornerMOShv.lib", models / "cornerMOSlv.lib", models / "cornerRES.lib",
                 models / "cornerDIO.lib", io_spice, spiceinit):
        if not path.is_file():
            fail(f"no {path}")
    io_text = io_spice.read_text()
    for cell in ssn_sim.CELLS + ("sg13g2_IOPadIn", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
        pins = " p2c pad" if cell == "sg13g2_IOPadIn" else "( c2p pad)?"
        if not re.search(rf"^\.subckt {cell} vss vdd iovss iovdd{pins}\s*$", io_text, re.M):
            fail(f"{io_spice.name} has no subckt {cell} with the expected pins")
    if not re.search(r"^Xleveldown vdd vss iovdd iovss pad p2c sg13g2_LevelDown\s*$", io_text, re.M) \
            or not re.search(r"^\.subckt sg13g2_LevelDown vdd vss iovdd iovss pad core\s*$(.*?)"
                             r"^Xsecondprot iovdd iovss pad padres sg13g2_SecondaryProtection",
                             io_text, re.M | re.S):
        fail(f"{io_spice.name}: sg13g2_IOPadIn is not pad, secondary protection to padres and "
             "level shifter to p2c as expected")

    die, link, south, inputs, supplies = read_pads(args.pinout, args.chosen)
    rails, sheet = ssn_sim.lef_rails(kit / "libs.ref/sg13g2_io/lef/sg13g2_io.lef", tech_lef)
    places = place_on_rails(die, rails, link + south + inputs + supplies)
    work = args.work.resolve()
    dio_lib = ssn_sim.diode_library(models, work / "models")
    merged_spice, fingers, instances = ssn_sim.merged_netlist(io_spice, work / "models")
    setup = {"link": link, "south": south, "inputs": inputs, "supplies": supplies,
             "places": places, "rails": rails, "models": models, "dio_lib": dio_lib,
             "io_spice": merged_spice, "spiceinit": spiceinit,
             "pdk_root": args.pdk_root.resolve(), "work": work, "ngspice": ngspice,
             "jobs": args.jobs, "timeout": args.timeout, "scale": scale,
             "scale_text": args.scale_pair, "args": args, "version": version.group(0).strip(),
             "fingers": (fingers, instances)}
    started = time.monotonic()
    results = {}
    jobs = []
    for corner in corners:
        for inductance in args.nh:
            jobs.append(make_job(corner, inductance, "none", 0, setup))
            jobs += [make_job(corner, inductance, aggressor, phase, setup)
                     for aggressor in setup_aggressors for phase in range(PHASES)]
    # the tie sweep: the tied states' decks (one held low, one held high) at the hand-off's
    # inductance for every aggressor
    tied_phases = [STATES.index("tied_low"), STATES.index("tied_high")]
    for corner in corners:
        for tie_kohm in args.tie_sweep:
            jobs += [make_job(corner, args.nh[-1], aggressor, phase, setup, tie_kohm)
                     for aggressor in setup_aggressors for phase in tied_phases]
    run_jobs(jobs, setup, results)
    setup["threshold"] = {corner: input_threshold(corner, setup) for corner in corners}
    elapsed = time.monotonic() - started

    lines, problems = write_report(args, setup, results, corners, die, duty, lin_to_c2p)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(line.rstrip() + "\n" for line in lines))
    seconds = sorted(figures["seconds"] for figures in results.values())
    print(f"ssn_inputs: {len(results)} decks in {elapsed:.0f} s on {args.jobs} jobs, one deck "
          f"{seconds[0]:.1f} .. {seconds[-1]:.1f} s (median {seconds[len(seconds) // 2]:.1f} s)",
          file=sys.stderr)
    if problems:
        print("ssn_inputs: FAIL: " + "; ".join(problems[:10]), file=sys.stderr)
        sys.exit(1)


def write_report(args, setup, results, corners, die, duty, lin_to_c2p):
    link, south, inputs, supplies = setup["link"], setup["south"], setup["inputs"], setup["supplies"]
    handoff = args.nh[-1]
    problems = []
    signal_text = (f"{args.signal_nh:g} nH" if args.signal_nh is not None
                   else "the supply pads' inductance of the case")
    lines = ["# Input pads under the output link's supply bounce, generated by "
             "flow/report/ssn_inputs.py (make ssn-inputs)",
             f"# pinout {args.pinout}, die {die:g} um; {setup['version']}",
             f"# The decks of make ssn-sim (19 link outputs with {short(args.chosen)} cells into "
             f"{args.load_pf:g} pF, the 3 IOVDD and 3 IOVSS pad cells behind",
             f"# L and {args.package_ohm:g} ohm each, the rails of the pad ring as a loop of "
             "resistors, ideal core supply, darea without breakdown, merged fingers)",
             f"# gain the {len(inputs)} input pad cells (sg13g2_IOPadIn) and the south outputs "
             + ", ".join(f"{pad['signal']} ({short(pad['cell'])})" for pad in south)
             + f" into {args.load_pf:g} pF,",
             "# each at its place on the rails. Each input's pad reaches its board pin through "
             f"{signal_text} and {args.package_ohm:g} ohm (bond wire and lead),",
             f"# and its p2c drives {args.p2c_load_ff:g} fF, below the smallest core-side load "
             "of any input in the released layouts (the",
             "# reset inputs' nets: about 3 fF of wire and one buffer's pin), so a glitch at "
             "p2c is filtered least.",
             f"# Board: a driven input is a source of {args.driver_ohm:g} ohm with "
             f"{args.driver_edge_ns:g} ns edges (10-90%) between 0 V and IOVDD; a tied input",
             f"# is {args.tie_kohm:g} kohm to board ground or to board IOVDD. No board "
             "capacitance, trace or termination.",
             "# Aggressors: the 18 link data outputs rise (or fall) together with lout_clk "
             f"rising at their c2p at {T0_NS:g} ns ({C2P_EDGE_NS:g} ns ramp),",
             "# alone (link_*) or with jtag_tdo, spi_miso and irq switching the same way in "
             "the same instant (link_south_*); none: every output static.",
             f"# Clocks: clk and jtag_tck start low and lin_clk high; each toggles every "
             f"{EDGE_SPACING_NS:g} ns from {TRAIN_START_NS - T0_NS:g} ns, and the trains'",
             f"# phase steps by {PHASE_STEP_NS:g} ns over {PHASES} decks for each aggressor, so "
             "that rising and falling edges of each clock sit at every",
             f"# {PHASE_STEP_NS:g} ns step from {FIRST_MEASURED_NS:g} ns to the window's end "
             "(edge times are the board source's 50% point, relative to the link's c2p edge).",
             "# Every other input is quiet in one board state per deck, the four states in "
             "turn over the phases (four decks each).",
             "# The train's edges are independent only if, without aggressors, every edge "
             f"of a kind gives the same delay within {REFERENCE_SPREAD_NS * 1e3:g} ps; the run "
             "fails otherwise.",
             "# Left out: mutual inductance, board decoupling beyond the package pins, on-die "
             "I/O decoupling, the core supply's own noise (ideal VDD",
             "# and VSS at every cell), substrate coupling, the core supply pad cells, fillers "
             "and corners, board capacitance at the inputs, skew",
             "# between the outputs' c2p edges. The kit's diode models are made for reverse "
             "bias; forward injection rests on them as they are."]
    if setup["scale_text"]:
        lines.append(f"# bad input: the inductance of the supply pads of {setup['scale_text']} "
                     "(side:factor) is scaled")
    if args.tie_kohm != 10.0:
        lines.append(f"# tie resistance {args.tie_kohm:g} kohm")
    if setup_aggressors != list(AGGRESSORS):
        lines.append("# aggressor cases of this run: " + ", ".join(setup_aggressors))

    # quiet inputs
    lines += ["", "# quiet inputs: largest excursion at p2c in percent of VDD (held low: highest "
              "value, held high: VDD less lowest), of any",
              "# quiet input in the state, with the internal node padres (the level shifter's "
              "input, in V) and the pad (in V) of the same worst",
              f"# input. Must stay below 50% (VDD/2); the specification asks for at most "
              f"{args.limit_pct:g}%. The threshold is the pad voltage at which p2c crosses VDD/2 on",
              "# ideal supplies (DC sweep of one input cell); a held-high input's padres_V and "
              "pad_V are their drops from IOVDD. margin_V is the",
              "# smallest distance of any quiet input's padres from the threshold in the sense that "
              "would switch it, and nearest that input, which",
              f"# must be at least {args.margin_pct:g}% of VDD (the specification). Ties go to "
              "the first input by name."]
    lines.append("# threshold: " + ", ".join(f"{corner} {setup['threshold'][corner]:.3f} V"
                                               for corner in corners))
    header = ("corner", "L_nH", "aggressor", "state", "p2c_pct", "input", "padres_V", "pad_V",
              "margin_V", "nearest", "iovss_V", "iovdd_V", "ok")
    widths = (6, 5, 16, 11, 8, 12, 9, 7, 9, 12, 8, 8, 4)
    lines.append(" ".join(f"{name:>{width}}" for name, width in zip(header, widths)))
    for corner in corners:
        threshold = setup["threshold"][corner]
        for inductance in args.nh:
            for aggressor in setup_aggressors:
                for state in STATES:
                    worst, nearest = None, None
                    rails = (0.0, 0.0)
                    for phase in range(PHASES):
                        figures = results[make_job(corner, inductance, aggressor, phase,
                                                   setup)["name"]]
                        rails = (max(rails[0], figures["iovss_v"]), max(rails[1], figures["iovdd_v"]))
                        for signal, quiet in sorted(figures["quiet"].items()):
                            if quiet["state"] != state:
                                continue
                            margin = (threshold - quiet["padres_extreme"] if state.endswith("low")
                                      else quiet["padres_extreme"] - threshold)
                            if worst is None or quiet["p2c_pct"] > worst[1]["p2c_pct"]:
                                worst = (signal, quiet)
                            if nearest is None or margin < nearest[1]:
                                nearest = (signal, margin)
                    if worst is None:
                        fail(f"no quiet input in state {state}")
                    signal, quiet = worst
                    ok = quiet["p2c_pct"] <= args.limit_pct and \
                        nearest[1] >= args.margin_pct / 100 * CORNERS[corner][4]
                    if inductance == handoff and not ok:
                        problems.append(f"{corner} {aggressor} {state} {signal} "
                                        f"{quiet['p2c_pct']:.1f}% of VDD at p2c, {nearest[0]} "
                                        f"{nearest[1]:.3f} V from the threshold")
                    row = (corner, f"{inductance:g}", aggressor, state, f"{quiet['p2c_pct']:.2f}",
                           signal, f"{quiet['padres_v']:.3f}", f"{quiet['pad_v']:.3f}",
                           f"{nearest[1]:.3f}", nearest[0], f"{rails[0]:.3f}", f"{rails[1]:.3f}",
                           "yes" if ok else "NO")
                    lines.append(" ".join(f"{value:>{width}}" for value, width in zip(row, widths)))

    # bounce windows
    lines += ["", f"# bounce window: first and last time after the link's c2p edge at which a "
              f"rail at a supply pad is off by more than {WINDOW_SHARE * 100:g}% of",
              "# its peak, over the aggressor's decks; the clock edges are measured from "
              f"{FIRST_MEASURED_NS:g} ns to the corner's end, which must hold the window"]
    lines.append(f"{'corner':>6} {'L_nH':>5} {'aggressor':>16} {'start_ns':>9} {'end_ns':>7} "
                 f"{'edges_to_ns':>11} {'ok':>4}")
    for corner in corners:
        for inductance in args.nh:
            for aggressor in setup_aggressors:
                windows = [results[make_job(corner, inductance, aggressor, phase, setup)["name"]]
                           ["window"] for phase in range(PHASES)]
                start, end = min(w[0] for w in windows), max(w[1] for w in windows)
                ok = start >= FIRST_MEASURED_NS and end <= WINDOW_END_NS[corner]
                if not ok:
                    problems.append(f"{corner} {inductance:g} nH {aggressor}: bounce window "
                                    f"{start:.2f} .. {end:.2f} ns is not inside the edges measured")
                lines.append(f"{corner:>6} {inductance:>5g} {aggressor:>16} {start:>9.3f} "
                             f"{end:>7.3f} {WINDOW_END_NS[corner]:>11g} "
                             f"{'yes' if ok else 'NO':>4}")

    # clock edges
    budget = args.uncertainty_ns - args.jitter_ns
    lines += ["", "# clock edges: delay from the board source's 50% point to p2c crossing VDD/2, "
              "against the same edge without aggressors (ref_ns).",
              "# late_ns is the largest delay increase and early_ns the largest decrease over "
              "every edge position; x is the count of edges",
              "# that crossed VDD/2 other than exactly once (must be 0). A cycle is shortened "
              "by at most late + early (one edge late,",
              f"# the next early), which must fit in the {args.uncertainty_ns:g} ns setup "
              f"uncertainty less the board's {args.jitter_ns:g} ns jitter: {budget:.3f} ns."]
    header = ("corner", "L_nH", "aggressor", "clock", "edge", "ref_ns", "late_ns", "at_ns",
              "early_ns", "at_ns", "edges", "x", "ok")
    widths = (6, 5, 16, 9, 5, 7, 8, 7, 9, 7, 6, 3, 4)
    lines.append(" ".join(f"{name:>{width}}" for name, width in zip(header, widths)))
    worst_push = {}
    for corner in corners:
        for inductance in args.nh:
            reference = reference_delays(results, setup, corner, inductance)
            for aggressor in setup_aggressors:
                table = delay_changes(results, setup, corner, inductance, aggressor)
                for clock in CLOCKS:
                    totals = []
                    for rising in (True, False):
                        rows = table[clock, rising]
                        bad = [row for row in rows if row[2] != 1 or row[1] is None]
                        good = [row for row in rows if row[1] is not None]
                        late = max(good, key=lambda row: row[1]) if good else (0.0, 0.0, 0)
                        early = min(good, key=lambda row: row[1]) if good else (0.0, 0.0, 0)
                        totals.append((max(late[1], 0.0), max(-early[1], 0.0), bad))
                        row = (corner, f"{inductance:g}", aggressor, clock,
                               "rise" if rising else "fall",
                               f"{reference[clock, rising]:.3f}", f"{late[1]:.3f}",
                               f"{late[0]:.2f}", f"{early[1]:.3f}", f"{early[0]:.2f}",
                               str(len(rows)), str(len(bad)), "yes" if not bad else "NO")
                        lines.append(" ".join(f"{value:>{width}}"
                                              for value, width in zip(row, widths)))
                        if bad and inductance == handoff:
                            problems.append(f"{corner} {inductance:g} nH {aggressor} {clock} "
                                            f"{'rise' if rising else 'fall'}: {len(bad)} edges "
                                            "do not cross VDD/2 exactly once")
                    shortening = max(late + early for late, early, _ in totals)
                    key = (corner, inductance, clock)
                    worst_push[key] = max(worst_push.get(key, 0.0), shortening)

    lines += ["", "# cycle shortening by the bounce (late + early of the same edge kind), worst "
              "aggressor, against the budget"]
    lines.append(f"{'corner':>6} {'L_nH':>5} {'clock':>9} {'shorten_ns':>10} {'budget_ns':>9} "
                 f"{'ok':>4}")
    for (corner, inductance, clock), shortening in worst_push.items():
        ok = shortening <= budget
        if inductance == handoff and not ok:
            problems.append(f"{corner} {clock} cycle shortened by {shortening:.3f} ns")
        lines.append(f"{corner:>6} {inductance:>5g} {clock:>9} {shortening:>10.3f} "
                     f"{budget:>9.3f} {'yes' if ok else 'NO':>4}")

    # tie sweep
    handoff_nh = args.nh[-1]
    ties = [args.tie_kohm] + sorted(args.tie_sweep)
    lines += ["", f"# tie resistance: each quiet input's smallest margin from the threshold, in V, "
              f"tied low and tied high, over every aggressor and corner", f"# at {handoff_nh:g} nH "
              f"per supply pad, for each tie resistance in kohm; largest_k is the largest "
              f"resistance with at least {args.margin_pct:g}% of VDD at every corner"]
    header = ["input"] + [f"low_{tie:g}k" for tie in ties] + [f"high_{tie:g}k" for tie in ties] \
        + ["largest_k"]
    lines.append(f"{header[0]:>12} " + " ".join(f"{name:>9}" for name in header[1:]))
    quiet_signals = sorted(pad["signal"] for pad in setup["inputs"] if pad["signal"] not in CLOCKS)
    for signal in quiet_signals:
        margins, passing = {}, {}
        for state in ("tied_low", "tied_high"):
            phase = STATES.index(state)
            for tie in ties:
                worst = None
                fits = True
                for corner in corners:
                    need = args.margin_pct / 100 * CORNERS[corner][4]
                    for aggressor in setup_aggressors:
                        figures = results[make_job(corner, handoff_nh, aggressor, phase, setup,
                                                   tie)["name"]]
                        quiet = figures["quiet"][signal]
                        if quiet["state"] != state:
                            fail(f"{signal} is not {state} in its deck")
                        margin = (setup["threshold"][corner] - quiet["padres_extreme"]
                                  if state == "tied_low"
                                  else quiet["padres_extreme"] - setup["threshold"][corner])
                        worst = margin if worst is None else min(worst, margin)
                        fits = fits and margin >= need
                margins[state, tie] = worst
                passing[state, tie] = fits
        largest = None
        for tie in ties:
            if passing["tied_low", tie] and passing["tied_high", tie]:
                largest = tie
            else:
                break
        if largest is None or not (passing["tied_low", args.tie_kohm]
                                   and passing["tied_high", args.tie_kohm]):
            problems.append(f"{signal}: tied through {args.tie_kohm:g} kohm misses the margin")
        values = [f"{margins['tied_low', tie]:.3f}" for tie in ties] + \
            [f"{margins['tied_high', tie]:.3f}" for tie in ties] + \
            ["none" if largest is None else f"{largest:g}"]
        lines.append(f"{signal:>12} " + " ".join(f"{value:>9}" for value in values))

    # lin_clk's falling edge at the duty-cycle limits
    first = duty[0] * 0.1 - lin_to_c2p[1]
    last = duty[1] * 0.1 - lin_to_c2p[0]
    lines += ["", f"# lin_clk's falling edge {duty[0]:g}% to {duty[1]:g}% of the 10 ns period "
              "after the rising edge whose transfer makes the bounce: lin_clk's",
              f"# pin to the link outputs' c2p takes {lin_to_c2p[0]:g} to {lin_to_c2p[1]:g} ns "
              f"(static timing), so the edge lies {first:.2f} to {last:.2f} ns after the c2p edge"]
    lines.append(f"{'corner':>6} {'L_nH':>5} {'aggressor':>16} {'edges':>6} {'late_ns':>8} "
                 f"{'early_ns':>9} {'x':>3}")
    for corner in corners:
        for inductance in args.nh:
            for aggressor in setup_aggressors:
                rows = [row for row in delay_changes(results, setup, corner, inductance,
                                                     aggressor)["lin_clk", False]
                        if first - 1e-9 <= row[0] <= last + 1e-9]
                if not rows:
                    fail(f"no lin_clk falling edge between {first:.2f} and {last:.2f} ns")
                changes = [row[1] for row in rows if row[1] is not None]
                bad = sum(1 for row in rows if row[2] != 1 or row[1] is None)
                lines.append(f"{corner:>6} {inductance:>5g} {aggressor:>16} {len(rows):>6} "
                             f"{max(changes + [0.0]):>8.3f} {min(changes + [0.0]):>9.3f} {bad:>3}")

    lines.append("")
    if problems:
        lines.append(f"# verdict: FAIL at {handoff:g} nH per supply pad:")
        lines += [f"#   {problem}" for problem in problems]
    else:
        lines.append(f"# verdict: PASS at {handoff:g} nH per supply pad and {args.tie_kohm:g} kohm "
                     f"ties: every quiet input within {args.limit_pct:g}% of VDD at p2c and")
        lines.append(f"# at least {args.margin_pct:g}% of VDD from its threshold, every clock edge "
                     f"crosses VDD/2 once and shortens a cycle by at most {budget:.3f} ns")
    return lines, problems


if __name__ == "__main__":
    main()
