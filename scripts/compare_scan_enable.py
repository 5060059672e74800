#!/usr/bin/env python3
"""Compare the scan-enable arcs of the scan timing models with the figures of the scan-enable check."""

import argparse
import os
import re
import sys

CHECK_LINE = re.compile(r"^clock (\S+): capture edge needed (\S+) ns at \S+, hold slack (\S+) ns at \S+$")
NO_PIN_LINE = re.compile(r"^clock (\S+): no scan-enable pin$")
ARC_TYPES = ("setup_rising", "hold_rising")


def fail(text):
    raise SystemExit(f"FAIL {text}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text}")


def read_check(path):
    """Capture edge needed and hold slack of each clock, from the check's report."""
    if not os.path.exists(path):
        fail(f"missing {path}")
    figures = {}
    passed = False
    for line in open(path):
        line = line.strip()
        if line.startswith("clock "):
            match = CHECK_LINE.match(line)
            if match:
                figures[match.group(1)] = (number(match.group(2), path), number(match.group(3), path))
            elif NO_PIN_LINE.match(line):
                figures[NO_PIN_LINE.match(line).group(1)] = None
            else:
                fail(f"{path}: unparsed line: {line}")
        elif line == "scan enable: PASS":
            passed = True
    if not passed:
        fail(f"{path} does not end in a passing check")
    if not any(figures.values()):
        fail(f"{path} gives no figure by clock")
    return figures


def read_model_timing(path):
    """The read-back's CLOCK NEED HOLD lines, with None for a dash."""
    if not os.path.exists(path):
        fail(f"missing {path}")
    figures = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"{path}: unparsed line: {line.strip()}")
        figures[words[0]] = tuple(None if word == "-" else number(word, path) for word in words[1:])
    if not figures:
        fail(f"{path} holds no clock")
    return figures


def group_body(text, start):
    """The text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in a timing model")


def read_arcs(path, port):
    """{(clock, timing type): {rise_constraint: values, fall_constraint: values}} of the port's pin group."""
    if not os.path.exists(path):
        fail(f"missing {path}")
    text = open(path).read()
    match = re.search(r'\bpin\("?' + re.escape(port) + r'"?\)\s*\{', text)
    if not match:
        fail(f"{path} has no pin {port}")
    body = group_body(text, match.start())
    arcs = {}
    for timing in re.finditer(r"\btiming\(\)\s*\{", body):
        group = group_body(body, timing.start())
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not related or not kind:
            fail(f"{path}: a timing group of {port} has no related pin or timing type")
        tables = {}
        for table in re.finditer(r"\b(rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{", group):
            values = re.search(r"values\s*\(([^;]*)\)\s*;", group_body(group, table.start()))
            if not values:
                fail(f"{path}: {port} {kind.group(1)} to {related.group(1)} has a table without values")
            tables[table.group(1)] = [number(value, path) for value in re.findall(r"[-+0-9.eE]+", values.group(1))]
        arcs[(related.group(1), kind.group(1))] = tables
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True)
    parser.add_argument("--check", required=True, help="folder of the check's reports, one a corner")
    parser.add_argument("--models", nargs="+", required=True, help="the scan timing models, in the order of --corners")
    parser.add_argument("--work", required=True, help="folder of the read-back's scan_enable_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns between the model and the check")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    if len(args.models) != len(args.corners):
        fail("one model is needed for each corner")
    faults = []
    arc_lines = [f"arcs of {args.port} in the scan models, at a sharp clock and data edge (ns)",
                 f"{'corner':14} {'clock':9} {'arc':13} {'rise':>8} {'fall':>8}"]
    lines = [f"{args.port} in the scan models, timed as the check times the netlist, against the check (ns)",
             f"{'corner':14} {'clock':9} {'capture edge needed':>26}   {'hold slack':>26}",
             f"{'':14} {'':9} {'check':>8} {'model':>8} {'gap':>8}   {'check':>8} {'model':>8} {'gap':>8}"]
    for corner, model in zip(args.corners, args.models):
        check = read_check(f"{args.check}/{corner}.rpt")
        timed = read_model_timing(f"{args.work}/scan_enable_{corner}.txt")
        arcs = read_arcs(model, args.port)
        for clock in sorted(set(check) | set(timed) | {clock for clock, _ in arcs}):
            expected = check.get(clock)
            for kind in ARC_TYPES:
                tables = arcs.get((clock, kind))
                if expected is None:
                    if tables is not None:
                        faults.append(f"{corner}: {model} has a {kind} arc to {clock}, where the check finds no pin")
                    continue
                if tables is None or set(tables) != {"rise_constraint", "fall_constraint"}:
                    faults.append(f"{corner}: {model} has no {kind} arc of {args.port} to {clock} with rise and fall")
                    continue
                arc_lines.append(f"{corner:14} {clock:9} {kind:13} {tables['rise_constraint'][0]:8.3f} "
                                 f"{tables['fall_constraint'][0]:8.3f}")
            if expected is None:
                continue
            model_figures = timed.get(clock, (None, None))
            row = f"{corner:14} {clock:9}"
            for side, (name, reference, value) in enumerate(zip(("capture edge", "hold"), expected, model_figures)):
                if value is None:
                    faults.append(f"{corner}: the model has no {name} path of {args.port} on {clock}")
                    row += f" {reference:8.3f} {'-':>8} {'-':>8}"
                else:
                    gap = value - reference
                    if abs(gap) > args.tolerance + 1e-9:
                        faults.append(f"{corner}: {args.port} {name} on {clock} is {value:.4f} ns in the model "
                                      f"against {reference:.3f} ns in the check, {gap:+.4f} ns")
                    row += f" {reference:8.3f} {value:8.3f} {gap:+8.3f}"
                if side == 0:
                    row += "  "
            lines.append(row)
    text = "\n".join(arc_lines + [""] + lines)
    with open(args.table, "w") as table:
        table.write(text + "\n")
    print(text)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} disagreements between the scan models and the scan-enable check")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
