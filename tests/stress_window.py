#!/usr/bin/env python3
"""Compare the stress window that the workload run prints with the window in the sign-off configuration.

Usage: stress_window.py RUN_LOG PART_CONFIG

RUN_LOG is the log of tests/stress_window.sv run with +test=workload; PART_CONFIG is the part's
sign-off configuration, whose [power] from_ns and to_ns give the window in ns. Exits 1 unless the
log prints each figure once and both equal the configuration's to 0.05 ns.
"""
import re
import sys
import tomllib

FIGURES = {"stress_start_ns": "from_ns", "stress_end_ns": "to_ns"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log_path, config_path = sys.argv[1:]
    printed = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"\s*FIGURE (\S+) (\S+)\s*$", line)
            if match and match.group(1) in FIGURES:
                if match.group(1) in printed:
                    sys.exit(f"{log_path}: {match.group(1)} printed twice")
                printed[match.group(1)] = float(match.group(2))
    with open(config_path, "rb") as config_file:
        power = tomllib.load(config_file).get("power")
    if power is None:
        sys.exit(f"{config_path}: no [power] table")
    failed = False
    for figure, key in FIGURES.items():
        if figure not in printed:
            print(f"FAIL  {figure}: not printed in {log_path}")
            failed = True
            continue
        if not isinstance(power.get(key), (int, float)):
            print(f"FAIL  {key}: {config_path} [power] gives {power.get(key)!r}, not a time in ns")
            failed = True
            continue
        if abs(printed[figure] - power[key]) > 0.05:
            print(f"FAIL  {key}: {config_path} gives {power[key]} ns, the workload run {printed[figure]} ns")
            failed = True
        else:
            print(f"pass  {key}: {power[key]} ns, as the workload run prints")
    sys.exit(1 if failed else 0)


main()
