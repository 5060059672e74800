#!/usr/bin/env python3
"""Print the [power] sources of signoff/srch.toml: both ends of every met5 strap, from a DEF."""

import re
import sys

INSET_UM = 1.0   # from the strap end, so the point lies on the strap


def straps(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    found = {}
    for net in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        name = net.split()[0]
        for x0, y0, x1, y1 in re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net):
            if y0 != y1:
                raise SystemExit(f"{path}: met5 strap of {name} is not horizontal")
            found.setdefault(name, []).append((int(x0) / units, int(x1) / units, int(y0) / units))
    return found


def main(path):
    found = straps(path)
    for name in ("VPWR", "VGND"):
        if not found.get(name):
            raise SystemExit(f"{path}: no met5 strap on {name}")
        points = []
        for x0, x1, y in sorted(found[name], key=lambda strap: strap[2]):
            points.append(f'["met5", {min(x0, x1) + INSET_UM:.2f}, {y:.2f}]')
            points.append(f'["met5", {max(x0, x1) - INSET_UM:.2f}, {y:.2f}]')
        print(f"sources.{name} = [")
        for point in points:
            print(f"  {point},")
        print("]")


if __name__ == "__main__":
    main(sys.argv[1])
