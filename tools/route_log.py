#!/usr/bin/env python3
"""Hold a global-route stage log to the router's congestion table of its final route."""

import re
import sys

TABLE = "[INFO GRT-0096] Final congestion report:"
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
FINAL = re.compile(r"^global_route: final route: (\d+) gcells over capacity")


def last_table(lines):
    starts = [index for index, line in enumerate(lines) if line.strip() == TABLE]
    if not starts:
        return None, "no final congestion table"
    rows = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip() or set(line.strip()) == {"-"} or line.startswith("Layer"):
            if rows.get("Total"):
                break
            continue
        match = ROW.match(line.strip())
        if not match:
            return None, f"unparsed line in the congestion table: {line.strip()}"
        rows[match.group(1)] = int(match.group(7))
        if match.group(1) == "Total":
            break
    if "Total" not in rows:
        return None, "congestion table without a Total row"
    return rows, None


def main(path, allowed):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1
    finals = [int(match.group(1)) for match in map(FINAL.match, lines) if match]
    if not finals:
        print(f"FAIL {path} has no final route line of the stage")
        return 1
    rows, fault = last_table(lines)
    if fault:
        print(f"FAIL {path}: {fault}")
        return 1
    layers = sum(count for name, count in rows.items() if name != "Total")
    if layers != rows["Total"]:
        print(f"FAIL {path}: layers add up to {layers}, Total says {rows['Total']}")
        return 1
    if rows["Total"] > allowed or finals[-1] > allowed:
        print(f"FAIL {path}: final route {rows['Total']} tracks over the reserve "
              f"({finals[-1]} gcells in the report), {allowed} allowed")
        return 1
    print(f"PASS {path}: final route {rows['Total']} tracks over the reserve, {allowed} allowed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("use: route_log.py LOG ALLOWED")
        sys.exit(1)
    sys.exit(main(sys.argv[1], int(sys.argv[2])))
