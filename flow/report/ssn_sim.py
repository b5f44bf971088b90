#!/usr/bin/env python3
"""Transistor-level simulation of simultaneous-switching noise on the output link (make ssn-sim).

Every input must parse and every ngspice run must finish with every measurement, otherwise the
run ends with an error. A failed verdict writes the report and then exits with status 1.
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
import ssn_estimate  # noqa: E402

CELLS = ("sg13g2_IOPadOut30mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut4mA")
FULL_CELLS = CELLS[:2]
SLOW_CELL = CELLS[2]
GRID_NH = (3.0, 2.5, 2.0, 1.5, 1.25, 1.0, 0.75, 0.5)
LINK_PERIOD_NS = 10.0

# corner: MOS, resistor and diode sections, temperature, core and I/O supply
CORNERS = {
    "slow": ("mos_ss", "res_wcs", "dio_ss", 125.0, 1.08, 3.0),
    "typ": ("mos_tt", "res_typ", "dio_tt", 25.0, 1.2, 3.3),
    "fast": ("mos_ff", "res_bcs", "dio_ff", -40.0, 1.32, 3.6),
}
CASES = ("rise_low", "rise_high", "fall_low", "fall_high")
REFERENCES = ("ref_rise", "ref_fall")

IO_CELL_EDGE_UM = 140.0
T0_NS = 2.0
INPUT_EDGE_NS = 0.3
CLOCK_HIGH_NS = 5.0
RUN_AFTER_T0_NS = 20.0
SLOW_RUN_AFTER_T0_NS = 40.0
HOST_LEVELS_V = (0.8, 2.0)


def fail(message):
    print(f"ssn_sim: error: {message}", file=sys.stderr)
    sys.exit(1)


def short(cell):
    return cell.replace("sg13g2_IOPadOut", "")


# pinout
def read_pinout(path):
    if not path.is_file():
        fail(f"no pinout {path}")
    die = None
    pads = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            match = re.search(r"die \((\d+(?:\.\d+)?) x (\d+(?:\.\d+)?) um\)", line)
            if match:
                if match.group(1) != match.group(2):
                    fail(f"die is not square: {line}")
                die = float(match.group(1))
            continue
        if not line.strip() or line.startswith("pad "):
            continue
        fields = line.split()
        if len(fields) != 9:
            fail(f"unparsed pinout line: {line}")
        number, side, signal, direction, supply, x_um, y_um, cell, instance = fields
        try:
            pads.append({"number": int(number), "side": side, "signal": signal,
                         "direction": direction, "x": float(x_um), "y": float(y_um),
                         "cell": cell})
        except ValueError:
            fail(f"unparsed pinout line: {line}")
    if die is None:
        fail(f"{path}: no die size line")
    east_cells = {pad["cell"] for pad in pads if pad["side"] == "east" and pad["direction"] == "out"}
    if len(east_cells) != 1 or not east_cells <= set(CELLS):
        fail(f"east outputs use {sorted(east_cells)}, not one of {', '.join(CELLS)}")
    # the estimate's own checks of the east side and the supply pads
    data, io_power, io_ground = ssn_estimate.read_pinout(path, east_cells.pop())
    by_signal = {pad["signal"]: pad for pad in pads}
    outputs = [by_signal[signal] for signal in data] + [by_signal["lout_clk"]]
    supplies = [pad for pad in pads if pad["signal"] in ("IOVDD", "IOVSS")]
    if sorted(pad["number"] for pad in supplies) != sorted(n for n, *_ in io_power + io_ground):
        fail("supply pads differ from the estimate's")
    if {pad["side"] for pad in supplies if pad["signal"] == "IOVDD"} != {"south", "east", "north"}:
        fail("IOVDD pads are not on the south, east and north sides")
    if {pad["side"] for pad in supplies if pad["signal"] == "IOVSS"} != {"south", "east", "north"}:
        fail("IOVSS pads are not on the south, east and north sides")
    return die, outputs, supplies


# rails of the pad ring
def lef_rails(lef_path, tech_lef_path):
    if not lef_path.is_file() or not tech_lef_path.is_file():
        fail(f"no LEF {lef_path} or {tech_lef_path}")
    sheet = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", tech_lef_path.read_text(),
                             re.M | re.S):
        value = re.search(r"RESISTANCE RPERSQ\s+([0-9.eE+-]+)\s*;", match.group(2))
        if value:
            sheet[match.group(1)] = float(value.group(1))
    macro = re.search(r"^MACRO sg13g2_Filler1000\s*$(.*?)^END sg13g2_Filler1000\s*$",
                      lef_path.read_text(), re.M | re.S)
    if not macro:
        fail(f"{lef_path}: no sg13g2_Filler1000")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(1))
    if not size:
        fail("sg13g2_Filler1000 has no size")
    width = float(size.group(1))
    rails = {}
    for net in ("iovdd", "iovss"):
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", macro.group(1), re.M | re.S)
        if not pin:
            fail(f"sg13g2_Filler1000 has no pin {net}")
        conductance, moment, layers = 0.0, 0.0, {}
        for port in re.findall(r"PORT(.*?)END", pin.group(1), re.S):
            layer = re.search(r"LAYER (\S+) ;", port)
            rects = re.findall(r"RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", port)
            if not layer or not rects:
                fail(f"unparsed port of {net}: {port.strip()}")
            if layer.group(1) not in sheet:
                fail(f"no RPERSQ for {layer.group(1)} in {tech_lef_path}")
            for x0, y0, x1, y1 in rects:
                x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
                if x0 != 0.0 or x1 != width or y1 <= y0:
                    fail(f"{net} rectangle on {layer.group(1)} does not cross the filler")
                siemens_um = (y1 - y0) / sheet[layer.group(1)]
                conductance += siemens_um
                moment += siemens_um * (y0 + y1) / 2
                layers[layer.group(1)] = layers.get(layer.group(1), 0.0) + (y1 - y0)
        rails[net] = {"ohm_per_um": 1.0 / conductance,
                      "offset_um": IO_CELL_EDGE_UM + moment / conductance,
                      "layers": layers}
    return rails, sheet


def ring_position(die, offset, x, y, side):
    length = die - 2 * offset
    along = {"south": x - offset, "east": length + y - offset,
             "north": 2 * length + die - offset - x, "west": 3 * length + die - offset - y}[side]
    return min(max(along, 0.0), 4 * length), 4 * length


def ring_distance(first, second, perimeter):
    gap = abs(first - second)
    return min(gap, perimeter - gap)


def place_on_rails(die, rails, outputs, supplies):
    places = {}
    for net, rail in rails.items():
        for pad in outputs + supplies:
            along, perimeter = ring_position(die, rail["offset_um"], pad["x"], pad["y"], pad["side"])
            places[net, pad["number"]] = along
        rail["perimeter_um"] = perimeter
        positions = sorted(places[net, pad["number"]] for pad in outputs + supplies)
        if len(set(positions)) != len(positions):
            fail(f"two pads meet the {net} rail at one point")
    return places


def quiet_outputs(outputs, supplies, places, rails):
    quiet, distance = {}, {}
    for level, net, signal in (("low", "iovss", "IOVSS"), ("high", "iovdd", "IOVDD")):
        perimeter = rails[net]["perimeter_um"]
        for pad in outputs[:-1]:
            distance[net, pad["number"]] = min(
                ring_distance(places[net, pad["number"]], places[net, supply["number"]], perimeter)
                for supply in supplies if supply["signal"] == signal)
        quiet[level] = max(outputs[:-1], key=lambda pad: (distance[net, pad["number"]],
                                                          -pad["number"]))
    return quiet, distance


# diode models
def diode_library(models, work):
    """Diode corner library of the run, with darea's reverse breakdown taken out.

    With bv, ibv and nbv together with rs and tt, ngspice stops with a timestep too small in the
    clamp gate diodes as soon as an output switches. The breakdown lies near 11.6 V, far above any
    voltage in these decks, which the report measures."""
    text = (models / "diodes.lib").read_text()
    lines = text.splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.startswith(".MODEL darea D ")]
    if len(found) != 1:
        fail(f"diodes.lib has {len(found)} darea lines, expected exactly one")
    line = lines[found[0]]
    line, breakdown = re.subn(r" bv=[0-9.eE+-]+ ibv=[0-9.eE+-]+", "", line)
    line, slope = re.subn(r" nbv = [0-9.eE+-]+", "", line)
    if breakdown != 1 or slope != 1:
        fail("darea line of diodes.lib does not hold bv, ibv and nbv as expected")
    lines[found[0]] = line
    work.mkdir(parents=True, exist_ok=True)
    (work / "diodes_nobv.lib").write_text("".join(lines))
    corner_text = (models / "cornerDIO.lib").read_text()
    sections = []
    for section in ("dio_tt", "dio_ss", "dio_ff"):
        body = re.search(rf"^\.LIB {section}\s*$(.*?)^\.ENDL {section}\s*$", corner_text, re.M | re.S)
        if not body:
            fail(f"cornerDIO.lib has no section {section}")
        params = re.findall(r"^\s*(\.param\s+schottky_nbl1_\w+\s*=\s*[0-9.eE+-]+)\s*$",
                            body.group(1), re.M)
        includes = re.findall(r'^\s*\.include\s+"([^"]+)"', body.group(1), re.M)
        if len(params) != 2 or includes != ["diodes.lib", "sg13g2_esd.lib",
                                            "sg13g2_dschottky_nbl1_mod.lib"]:
            fail(f"section {section} of cornerDIO.lib is not the expected one")
        sections.append(f".LIB {section}\n" + "".join(f"  {param}\n" for param in params)
                        + f'  .include "{work / "diodes_nobv.lib"}"\n'
                        + f'  .include "{models / "sg13g2_esd.lib"}"\n'
                        + f'  .include "{models / "sg13g2_dschottky_nbl1_mod.lib"}"\n'
                        + f".ENDL {section}\n")
    path = work / "corner_dio_nobv.lib"
    path.write_text("\n".join(sections))
    return path


# merged transistor fingers
def merged_netlist(io_spice, work):
    """The kit's I/O netlist with parallel transistor fingers merged into one instance each.

    Fingers of a clamp or level shifter that join the same nodes in the same order with the same
    model and size become one instance with m set to their count. The model scales its currents
    and charges by m, so the circuit is unchanged, and a deck runs in about a third of the time."""
    merged, cell, groups = [], None, {}

    def flush():
        for (rest, _), names in groups.items():
            merged.append(f"{names[0]} {rest} m={len(names)}" if len(names) > 1
                          else f"{names[0]} {rest}")
        groups.clear()

    count_before = count_after = 0
    for line in io_spice.read_text().splitlines():
        fields = line.split()
        if fields and fields[0].lower() == ".subckt":
            cell = fields[1]
        if (cell and len(fields) >= 6 and fields[0][0] in "Xx"
                and re.fullmatch(r"sg13_(hv|lv)_(nmos|pmos)", fields[5])):
            if any(field.startswith("m=") for field in fields[6:]):
                fail(f"{io_spice.name}: {fields[0]} of {cell} has its own m")
            groups.setdefault((" ".join(fields[1:]), cell), []).append(fields[0])
            count_before += 1
            continue
        if fields and fields[0].lower() == ".ends":
            count_after += len(groups)
            flush()
            cell = None
        merged.append(line)
    if groups:
        fail(f"{io_spice.name}: subckt {cell} has no .ends")
    path = work / "sg13g2_io_merged.spi"
    path.write_text("\n".join(merged) + "\n")
    return path, count_before, count_after


# decks
def write_deck(job, setup):
    cell, corner, case, inductance = job["cell"], job["corner"], job["case"], job["nh"]
    mos, res, dio, temperature, core_v, io_v = CORNERS[corner]
    outputs, supplies, places, rails = setup["outputs"], setup["supplies"], setup["places"], setup["rails"]
    quiet = setup["quiet"]
    stop_ns = T0_NS + (SLOW_RUN_AFTER_T0_NS if cell == SLOW_CELL else RUN_AFTER_T0_NS)
    t1 = T0_NS + INPUT_EDGE_NS
    lines = [f"* ssn {cell} {corner} {case} {inductance:.2f} nH",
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

    # package
    for pad in supplies:
        number = pad["number"]
        scale = setup["scale"].get(pad["side"], setup["scale"].get("all", 1.0))
        pin, rail = ("pin_iovdd", f"rdd{number}") if pad["signal"] == "IOVDD" else ("0", f"rss{number}")
        lines += [f"rpkg{number} {pin} pkg{number} {setup['package_ohm']:g}",
                  f"lpkg{number} pkg{number} {rail} {inductance * scale:g}n"]
    lines.append("")

    # rails
    for net, prefix in (("iovdd", "rdd"), ("iovss", "rss")):
        order = sorted(outputs + supplies, key=lambda pad: places[net, pad["number"]])
        per_um = rails[net]["ohm_per_um"]
        perimeter = rails[net]["perimeter_um"]
        for index, pad in enumerate(order):
            following = order[(index + 1) % len(order)]
            gap = (places[net, following["number"]] - places[net, pad["number"]]) % perimeter
            lines.append(f"r{prefix}{pad['number']}_{following['number']} {prefix}{pad['number']} "
                         f"{prefix}{following['number']} {gap * per_um:.6g}")
    lines.append("")

    # supply pad cells
    for pad in supplies:
        number = pad["number"]
        lines.append(f"xpad{number} 0 vdd_core rss{number} rdd{number} sg13g2_IOPad"
                     + ("IOVdd" if pad["signal"] == "IOVDD" else "IOVss"))
    lines.append("")

    # output cells, loads and inputs
    low_pwl = f"pwl(0 0 {T0_NS:g}n 0 {t1:g}n {core_v:g})"
    high_pwl = f"pwl(0 {core_v:g} {T0_NS:g}n {core_v:g} {t1:g}n 0)"
    clock_pwl = (f"pwl(0 0 {T0_NS:g}n 0 {t1:g}n {core_v:g} {T0_NS + CLOCK_HIGH_NS:g}n {core_v:g} "
                 f"{t1 + CLOCK_HIGH_NS:g}n 0)")
    for pad in outputs:
        number = pad["number"]
        if case.startswith("ref_"):
            switching = pad is quiet["low"]
            source = (low_pwl if case == "ref_rise" else high_pwl) if switching else "dc 0"
        elif pad["signal"] == "lout_clk":
            source = clock_pwl
        elif pad is quiet[case.split("_")[1]]:
            source = "dc 0" if case.endswith("low") else f"dc {core_v:g}"
        else:
            source = low_pwl if case.startswith("rise") else high_pwl
        lines += [f"xpad{number} 0 vdd_core rss{number} rdd{number} c2p{number} pad{number} {cell}",
                  f"cload{number} pad{number} 0 {setup['load_pf']:g}p",
                  f"vc2p{number} c2p{number} 0 {source}"]
    lines.append("")

    vectors = []
    for pad in outputs:
        number = pad["number"]
        vectors += [f"v(pad{number})", f"v(rss{number})", f"v(rdd{number})",
                    f"v(xpad{number}.ngate)"]
    for pad in supplies:
        number = pad["number"]
        vectors += [f"v(rss{number})", f"v(rdd{number})"]
        if pad["signal"] == "IOVDD":
            vectors.append(f"v(xpad{number}.ngate)")
    vectors = list(dict.fromkeys(vectors))
    # KLU gives the same waveforms as the default solver to eight digits, in 60% of the time
    lines += [".control", "option klu", "set wr_singlescale", "set wr_vecnames", "option numdgt=8",
              f"tran {setup['step_ps']:g}p {stop_ns:g}n 0 {setup['step_ps']:g}p",
              "wrdata waves.txt " + " ".join(vectors), "quit", ".endc", ".end", ""]
    folder = setup["work"] / job["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copy(setup["spiceinit"], folder / ".spiceinit")
    (folder / "deck.cir").write_text("\n".join(lines))
    return folder, stop_ns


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
    return job, {"waves": dict(zip(names, columns)), "seconds": seconds}, None


def run_jobs(jobs, setup, results):
    pending = [job for job in dict((job["name"], job) for job in jobs).values()
               if job["name"] not in results]
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=setup["jobs"]) as pool:
        for job, result, error in pool.map(lambda job: run_deck(job, setup), pending):
            if error:
                errors.append(error)
            else:
                results[job["name"]] = measure(job, result, setup)
    if errors:
        fail("; ".join(errors))


def make_job(cell, corner, case, inductance, setup):
    name = f"{short(cell)}_{corner}_{case}_{inductance:.2f}nH".replace(".", "p")
    if setup["scale_text"]:
        name += "_scale_" + setup["scale_text"].replace(":", "_").replace(".", "p")
    return {"name": name, "cell": cell, "corner": corner, "case": case, "nh": inductance}


# measurements
def crossings(time_s, values, level):
    found = []
    for index in range(1, len(values)):
        before, after = values[index - 1] - level, values[index] - level
        if before < 0 <= after or before >= 0 > after:
            fraction = before / (before - after)
            moment = time_s[index - 1] + fraction * (time_s[index] - time_s[index - 1])
            found.append((moment, "up" if after >= 0 else "down"))
    return found


def first_crossing(time_s, values, level, direction, after_s, what):
    for moment, way in crossings(time_s, values, level):
        if way == direction and moment >= after_s:
            return moment
    fail(f"no {direction} crossing of {level:.3f} V after {after_s * 1e9:.3f} ns for {what}")


def edge_and_delay(time_s, values, io_v, rising, what):
    t0 = T0_NS * 1e-9
    direction = "up" if rising else "down"
    low, high = (0.1 * io_v, 0.9 * io_v) if rising else (0.9 * io_v, 0.1 * io_v)
    start = first_crossing(time_s, values, low, direction, t0, what)
    end = first_crossing(time_s, values, high, direction, start, what)
    middle = first_crossing(time_s, values, 0.5 * io_v, direction, t0, what)
    return (end - start) * 1e9, (middle - t0) * 1e9 - INPUT_EDGE_NS / 2


def measure(job, result, setup):
    waves = result["waves"]
    time_s = waves["time"]
    _, _, _, _, _, io_v = CORNERS[job["corner"]]
    outputs, supplies, quiet = setup["outputs"], setup["supplies"], setup["quiet"]

    def wave(name):
        if name not in waves:
            fail(f"{job['name']}: no vector {name}")
        return waves[name]

    figures = {"seconds": result["seconds"]}
    reverse = 0.0
    for pad in outputs:
        number = pad["number"]
        pad_v, ground, power = wave(f"v(pad{number})"), wave(f"v(rss{number})"), wave(f"v(rdd{number})")
        gate = wave(f"v(xpad{number}.ngate)")
        reverse = max(reverse, max(max(p - g, d - p, q - g) for p, g, d, q in
                                   zip(pad_v, ground, power, gate)))
    for pad in supplies:
        number = pad["number"]
        ground, power = wave(f"v(rss{number})"), wave(f"v(rdd{number})")
        reverse = max(reverse, max(d - g for g, d in zip(ground, power)))
        if pad["signal"] == "IOVDD":
            reverse = max(reverse, max(q - g for g, q in zip(ground, wave(f"v(xpad{number}.ngate)"))))
    figures["reverse_v"] = reverse

    east_ground = [pad for pad in supplies if pad["signal"] == "IOVSS" and pad["side"] == "east"][0]
    east_power = [pad for pad in supplies if pad["signal"] == "IOVDD" and pad["side"] == "east"][0]
    figures["iovss_v"] = max(abs(value) for value in wave(f"v(rss{east_ground['number']})"))
    figures["iovdd_v"] = max(abs(io_v - value) for value in wave(f"v(rdd{east_power['number']})"))

    case = job["case"]
    if case.startswith("ref_"):
        values = wave(f"v(pad{quiet['low']['number']})")
        figures["edge_ns"], figures["delay_ns"] = edge_and_delay(time_s, values, io_v,
                                                                 case == "ref_rise", job["name"])
        return figures

    level = case.split("_")[1]
    quiet_pad = quiet[level]
    values = wave(f"v(pad{quiet_pad['number']})")
    figures["quiet_v"] = max(values) if level == "low" else io_v - min(values)
    edges, delays = [], []
    for pad in outputs[:-1]:
        if pad is quiet_pad:
            continue
        edge, delay = edge_and_delay(time_s, wave(f"v(pad{pad['number']})"), io_v,
                                     case.startswith("rise"), f"{job['name']} {pad['signal']}")
        edges.append(edge)
        delays.append(delay)
    figures["edge_ns"], figures["delay_ns"] = max(edges), max(delays)
    clock = wave(f"v(pad{outputs[-1]['number']})")
    figures["clock_edge_ns"], figures["clock_delay_ns"] = edge_and_delay(
        time_s, clock, io_v, True, f"{job['name']} lout_clk")
    counts = []
    for level_v in HOST_LEVELS_V:
        found = crossings(time_s, clock, level_v)
        counts += [sum(way == "up" for _, way in found), sum(way == "down" for _, way in found)]
    figures["clock_counts"] = counts
    figures["clock_ok"] = counts == [1, 1, 1, 1]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pinout", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path, help="report file")
    parser.add_argument("--work", required=True, type=Path, help="folder for decks and waveforms")
    parser.add_argument("--pdk-root", type=Path, default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--tech-lef", type=Path)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--chosen", default=CELLS[0], choices=CELLS, help="output cell of the link")
    parser.add_argument("--package-nh", type=float, default=3.0,
                        help="inductance per I/O supply pad that the package must meet")
    parser.add_argument("--package-ohm", type=float, default=0.1,
                        help="bond wire and lead resistance per I/O supply pad")
    parser.add_argument("--load-pf", type=float, default=10.0)
    parser.add_argument("--budget-v", type=float, default=0.4)
    parser.add_argument("--step-ps", type=float, default=5.0, help="largest time step")
    parser.add_argument("--scale-pair", help="SIDE:FACTOR scales the inductance of the IOVDD and "
                        "IOVSS pads of one side (south, east, north or all)")
    parser.add_argument("--verdict-only", action="store_true",
                        help="run only the chosen cell at --package-nh")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per deck")
    args = parser.parse_args()
    if min(args.package_nh, args.package_ohm, args.load_pf, args.budget_v, args.step_ps) <= 0:
        fail("inductance, resistance, load, budget and step must be positive")
    if args.jobs < 1 or args.timeout < 1:
        fail("--jobs and --timeout must be at least 1")
    if args.pdk_root is None:
        fail("no --pdk-root and no PDK_ROOT")
    scale = {}
    if args.scale_pair:
        match = re.fullmatch(r"(south|east|north|all):([0-9.]+)", args.scale_pair)
        if not match or float(match.group(2)) <= 0:
            fail(f"--scale-pair {args.scale_pair} is not SIDE:FACTOR")
        scale[match.group(1)] = float(match.group(2))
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
    liberty = kit / "libs.ref/sg13g2_io/lib"
    for path in (models / "cornerMOShv.lib", models / "cornerMOSlv.lib", models / "cornerRES.lib",
                 models / "cornerDIO.lib", io_spice, spiceinit):
        if not path.is_file():
            fail(f"no {path}")
    io_text = io_spice.read_text()
    for cell in CELLS + ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
        if not re.search(rf"^\.subckt {cell} vss vdd iovss iovdd( c2p pad)?\s*$", io_text, re.M):
            fail(f"{io_spice.name} has no subckt {cell} with the expected pins")

    # which resistor corner is the high one
    res_text = (models / "cornerRES.lib").read_text()
    sheet_rppd = {}
    for section in ("res_typ", "res_wcs", "res_bcs"):
        match = re.search(rf"^\.LIB {section}\s*$.*?\.param rsh_rppd\s*=\s*([0-9.]+)", res_text,
                          re.M | re.S)
        if not match:
            fail(f"cornerRES.lib has no rsh_rppd in {section}")
        sheet_rppd[section] = float(match.group(1))
    if not sheet_rppd["res_wcs"] > sheet_rppd["res_typ"] > sheet_rppd["res_bcs"]:
        fail("res_wcs is not the high-resistance corner of cornerRES.lib")

    die, outputs, supplies = read_pinout(args.pinout)
    rails, sheet = lef_rails(kit / "libs.ref/sg13g2_io/lef/sg13g2_io.lef", tech_lef)
    places = place_on_rails(die, rails, outputs, supplies)
    quiet, distance = quiet_outputs(outputs, supplies, places, rails)
    work = args.work.resolve()
    dio_lib = diode_library(models, work / "models")
    merged_spice, fingers, instances = merged_netlist(io_spice, work / "models")
    setup = {"outputs": outputs, "supplies": supplies, "places": places, "rails": rails,
             "quiet": quiet, "models": models, "dio_lib": dio_lib, "io_spice": merged_spice,
             "spiceinit": spiceinit, "pdk_root": args.pdk_root.resolve(), "work": work,
             "ngspice": ngspice, "jobs": args.jobs, "timeout": args.timeout, "scale": scale,
             "scale_text": args.scale_pair, "package_ohm": args.package_ohm,
             "load_pf": args.load_pf, "step_ps": args.step_ps,
             "version": version.group(0).strip(), "fingers": (fingers, instances)}
    started = time.monotonic()
    results = {}

    # cases at the package inductance
    full_cells = [args.chosen] if args.verdict_only else list(FULL_CELLS)
    jobs = [make_job(cell, corner, case, args.package_nh, setup)
            for cell in full_cells for corner in CORNERS for case in CASES + REFERENCES]
    if not args.verdict_only:
        jobs += [make_job(SLOW_CELL, corner, case, args.package_nh, setup)
                 for corner in CORNERS for case in REFERENCES]
    run_jobs(jobs, setup, results)
    slow_edge = max(results[make_job(SLOW_CELL, "slow", case, args.package_nh, setup)["name"]]
                    ["edge_ns"] for case in REFERENCES) if not args.verdict_only else None
    if args.chosen == SLOW_CELL or (slow_edge is not None and slow_edge <= LINK_PERIOD_NS):
        if slow_edge is None:
            run_jobs([make_job(SLOW_CELL, "slow", case, args.package_nh, setup)
                      for case in REFERENCES], setup, results)
            slow_edge = max(results[make_job(SLOW_CELL, "slow", case, args.package_nh, setup)
                                    ["name"]]["edge_ns"] for case in REFERENCES)
        if slow_edge <= LINK_PERIOD_NS:
            if SLOW_CELL not in full_cells:
                full_cells.append(SLOW_CELL)
            run_jobs([make_job(SLOW_CELL, corner, case, args.package_nh, setup)
                      for corner in CORNERS for case in CASES + REFERENCES], setup, results)

    def peak(cell, corner, inductance):
        return max(results[make_job(cell, corner, case, inductance, setup)["name"]]["quiet_v"]
                   for case in CASES)

    # inductance each cell needs, by bisection on the grid at its worst corner, then at all three;
    # bisection takes the bounce to grow with the inductance and saves half the runs
    needed, worst_corner = {}, {}
    if not args.verdict_only:
        bounds = {}
        for cell in full_cells:
            worst_corner[cell] = max(CORNERS, key=lambda corner: peak(cell, corner, args.package_nh))
            bounds[cell] = [-1, len(GRID_NH)]
        while any(high - low > 1 for low, high in bounds.values()):
            probes = {cell: (low + high) // 2 for cell, (low, high) in bounds.items() if high - low > 1}
            run_jobs([make_job(cell, worst_corner[cell], case, GRID_NH[index], setup)
                      for cell, index in probes.items() for case in CASES], setup, results)
            for cell, index in probes.items():
                passed = peak(cell, worst_corner[cell], GRID_NH[index]) <= args.budget_v
                bounds[cell][1 if passed else 0] = index
        for cell, (low, high) in bounds.items():
            needed[cell] = GRID_NH[high] if high < len(GRID_NH) else None
        run_jobs([make_job(cell, corner, case, needed[cell], setup) for cell in full_cells
                  if needed[cell] is not None for corner in CORNERS for case in CASES],
                 setup, results)
    elapsed = time.monotonic() - started

    # verdict
    problems = []
    if args.chosen not in full_cells:
        problems.append(f"{args.chosen} does not fit the {LINK_PERIOD_NS:g} ns link period "
                        f"(10-90% edge {slow_edge:.3f} ns at the slow corner)")
    else:
        for corner in CORNERS:
            for case in CASES:
                figures = results[make_job(args.chosen, corner, case, args.package_nh, setup)["name"]]
                if figures["quiet_v"] > args.budget_v:
                    problems.append(f"{corner} {case} quiet output {figures['quiet_v']:.3f} V")
                if not figures["clock_ok"]:
                    problems.append(f"{corner} {case} lout_clk crossings {figures['clock_counts']}")

    lines = write_report(args, setup, results, die, rails, sheet, sheet_rppd, distance, full_cells,
                         slow_edge, needed, worst_corner, problems, tech_lef)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(line.rstrip() + "\n" for line in lines))
    seconds = sorted(figures["seconds"] for figures in results.values())
    print(f"ssn_sim: {len(results)} decks in {elapsed:.0f} s on {args.jobs} jobs, one deck "
          f"{seconds[0]:.1f} .. {seconds[-1]:.1f} s (median {seconds[len(seconds) // 2]:.1f} s)",
          file=sys.stderr)
    if problems:
        print(f"ssn_sim: FAIL {args.chosen} at {args.package_nh:g} nH: " + "; ".join(problems),
              file=sys.stderr)
        sys.exit(1)


# report
def write_report(args, setup, results, die, rails, sheet, sheet_rppd, distance, full_cells,
                 slow_edge, needed, worst_corner, problems, tech_lef):
    outputs, supplies, quiet, places = setup["outputs"], setup["supplies"], setup["quiet"], setup["places"]
    inductance = args.package_nh
    lines = ["# Simultaneous-switching simulation of the output link, generated by "
             "flow/report/ssn_sim.py (make ssn-sim)",
             f"# pinout {args.pinout}, die {die:g} um, {len(outputs)} east outputs into "
             f"{args.load_pf:g} pF each to board ground", f"# {setup['version']}"]
    lines.append("# The decks contain the 19 link output cells and the 3 IOVDD (with their RC clamp) "
                 "and 3 IOVSS pad cells")
    lines.append("# of the kit's I/O netlist on the iovdd and iovss rails of the pad ring, a closed "
                 "square loop of resistors")
    lines.append("# between the points where the cells attach. Every supply pad reaches its ideal "
                 f"supply at the package pin through {args.package_ohm:g} ohm")
    lines.append(f"# and L = {inductance:g} nH (bond wire and lead), and the supplies are decoupled "
                 "there. The core supply is ideal.")
    if setup["scale_text"]:
        lines.append(f"# bad input: the inductance of the supply pads of {setup['scale_text']} "
                     "(side:factor) is scaled")
    lines.append("# Left out: every other pad cell of the ring (south outputs, inputs, core supply "
                 "pads, fillers, corners),")
    lines.append("# mutual inductance, the bond wire and lead of the signal pins (which makes the "
                 "supply current sharper,")
    lines.append("# so bounce is overstated), on-die I/O decoupling, noise of the core supply, "
                 "substrate coupling and skew")
    lines.append("# between the outputs' inputs. Every c2p edge starts together at "
                 f"{T0_NS:g} ns with a {INPUT_EDGE_NS:g} ns ramp (the link flops'")
    lines.append("# output slew), lout_clk rises with the data and falls "
                 f"{CLOCK_HIGH_NS:g} ns later. The run starts from the DC operating point")
    lines.append(f"# and lasts {RUN_AFTER_T0_NS:g} ns after the edge ({SLOW_RUN_AFTER_T0_NS:g} ns "
                 f"for {short(SLOW_CELL)}) with steps of at most {args.step_ps:g} ps.")
    lines.append("# Corners of the I/O Liberty: slow mos_ss res_wcs dio_ss 125 C 1.08 V 3.0 V, typ "
                 "mos_tt res_typ dio_tt 25 C 1.2 V 3.3 V,")
    lines.append(f"# fast mos_ff res_bcs dio_ff -40 C 1.32 V 3.6 V. res_wcs is the high-resistance "
                 f"corner (rppd {sheet_rppd['res_wcs']:g}")
    lines.append(f"# against {sheet_rppd['res_typ']:g} and {sheet_rppd['res_bcs']:g} ohm/sq) and "
                 "goes with slow.")
    lines.append("# Diode models: darea of the kit's diodes.lib is used without its reverse "
                 "breakdown (bv 11.64 V, ibv, nbv),")
    lines.append("# because with it and rs and tt ngspice stops with a timestep too small in the "
                 "clamp gate diodes as soon as")
    worst_reverse = max(figures["reverse_v"] for figures in results.values())
    lines.append("# an output switches. The largest reverse voltage on any darea diode of the "
                 f"decks (pad, clamp gate or rail to")
    lines.append(f"# iovss) is {worst_reverse:.3f} V, far below the breakdown.")
    lines.append(f"# Parallel fingers of the I/O netlist ({setup['fingers'][0]} transistors) are "
                 f"merged into {setup['fingers'][1]} instances with m set to")
    lines.append("# their count, which leaves the circuit as it is.")

    # rails
    lines.append("")
    lines.append("# rails of the pad ring, from sg13g2_Filler1000 and the sheet resistance of "
                 f"{tech_lef.name}; layers in parallel")
    lines.append(f"{'rail':>6} {'offset_um':>10} {'mohm_per_um':>12} {'perimeter_um':>13}  widths_um")
    for net, rail in rails.items():
        widths = " ".join(f"{layer} {width:g} ({sheet[layer]:g} ohm/sq)"
                          for layer, width in rail["layers"].items())
        lines.append(f"{net:>6} {rail['offset_um']:>10.3f} {rail['ohm_per_um'] * 1e3:>12.4f} "
                     f"{rail['perimeter_um']:>13.3f}  {widths}")
    lines.append("")
    lines.append("# supply pads and link outputs on the rails: position along the loop from the "
                 "south-west corner, counter-clockwise,")
    lines.append("# and ring distance of each data output to the nearest supply pad of the rail")
    lines.append(f"{'pad':>4} {'signal':>11} {'iovss_um':>9} {'to_IOVSS':>9} {'iovdd_um':>9} "
                 f"{'to_IOVDD':>9}")
    for pad in sorted(supplies + outputs, key=lambda pad: pad["number"]):
        number = pad["number"]
        to_ground = distance.get(("iovss", number))
        to_power = distance.get(("iovdd", number))
        lines.append(f"{number:>4} {pad['signal']:>11} {places['iovss', number]:>9.1f} "
                     f"{'' if to_ground is None else f'{to_ground:.1f}':>9} "
                     f"{places['iovdd', number]:>9.1f} "
                     f"{'' if to_power is None else f'{to_power:.1f}':>9}")
    lines.append(f"# quiet output held low: {quiet['low']['signal']} (farthest from IOVSS), held "
                 f"high: {quiet['high']['signal']} (farthest from IOVDD);")
    lines.append(f"# the reference decks switch {quiet['low']['signal']} alone")

    # cases
    lines.append("")
    lines.append(f"# cases at {inductance:g} nH per supply pad: 17 data outputs rise or fall with "
                 "lout_clk rising, the 18th is quiet, held low or high.")
    lines.append("# quiet_V is the quiet output's peak at its load (held low: highest voltage, held "
                 "high: IOVDD less lowest voltage),")
    lines.append("# est_V the estimate's bounce_3pads_V for the same edge (ssn_estimate.py), "
                 "iovss_V and iovdd_V the rail peaks at the")
    lines.append("# east supply pads. Edges are 10-90%, delays from the c2p 50% point to the "
                 "load's 50% point, of the slowest data output")
    lines.append("# and of lout_clk, push-out against the one output alone. clk_x counts lout_clk's "
                 "crossings of 0.8 V up, down and")
    lines.append("# of 2.0 V up, down, which must each be 1.")
    estimates = {}
    header = ("cell", "corner", "case", "quiet_V", "est_V", "ok", "iovss_V", "iovdd_V", "edge_ns",
              "delay_ns", "push_ns", "clk_edge_ns", "clk_dly_ns", "clk_push_ns", "clk_x")
    widths = (6, 6, 9, 8, 8, 4, 8, 8, 8, 9, 8, 11, 10, 11, 8)
    lines.append(" ".join(f"{name:>{width}}" for name, width in zip(header, widths)))
    for cell in full_cells:
        count = len(outputs) - 1
        estimates[cell] = {(row["corner"], row["edge"]): row["bounce"][3] for row in
                           ssn_estimate.bounce_rows(setup_liberty(args), cell, args.load_pf,
                                                    inductance, count, args.budget_v)}
        for corner in CORNERS:
            reference = {case: results[make_job(cell, corner, case, inductance, setup)["name"]]
                         for case in REFERENCES}
            for case in CASES:
                figures = results[make_job(cell, corner, case, inductance, setup)["name"]]
                rising = case.startswith("rise")
                own = reference["ref_rise" if rising else "ref_fall"]
                estimate = estimates[cell][corner, "rise" if rising else "fall"]
                row = (short(cell), corner, case, f"{figures['quiet_v']:.3f}", f"{estimate:.3f}",
                       "yes" if figures["quiet_v"] <= args.budget_v else "NO",
                       f"{figures['iovss_v']:.3f}", f"{figures['iovdd_v']:.3f}",
                       f"{figures['edge_ns']:.3f}", f"{figures['delay_ns']:.3f}",
                       f"{figures['delay_ns'] - own['delay_ns']:.3f}",
                       f"{figures['clock_edge_ns']:.3f}", f"{figures['clock_delay_ns']:.3f}",
                       f"{figures['clock_delay_ns'] - reference['ref_rise']['delay_ns']:.3f}",
                       ",".join(str(count) for count in figures["clock_counts"]))
                lines.append(" ".join(f"{value:>{width}}" for value, width in zip(row, widths)))

    # references
    lines.append("")
    lines.append(f"# one output alone ({quiet['low']['signal']}), everything else static, "
                 f"at {inductance:g} nH")
    lines.append(f"{'cell':>6} {'corner':>6} {'case':>9} {'edge_ns':>8} {'delay_ns':>9} "
                 f"{'iovss_V':>8} {'iovdd_V':>8}")
    reference_cells = list(full_cells) + ([SLOW_CELL] if SLOW_CELL not in full_cells and
                                          slow_edge is not None else [])
    for cell in reference_cells:
        for corner in CORNERS:
            for case in REFERENCES:
                figures = results[make_job(cell, corner, case, inductance, setup)["name"]]
                lines.append(f"{short(cell):>6} {corner:>6} {case:>9} {figures['edge_ns']:>8.3f} "
                             f"{figures['delay_ns']:>9.3f} {figures['iovss_v']:>8.3f} "
                             f"{figures['iovdd_v']:>8.3f}")
    if slow_edge is not None:
        fits = slow_edge <= LINK_PERIOD_NS
        lines.append(f"# {SLOW_CELL}: 10-90% edge {slow_edge:.3f} ns at the slow corner, "
                     + (f"within the {LINK_PERIOD_NS:g} ns link period, so its cases are run"
                        if fits else f"longer than the {LINK_PERIOD_NS:g} ns link period, so its "
                        "cases are not run"))

    # inductance
    if needed:
        lines.append("")
        lines.append("# inductance per supply pad that a cell needs: its worst corner's four cases "
                     "by bisection on the grid")
        lines.append("# " + " ".join(f"{value:g}" for value in GRID_NH) + " nH (which takes the "
                     "bounce to grow with the inductance), then the largest value")
        lines.append(f"# that meets {args.budget_v:g} V at all three corners")
        lines.append(f"{'cell':>6} {'corner':>6} {'L_nH':>6} {'rise_low':>9} {'rise_high':>9} "
                     f"{'fall_low':>9} {'fall_high':>9} {'ok':>4}")
        for cell in full_cells:
            corner = worst_corner[cell]
            rows = [value for value in GRID_NH
                    if make_job(cell, corner, CASES[0], value, setup)["name"] in results]
            confirm = [(other, needed[cell]) for other in CORNERS if other != corner] \
                if needed[cell] is not None else []
            for other, value in [(corner, value) for value in rows] + confirm:
                peaks = [results[make_job(cell, other, case, value, setup)["name"]]["quiet_v"]
                         for case in CASES]
                lines.append(f"{short(cell):>6} {other:>6} {value:>6.2f} "
                             + " ".join(f"{peak:>9.3f}" for peak in peaks)
                             + f" {'yes' if max(peaks) <= args.budget_v else 'NO':>4}")
        for cell in full_cells:
            if needed[cell] is None:
                lines.append(f"# {cell}: worst corner {worst_corner[cell]}, none on the grid "
                             f"meets {args.budget_v:g} V")
            else:
                confirmed = all(results[make_job(cell, corner, case, needed[cell], setup)["name"]]
                                ["quiet_v"] <= args.budget_v for corner in CORNERS for case in CASES)
                lines.append(f"# {cell}: worst corner {worst_corner[cell]}, needs at most "
                             f"{needed[cell]:g} nH per supply pad, "
                             + ("met at all three corners" if confirmed
                                else "NOT met at every corner"))

    # verdict
    lines.append("")
    if problems:
        lines.append(f"# verdict: FAIL, {args.chosen} at {inductance:g} nH per supply pad "
                     f"against {args.budget_v:g} V:")
        lines += [f"#   {problem}" for problem in problems]
    else:
        lines.append(f"# verdict: PASS, {args.chosen} at {inductance:g} nH per supply pad keeps "
                     f"every quiet output within {args.budget_v:g} V at every corner,")
        lines.append("# and lout_clk crosses 0.8 V and 2.0 V exactly once per edge")
    return lines


def setup_liberty(args):
    return args.pdk_root / "ihp-sg13g2/libs.ref/sg13g2_io/lib"


if __name__ == "__main__":
    main()
