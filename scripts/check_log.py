#!/usr/bin/env python3
"""Fail on constraint warnings in a log of scripts/check_constraints.tcl."""

import re
import sys

# Warnings that show a constraint matching nothing or an endpoint left out.
FAULTS = [
    r"STA-03\d\d\] .* not found",
    r"does nothing",
    r"unconstrained endpoints",
    r"\[ERROR",
]

# The five SRAMs that use port 0 only have clk1 tied low on purpose.
ALLOWED = [
    (r"There are (\d+) unclocked register/latch pins", r"\S+\.u_macro/clk1$"),
    (r"There are (\d+) input ports missing set_input_delay", r"(core|reg)_rst_n$"),
]


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1
    if not any(line.startswith("CHECK done") for line in lines):
        print(f"FAIL {path} does not end with the check's last line")
        return 1
    faults = [line for line in lines if any(re.search(pattern, line) for pattern in FAULTS)]
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        for header, member in ALLOWED:
            match = re.search(header, line)
            if match:
                names = lines[index:index + int(match.group(1))]
                index += len(names)
                faults += [f"{line.strip()}: {name.strip()}" for name in names if not re.search(member, name.strip())]
                break
        else:
            if line.startswith("Warning: There are"):
                faults.append(line)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} constraint faults in {path}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
