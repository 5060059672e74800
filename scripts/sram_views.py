#!/usr/bin/env python3
import argparse
import re
import sys

# The Liberty copy loses the 0.04 ns slew cap on these buses, which no approved
# cell meets at ss. The SDC holds the pins to its own limit instead.
LIMITED_BUSES = ("addr0", "addr1", "wmask0")

# The kit's LEF has no antenna data, so nets into the macro would pass the
# antenna check unrepaired.
GATE_AREA = "0.06"


def strip_pin_limits(text):
    out = []
    bus = None
    removed = []
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened:
            bus = opened.group(1)
        elif re.match(r"\s*pin\s*\(", line):
            bus = None
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:", line):
            removed.append(bus)
            continue
        out.append(line)
    if sorted(removed) != sorted(LIMITED_BUSES):
        sys.exit(f"sram_views: expected one max_transition on each of {LIMITED_BUSES}, found {removed}")
    return "".join(out)


def add_gate_area(text):
    out = []
    pin = None
    inputs = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        opened = re.match(r"\s*PIN\s+(\S+)", line)
        if opened:
            pin = opened.group(1)
        elif pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            inputs += 1
            pin = None
    if "ANTENNAGATEAREA" in text or inputs == 0:
        sys.exit(f"sram_views: unexpected LEF, {inputs} input pins and gate areas already present: {'ANTENNAGATEAREA' in text}")
    return "".join(out), inputs


def main():
    parser = argparse.ArgumentParser(description="Run-time copies of the SRAM Liberty and LEF for the flow.")
    parser.add_argument("--lib", nargs=2, metavar=("KIT", "COPY"))
    parser.add_argument("--lef", nargs=2, metavar=("KIT", "COPY"))
    args = parser.parse_args()
    if not args.lib and not args.lef:
        parser.error("give --lib, --lef or both")
    if args.lib:
        with open(args.lib[0]) as source:
            text = strip_pin_limits(source.read())
        with open(args.lib[1], "w") as copy:
            copy.write(text)
        print(f"{args.lib[1]}: max_transition removed from {', '.join(LIMITED_BUSES)}")
    if args.lef:
        with open(args.lef[0]) as source:
            text, inputs = add_gate_area(source.read())
        with open(args.lef[1], "w") as copy:
            copy.write(text)
        print(f"{args.lef[1]}: ANTENNAGATEAREA {GATE_AREA} on {inputs} input pins")


if __name__ == "__main__":
    main()
