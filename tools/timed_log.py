#!/usr/bin/env python3
"""Verdict of a timed run of the simulator: annotation complete, no timing-check violation, the bench passed."""

import argparse
import re
import sys

SDF_LINE = re.compile(r"^\[sdf\] (\S+) \((Max|Min|Typ), scope (\S+)\): (.*)$")
TCHK_LINE = re.compile(r"^\[tchk\] timing checks \([^)]*\): (\d+) violation\(s\) on (\d+) instance\(s\)$")
TCHK_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"

# every item of the annotation summary, and whether its figures pass
ITEMS = [
    (re.compile(r"^cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)$"),
     lambda m: m[0] == m[1] and m[0] > 0 and m[2] == 0 and m[3] == 0, "cells"),
    (re.compile(r"^IOPATH (\d+) \((\d+) applied\)$"), lambda m: m[0] == m[1] and m[0] > 0, "paths"),
    (re.compile(r"^INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)$"),
     lambda m: m[0] == m[1] and m[2] == 0, "interconnects"),
    (re.compile(r"^TIMINGCHECK (\d+) \((\d+) applied\)$"), lambda m: m[0] == m[1] and m[0] > 0, "checks"),
    # the kit's models give no rise for a reset to Q, so its empty rise is expected
    (re.compile(r"^empty selected delval components (\d+)$"), lambda m: True, "empty values"),
    (re.compile(r"^negative delays clamped (\d+)$"), lambda m: m[0] == 0, "negative delays"),
    (re.compile(r"^skipped constructs (\d+)$"), lambda m: m[0] == 0, "skipped"),
    (re.compile(r"^parse errors (\d+)$"), lambda m: m[0] == 0, "parse errors"),
    # an infeasible negative check window is solved with its negative limit at zero, which is stricter
    (re.compile(r"^NTC \(31\.9\) (\d+) delayed nets shifted on (\d+) instances \(max (\d+) ticks\), (\d+) check offsets "
                r"\((\d+) looser than their own limit from sharing\), (\d+) infeasible$"),
     lambda m: m[4] == 0, "negative checks"),
    (re.compile(r"^coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not, "
                r"(\d+) path rows at default\)$"),
     lambda m: m[0] == m[1] and m[2] == 0 and m[3] == 0 and m[4] == 0, "coverage"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    problems = []
    summary = []
    try:
        status = int(open(args.status).read().strip())
        lines = open(args.log, errors="replace").read().splitlines()
    except (OSError, ValueError) as error:
        print(f"{args.name}: FAIL, {error}")
        sys.exit(1)

    if status == 124:
        problems.append("the run was stopped at its time limit")
    elif status != 0:
        problems.append(f"the simulator exited {status}")

    sdf_lines = [line for line in lines if line.startswith("[sdf] ")]
    if len(sdf_lines) != 1:
        problems.append(f"{len(sdf_lines)} annotation summaries in the log, expected 1")
    for line in sdf_lines:
        match = SDF_LINE.match(line)
        if not match:
            problems.append(f"unparsed annotation summary: {line}")
            continue
        seen = set()
        for item in match.group(4).split("; "):
            for pattern, passes, label in ITEMS:
                found = pattern.match(item)
                if found:
                    seen.add(label)
                    if not passes([int(value) for value in found.groups()]):
                        problems.append(f"annotation: {item}")
                    summary.append(item)
                    break
            else:
                problems.append(f"unparsed annotation item: {item}")
        missing = {"cells", "paths", "interconnects", "checks", "parse errors"} - seen
        if missing:
            problems.append(f"annotation summary without {', '.join(sorted(missing))}")

    for line in lines:
        if line.startswith("poppy: warning") or line.startswith("SDF WARNING"):
            problems.append(line)

    tchk = [TCHK_LINE.match(line) for line in lines if line.startswith("[tchk] ")]
    if len(tchk) != 1 or tchk[0] is None:
        problems.append("no timing-check summary in the log")
    elif int(tchk[0].group(1)) != 0:
        problems.append(f"{tchk[0].group(1)} timing-check violations on {tchk[0].group(2)} instances")
    try:
        rows = open(args.violations).read().splitlines()
        if not rows or rows[0] != TCHK_HEADER:
            problems.append(f"{args.violations} has no header row")
        elif len(rows) > 1:
            problems.append(f"{len(rows) - 1} rows in {args.violations}, first: {rows[1]}")
    except OSError as error:
        problems.append(str(error))

    own = [line for line in lines if not line.startswith("- ") and line.strip()
           and not line.startswith("[sdf] ") and not line.startswith("[tchk] ")]
    last = own[-1] if own else ""
    if last != args.pass_line:
        problems.append(f"last line '{last}', expected '{args.pass_line}'")

    for line in own[-6:]:
        print(f"  {line}")
    for item in summary:
        print(f"  {item}")
    for problem in problems:
        print(f"  problem: {problem}")
    print(f"{args.name}: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
