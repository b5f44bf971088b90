import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLAGGED = re.compile(r"\[(WARNING|ERROR|CRITICAL)\b|^\s*(Warning|Error)\b|not found|unmatched", re.I)
NO_LIBERTY = re.compile(r"\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell\.")
# a long net, whose wire capacitance shows each corner's scale to four digits
PROBE_NET = "clk"


class Session:
    def __init__(self, name, view, path, **env):
        self.name = name
        self.view = view
        self.path = path
        self.env = env
        self.facts = {}
        self.faults = []
        self.seconds = 0.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the part, which names every view")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--klayout", required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--bond-pad-lef", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corners as short:name:capacitance_scale")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def memories(netlist):
    if not netlist.is_file():
        return []
    text = netlist.read_text()
    return sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)))


def sessions_for(arguments, corners):
    handoff = arguments.handoff
    design = arguments.design
    logical = handoff / f"netlist/{design}.v"
    physical = handoff / f"netlist/{design}_physical.v"
    sessions = [Session("lef", "lef", handoff / f"lef/{design}.lef")]
    for corner in corners:
        sessions.append(Session(f"liberty {corner}", "liberty", handoff / f"lib/{design}_{corner}.lib"))
    sessions.append(Session("netlist", "netlist", logical))
    sessions.append(Session("physical netlist", "netlist", physical))
    for mode in arguments.modes:
        sessions.append(Session(f"sdc {mode}", "sdc", handoff / f"sdc/{design}_{mode}.sdc", NETLIST=logical))
        sessions.append(Session(f"source sdc {mode}", "sdc", handoff / f"constraints/cru_chip_{mode}.sdc",
                                NETLIST=logical))
    for corner in corners:
        sessions.append(Session(f"spef {corner}", "spef", handoff / f"spef/{design}_{corner}.spef",
                                NETLIST=physical, PROBE_NET=PROBE_NET))
    sessions.append(Session("gds", "gds", handoff / f"{design}.gds"))
    return sessions


def run(session, arguments, srams):
    log = arguments.work / (session.name.replace(" ", "_") + ".log")
    if session.view == "gds":
        command = [arguments.klayout, "-b", "-r", str(HERE / "read_gds.py"),
                   "-rd", f"gds_path={session.path}", "-rd", f"design={arguments.design}"]
    else:
        command = [arguments.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                   str(HERE / "read_back.tcl")]
    environment = dict(os.environ, HANDOFF_VIEW=session.view, VIEW_FILE=str(session.path), DESIGN=arguments.design,
                       KIT_DIR=str(arguments.kit), BOND_PAD_LEF=str(arguments.bond_pad_lef),
                       SRAMS=" ".join(srams), **{key: str(value) for key, value in session.env.items()})
    start = time.monotonic()
    try:
        result = subprocess.run(command, env=environment, cwd=arguments.work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
        output = result.stdout
        if result.returncode != 0:
            session.faults.append(f"exit status {result.returncode}")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if expired.stdout else ""
        session.faults.append(f"no answer within {arguments.timeout} s")
    except OSError as error:
        output = ""
        session.faults.append(f"cannot start {command[0]}: {error}")
    session.seconds = time.monotonic() - start
    log.write_text(output)

    lines = output.splitlines()
    for line in lines:
        if line.startswith("FACT "):
            key, _, value = line[5:].partition(" ")
            session.facts.setdefault(key, []).append(value.split())
    physical_masters = {name for words in session.facts.get("physical_masters", []) for name in words}
    for line in lines:
        if not FLAGGED.search(line):
            continue
        tolerated = NO_LIBERTY.search(line)
        if tolerated and tolerated.group(1) in physical_masters:
            continue
        session.faults.append(line.strip())
    if f"READBACK DONE {session.view}" not in lines:
        failed = [line for line in lines if line.startswith("READBACK FAILED")]
        session.faults.append(failed[0] if failed else "the read-back did not finish")
    return session


def spef_unit(path):
    with open(path) as spef:
        for number, line in enumerate(spef):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+PF\s*$", line)
            if match:
                return float(match.group(1))
            if number > 40:
                break
    raise ValueError(f"no *C_UNIT ... PF line in the header of {path}")


def compare(sessions, corners):
    by_name = {session.name: session for session in sessions}

    def fact(name, key):
        session = by_name[name]
        if key not in session.facts:
            if not session.faults:
                session.faults.append(f"no {key} reported")
            return None
        return session.facts[key][0]

    # ports, the same in every view that has them
    ports = fact("netlist", "ports")
    others = [("physical netlist", "ports"), ("lef", "pins")]
    others += [(f"liberty {corner}", "pins") for corner in corners]
    for name, key in others:
        other = fact(name, key)
        if ports is not None and other is not None and sorted(other) != sorted(ports):
            missing = sorted(set(ports) - set(other))
            extra = sorted(set(other) - set(ports))
            by_name[name].faults.append(
                f"ports unlike the netlist's: missing {missing[:5]}, extra {extra[:5]}")

    # each model at its own corner's voltage and temperature
    for corner in corners:
        session = by_name[f"liberty {corner}"]
        if not session.path.is_file():
            continue
        with open(session.path) as library:
            header = "".join(line for _, line in zip(range(200), library))
        nominal = [re.search(rf"\b{key}\s*:\s*([-+0-9.eE]+)\s*;", header)
                   for key in ("nom_voltage", "nom_temperature")]
        if None in nominal:
            session.faults.append("no nom_voltage or nom_temperature in the header")
            continue
        voltage, temperature = (float(match.group(1)) for match in nominal)
        if (voltage, temperature) != corner_conditions(corner):
            session.faults.append(f"written at {voltage:g} V and {temperature:g} C, not at the corner's")

    # the two netlists hold the same logic
    logical = fact("netlist", "instances")
    logical_physical = fact("netlist", "physical_instances")
    total = fact("physical netlist", "instances")
    physical = fact("physical netlist", "physical_instances")
    if None not in (logical, logical_physical, total, physical):
        if int(logical_physical[0]) != 0:
            by_name["netlist"].faults.append(f"{logical_physical[0]} physical-only instances")
        if int(physical[0]) == 0:
            by_name["physical netlist"].faults.append("no physical-only instances")
        if int(total[0]) - int(physical[0]) != int(logical[0]):
            by_name["physical netlist"].faults.append(
                f"{int(total[0]) - int(physical[0])} other instances against {logical[0]} in the netlist")

    # the written constraints keep the source's clocks
    for session in sessions:
        if session.view != "sdc" or session.name.startswith("source"):
            continue
        written = clock_lines(session)
        original = clock_lines(by_name["source " + session.name])
        if not written:
            session.faults.append("no clocks")
        elif written != original:
            session.faults.append(f"clocks {written} against the source's {original}")

    # each corner's capacitance scaled as specified, in the header and as the timer reads it
    spefs = {session.name.split()[1]: session for session in sessions if session.view == "spef"}
    probed = {}
    for corner, session in spefs.items():
        try:
            unit = spef_unit(session.path)
        except (OSError, ValueError) as error:
            session.faults.append(str(error))
            continue
        if abs(unit - corners[corner]) > 1e-9:
            session.faults.append(f"capacitance unit {unit} PF, specified {corners[corner]}")
        if "wire_capacitance" in session.facts:
            probed[corner] = float(session.facts["wire_capacitance"][0][1])
    nominal = next((corner for corner, scale in corners.items() if scale == 1.0 and corner in probed), None)
    if nominal is None:
        next(iter(spefs.values())).faults.append("no nominal SPEF read back to compare against")
    else:
        for corner, value in probed.items():
            measured = value / probed[nominal]
            if abs(measured / corners[corner] - 1.0) > 1e-3:
                spefs[corner].faults.append(f"{PROBE_NET} wire capacitance {measured:.4f} times the nominal, "
                                            f"specified {corners[corner]}")

    # the GDS outline is the abstract's
    lef_size = fact("lef", "size")
    gds_size = fact("gds", "size")
    if lef_size is not None and gds_size is not None:
        if any(abs(float(a) - float(b)) > 1e-3 for a, b in zip(lef_size, gds_size)):
            by_name["gds"].faults.append(
                f"{' x '.join(gds_size)} um against the abstract's {' x '.join(lef_size)}")


def corner_conditions(corner):
    match = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if match is None:
        raise ValueError(f"corner {corner} names no voltage and temperature")
    volts, decimals, minus, degrees = match.groups()
    return float(f"{volts}.{decimals}"), -float(degrees) if minus else float(degrees)


def clock_lines(session):
    return sorted(" ".join(words) for words in session.facts.get("clock", []))


def main():
    arguments = parse_arguments()
    arguments.work.mkdir(parents=True, exist_ok=True)
    srams = memories(arguments.handoff / f"netlist/{arguments.design}.v")
    corners = {}
    for corner in arguments.corners:
        short, name, scale = corner.split(":")
        corners[name] = float(scale)
    sessions = sessions_for(arguments, corners)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda session: run(session, arguments, srams), sessions))
    compare(sessions, corners)

    failed = 0
    print(f"{'view':<26} {'file':<36} {'MB':>7} {'s':>6}  result")
    for session in sessions:
        size = session.path.stat().st_size / 1e6 if session.path.is_file() else 0.0
        result = "FAIL" if session.faults else "pass"
        print(f"{session.name:<26} {str(session.path.relative_to(arguments.handoff)):<36} {size:7.2f} "
              f"{session.seconds:6.1f}  {result}")
        for fault in session.faults[:10]:
            print(f"    {fault}")
        if len(session.faults) > 10:
            print(f"    and {len(session.faults) - 10} more, see {arguments.work}")
        failed += bool(session.faults)
    if failed:
        print(f"HANDOFF CHECK FAIL: {failed} of {len(sessions)} views")
        sys.exit(1)
    print(f"HANDOFF CHECK PASS: {len(sessions)} views read back")


if __name__ == "__main__":
    main()
