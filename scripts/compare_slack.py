#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHECKS = {
    "setup": ("setup", "recovery", "output_setup"),
    "hold": ("hold", "removal", "output_hold"),
}
ITEM_TEXT = re.compile(r"^(-?[0-9.]+) ns \(at least [^)]*\), (.+) to (\S+)$")


def read_flow(path):
    rows = {}
    problems = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split()[:4] != ["mode", "corner", "check", "slack_ns"]:
        return rows, [f"{path}: no header line"]
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[2] not in CHECKS:
            problems.append(f"{path}:{number}: cannot read '{line}'")
            continue
        mode, corner, check, slack, kind, endpoint = fields
        try:
            value = float(slack)
        except ValueError:
            problems.append(f"{path}:{number}: cannot read the slack '{slack}'")
            continue
        key = (mode, corner, check)
        if key in rows:
            problems.append(f"{path}:{number}: {mode} {corner} {check} is given twice")
        rows[key] = (value, endpoint)
    if not rows and not problems:
        problems.append(f"{path}: no figures")
    return rows, problems


# The worst item of each check's kinds names sign-off's endpoint.
def signoff_endpoints(report, problems):
    endpoints = {}
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 3:
            continue
        kind, mode, corner = parts
        check = next((name for name, kinds in CHECKS.items() if kind in kinds), None)
        if check is None:
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            problems.append(f"sign-off item {item.get('name')}: cannot read '{item.get('text')}'")
            continue
        key = (mode, corner, check)
        value = float(match.group(1))
        if key not in endpoints or value < endpoints[key][0]:
            endpoints[key] = (value, match.group(3))
    return endpoints


def main():
    parser = argparse.ArgumentParser(
        description="Puts the final stage's worst setup and hold slack beside a sign-off report.")
    parser.add_argument("flow", help="slack table of the final stage (final/slack.txt)")
    parser.add_argument("signoff", help="report.json of a sign-off run with the slack check")
    parser.add_argument("--tolerance", type=float, default=0.020,
                        help="largest gap in ns (default 0.020)")
    parser.add_argument("--corner", action="append", default=[],
                        help="a corner that the flow's table must hold, such as ss_100C_1v60 (repeatable)")
    arguments = parser.parse_args()

    rows, problems = read_flow(arguments.flow)
    with open(arguments.signoff) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    endpoints = signoff_endpoints(report, problems)

    # EXPECTED FIGURES
    # Every mode that sign-off timed, at every corner named or in the flow's table.
    modes = set()
    for name in figures:
        match = re.match(r"^(setup|hold)_slack_([^_]+)_(.+)_ns$", name)
        if match:
            modes.add(match.group(2))
    corners = sorted({corner for _, corner, _ in rows} | set(arguments.corner))
    if not modes:
        problems.append(f"{arguments.signoff}: no slack figure by mode and corner")
    expected = sorted((mode, corner, check) for mode in modes for corner in corners for check in CHECKS)

    # COMPARISON
    print(f"{'mode':6} {'corner':13} {'check':5} {'flow_ns':>9} {'signoff_ns':>10} {'gap_ns':>8}  endpoint")
    failures = 0
    compared = 0
    for key in sorted(set(expected) | set(rows)):
        mode, corner, check = key
        figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
        if key not in rows:
            problems.append(f"{mode} {corner} {check}: missing from {arguments.flow}")
            continue
        if figure is None:
            problems.append(f"{mode} {corner} {check}: no figure {check}_slack_{mode}_{corner}_ns "
                            f"in {arguments.signoff}")
            continue
        slack, endpoint = rows[key]
        gap = slack - figure
        compared += 1
        where = endpoint
        if key in endpoints:
            where += " (same in sign-off)" if endpoints[key][1] == endpoint \
                else f" (sign-off: {endpoints[key][1]})"
        mark = ""
        if abs(gap) > arguments.tolerance + 1e-9:
            mark = "  FAIL"
            failures += 1
        print(f"{mode:6} {corner:13} {check:5} {slack:9.4f} {figure:10.4f} {gap:+8.4f}  {where}{mark}")

    for problem in problems:
        print(f"FAIL {problem}")
    if failures or problems:
        print(f"FAIL: {failures} of {compared} figures differ by more than {arguments.tolerance:.3f} ns, "
              f"{len(problems)} other faults")
        return 1
    print(f"PASS: {compared} figures within {arguments.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
