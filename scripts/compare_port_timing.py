#!/usr/bin/env python3
"""Compare the port slacks of the hand-off views' read-back sessions and print them by interface."""

import argparse
import math
import os
import re
import sys

MATCH_NS = 0.001   # rounding of the resolved port delays


def read_slacks(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL missing {path}")
    found = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
        try:
            found[words[0]] = tuple(float(word) for word in words[1:])
        except ValueError:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
    if not found:
        raise SystemExit(f"FAIL {path} holds no port")
    return found


def read_spreads(path):
    """Late less early arrival of each reference register."""
    if not os.path.exists(path):
        raise SystemExit(f"FAIL missing {path}")
    spreads = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise SystemExit(f"FAIL {path}: unparsed line: {line.strip()}")
        spreads[words[0]] = float(words[1]) - float(words[2])
    return spreads


def read_text(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL missing {path}")
    return open(path).read()


def group(name):
    match = re.match(r"^(.*)\[\d+\]$", name)
    return match.group(1) if match else name


def compare(label, reference, other, low, high, faults):
    """Each of other's slacks must lie within [reference - low, reference + high]; returns the largest gaps."""
    gaps = [0.0, 0.0]
    if set(reference) != set(other):
        faults.append(f"{label}: the ports differ: {sorted(set(reference) ^ set(other))}")
    for name in sorted(set(reference) & set(other)):
        for side, (first, second) in enumerate(zip(reference[name], other[name])):
            if math.isinf(first) or math.isinf(second):
                if first != second:
                    faults.append(f"{label}: {name} {('setup', 'hold')[side]} is {first} against {second}")
                continue
            gap = second - first
            gaps[side] = max(gaps[side], abs(gap))
            if gap < -low - 1e-9 or gap > high + 1e-9:
                faults.append(f"{label}: {name} {('setup', 'hold')[side]} slack {second:.4f} ns against {first:.4f} ns")
    return gaps


def worst_by_group(slacks):
    worst = {}
    for name, values in slacks.items():
        key = group(name)
        previous = worst.get(key, (math.inf, math.inf))
        worst[key] = tuple(min(a, b) for a, b in zip(previous, values))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns between a timing model and the netlist")
    parser.add_argument("--unclocked", nargs="*", default=[], help="ports that the models don't time")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    work = args.work
    faults = []
    lines = []

    # STANDALONE CONSTRAINTS AGAINST THE PROJECT'S
    # The project's constraints count from the reference register itself, so
    # a path that shares its clock branch gets back the pessimism of that
    # branch. The standalone numbers can't, so they may read worse by up to
    # the reference's own spread, and never better.
    lines.append("standalone constraints on the netlist against the project's constraints on the database")
    lines.append("mode   corner           ports  largest gap setup  hold (ns)")
    for mode in args.modes:
        for corner in args.corners:
            stem = f"{mode}_{corner}"
            project = read_slacks(f"{work}/project_{stem}.txt")
            block = read_slacks(f"{work}/block_{stem}.txt")
            spread = max(read_spreads(f"{work}/references_{stem}.txt").values())
            gaps = compare(f"{stem} constraints", project, block, spread, MATCH_NS, faults)
            if read_text(f"{work}/setup_project_{stem}.txt") != read_text(f"{work}/setup_block_{stem}.txt"):
                faults.append(f"{stem}: check_setup reports differ between the project's and the standalone constraints")
            lines.append(f"{mode:6} {corner:16} {len(block):5}  {gaps[0]:17.3f} {gaps[1]:5.3f}")

    # TIMING MODELS AGAINST THE NETLIST
    for mode in args.modes:
        lines.append("")
        lines.append(f"timing model in a top level against the netlist with parasitics, {mode} mode, worst slack (ns)")
        tables = []
        for corner in args.corners:
            stem = f"{mode}_{corner}"
            block = read_slacks(f"{work}/block_{stem}.txt")
            model = read_slacks(f"{work}/top_{stem}.txt")
            for name in args.unclocked:
                if name not in block or name not in model:
                    faults.append(f"{stem} model: no port {name}")
                elif not math.isinf(model[name][0]) or not math.isinf(model[name][1]):
                    faults.append(f"{stem} model: {name} is timed at the top level")
            timed = {name: values for name, values in block.items() if name not in args.unclocked}
            gaps = compare(f"{stem} model", timed, {name: model[name] for name in timed if name in model},
                           args.tolerance, args.tolerance, faults)
            tables.append((worst_by_group(block), worst_by_group(model)))
            lines.append(f"{corner}: largest gap setup {gaps[0]:.3f} ns, hold {gaps[1]:.3f} ns")
        lines.append(f"{'':16}" + "".join(f" {corner:35}" for corner in args.corners))
        lines.append(f"{'':16}" + f" {'setup':17} {'hold':17}" * len(args.corners))
        lines.append(f"{'port':16}" + f" {'netlist':>8} {'model':>8}" * (2 * len(args.corners)))
        for key in sorted(tables[0][0], key=str):
            row = f"{key:16}"
            for block, model in tables:
                for side in (0, 1):
                    row += "".join(f" {value:8.3f}" if not math.isinf(value) else f" {'-':>8}"
                                   for value in (block[key][side], model[key][side]))
            lines.append(row)

    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} disagreements among the read-back sessions")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
