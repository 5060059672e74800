#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        starts = [found for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[found.end():end]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
            cells[found.group(1)] = (float(area.group(1)) if area else 0.0, sequential)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cells, flip-flops and area of a flat netlist by unit, from the first level of instance names.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cells counted as macros")
    arguments = parser.parse_args()
    library = read_liberty(arguments.lib)

    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()
    units = collections.defaultdict(lambda: collections.Counter())
    unknown = collections.Counter()
    for cell, name in instance.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in library:
            unknown[cell] += 1
            continue
        name = name.lstrip("\\")
        first = name.split(".")[0] if "." in name else ""
        unit = re.sub(r"\[.*", "", first) if first.startswith("u_") else "(top)"
        area, sequential = library[cell]
        row = units[unit]
        if cell in arguments.macro:
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["flops"] += sequential
        row["area"] += area
    if unknown:
        sys.exit(f"cell_counts: cells missing from the Liberty files: {dict(unknown)}")

    total = collections.Counter()
    print(f"{'unit':24} {'cells':>8} {'flops':>8} {'area um2':>12} {'macros':>7}")
    for unit in sorted(units, key=lambda name: -units[name]["cells"]):
        row = units[unit]
        total.update(row)
        print(f"{unit:24} {row['cells']:8d} {row['flops']:8d} {row['area']:12.1f} {row['macros']:7d}")
    print(f"{'total':24} {total['cells']:8d} {total['flops']:8d} {total['area']:12.1f} {total['macros']:7d}")


if __name__ == "__main__":
    main()
