#!/usr/bin/env python3
"""Compare the worst setup and hold slack of the views' read-back with the figures of a sign-off report."""

import argparse
import hashlib
import json
import os
import re
import sys

CHECKS = ("setup", "hold")
# Inputs with a sharp edge, as the standalone constraints leave them, and
# with the project's drivers, as sign-off times them.
INPUTS = ("sharp", "driven")
ITEM_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \([^)]*\), (\S+) to (\S+)$")
# Items carry five significant digits.
ITEM_MATCH_NS = 0.0005


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_worst(path):
    """CHECK INPUTS SLACK STARTPOINT ENDPOINT, one line for each check and state of the inputs."""
    if not os.path.exists(path):
        raise SystemExit(f"FAIL missing {path}")
    found = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            key = tuple(words[:2])
            if len(words) != 5 or key[0] not in CHECKS or key[1] not in INPUTS or key in found:
                raise ValueError
            found[key] = (float(words[2]), words[3], words[4])
        except ValueError:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
    for check in CHECKS:
        for inputs in INPUTS:
            if (check, inputs) not in found:
                raise SystemExit(f"FAIL {path} gives no worst {check} with {inputs} inputs")
    return found


def item_endpoints(report, mode, corner, value):
    """Kind, start and end of the slack items of this mode and corner that carry the figure."""
    found = []
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[1:] != [mode, corner]:
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if match and abs(float(match.group(1)) - value) <= ITEM_MATCH_NS:
            found.append((parts[0], match.group(2), match.group(3)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off's report.json, or none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns between the views and sign-off")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that the views were written from")
    parser.add_argument("--constraints", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    if args.report == "none":
        line = "views not compared with sign-off: VIEWS_SIGNOFF_REPORT is none, so no sign-off report was read"
        with open(args.table, "w") as table:
            table.write(line + "\n")
        print(line)
        return 0
    if not args.report:
        raise SystemExit("FAIL no sign-off report given: name its report.json with VIEWS_SIGNOFF_REPORT=PATH, "
                         "or leave the comparison out with VIEWS_SIGNOFF_REPORT=none")
    if not os.path.exists(args.report):
        raise SystemExit(f"FAIL missing {args.report}")
    try:
        report = json.load(open(args.report))
        inputs = report["inputs"]
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"FAIL cannot read inputs and figures of {args.report}: {error}")

    # SAME LAYOUT AND CONSTRAINTS
    faults = []
    layouts = [name for name in inputs if name.endswith(".def")]
    if len(layouts) != 1:
        faults.append(f"the report names {len(layouts)} DEF inputs, not one")
    elif inputs[layouts[0]] != digest(args.layout):
        faults.append(f"the report's {layouts[0]} is another layout than {args.layout}")
    for path in args.constraints:
        if path in inputs and inputs[path] != digest(path):
            faults.append(f"the report read another {path}")
    if not any(path in inputs for path in args.constraints):
        faults.append("the report names none of the constraint files")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        raise SystemExit(f"FAIL {args.report} is not of the views' layout and constraints")

    # WORST SLACKS
    lines = [f"views against sign-off's {args.report} (DEF {layouts[0]}), worst slack (ns)",
             "views: with the project's input drivers, which are compared; sharp: with sharp inputs, shown only",
             f"{'mode':6} {'corner':13} {'check':5} {'sign-off':>9} {'views':>9} {'gap':>7} {'sharp':>9}  endpoints"]
    for mode in args.modes:
        for corner in args.corners:
            worst = read_worst(f"{args.work}/worst_{mode}_{corner}.txt")
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    faults.append(f"the report has no figure {key}")
                    continue
                try:
                    signoff = float(figures[key])
                except (TypeError, ValueError):
                    faults.append(f"the report's {key} is no number: {figures[key]!r}")
                    continue
                views, start, end = worst[(check, "driven")]
                sharp = worst[(check, "sharp")][0]
                items = item_endpoints(report, mode, corner, signoff)
                if not items:
                    faults.append(f"no slack item of {mode}/{corner} carries {key} = {signoff}")
                    kind, signoff_start, signoff_end = "?", "?", "?"
                else:
                    kind, signoff_start, signoff_end = items[0]
                gap = views - signoff
                lines.append(f"{mode:6} {corner:13} {check:5} {signoff:9.4f} {views:9.4f} {gap:+7.4f} {sharp:9.4f}  "
                             f"sign-off {kind} {signoff_start} to {signoff_end}; views {start} to {end}")
                if abs(gap) > args.tolerance + 1e-9:
                    faults.append(f"{mode} {corner} {check}: views {views:.4f} ns against sign-off {signoff:.4f} ns, "
                                  f"{abs(gap) * 1000:.1f} ps apart (at most {args.tolerance * 1000:.0f})")

    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} differences from sign-off")
    if faults:
        return 1
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
