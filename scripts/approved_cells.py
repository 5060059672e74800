#!/usr/bin/env python3
import argparse
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
KEPT_DELAY = PREFIX + "dlygate4sd3_1"
MAX_BUFFER_DRIVE = 8
MAX_COMPLEX_INPUTS = 4

# Gates that the removal rule names. The kit must still hold each of them,
# and the input count from Liberty must remove them, or the script stops.
NAMED_COMPLEX = [
    "a2111oi", "a221oi", "a222oi", "a311oi", "a32oi", "a41oi",
    "o2111ai", "o221ai", "o311ai", "o32ai", "o41ai",
]


def kit_path(relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("approved_cells: PDK_ROOT is not set")
    return os.path.join(root, "sky130A", "libs.ref", "sky130_fd_sc_hd", relative)


# LIBERTY
def read_liberty(path):
    """Return {cell: {"inputs": [...], "outputs": {pin: function}}}."""
    cells = {}
    stack = []
    cell = None
    pin = None
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = group.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"inputs": [], "outputs": {}}
                    cells[name] = cell
                elif kind == "pin" and len(stack) == 3 and cell is not None:
                    pin = {"name": name, "direction": None, "function": None}
                line = line[match.end():]
            if len(stack) == 3 and stack[-1] == "pin" and pin is not None:
                found = attribute.match(line)
                if found and found.group(1) in ("direction", "function"):
                    pin[found.group(1)] = found.group(2).strip()
            for character in line:
                if character == "{":
                    stack.append("")
                elif character == "}":
                    if not stack:
                        sys.exit(f"approved_cells: unbalanced braces in {path}")
                    closed = stack.pop()
                    if closed == "pin" and len(stack) == 2 and pin is not None:
                        if pin["direction"] == "input":
                            cell["inputs"].append(pin["name"])
                        elif pin["direction"] == "output":
                            cell["outputs"][pin["name"]] = pin["function"]
                        pin = None
                    elif closed == "cell" and len(stack) == 1:
                        cell = None
    if stack:
        sys.exit(f"approved_cells: {path} ends inside a group")
    return {name: data for name, data in cells.items() if name.startswith(PREFIX)}


def read_lef_macros(path):
    with open(path, encoding="utf-8") as handle:
        return [line.split()[1] for line in handle if line.startswith("MACRO ")]


# CLASSIFICATION
def split_name(cell):
    base, _, drive = cell[len(PREFIX):].rpartition("_")
    if not base or not drive.isdigit():
        return cell[len(PREFIX):], None
    return base, int(drive)


def is_buffer_or_inverter(base, data):
    if "buf" in base or "inv" in base:
        return True
    if len(data["inputs"]) != 1 or len(data["outputs"]) != 1:
        return False
    function = next(iter(data["outputs"].values())) or ""
    function = function.replace(" ", "").replace("(", "").replace(")", "")
    source = data["inputs"][0]
    return function in (source, "!" + source, source + "'")


def is_and_or_invert(base):
    return re.fullmatch(r"a[0-9b]+oi|o[0-9b]+ai", base) is not None


def is_delay(base):
    return "dly" in base


def reason_removed(cell, data):
    base, drive = split_name(cell)
    if drive == 0:
        return "drive 0"
    if is_delay(base) and cell != KEPT_DELAY:
        return "delay cell"
    if is_buffer_or_inverter(base, data) and drive is not None and drive > MAX_BUFFER_DRIVE:
        return f"buffer or inverter above drive {MAX_BUFFER_DRIVE}"
    if is_and_or_invert(base) and len(data["inputs"]) > MAX_COMPLEX_INPUTS:
        return f"AOI/OAI with {len(data['inputs'])} inputs"
    return None


def main():
    parser = argparse.ArgumentParser(description="Derive the approved sky130_fd_sc_hd cells and the don't-use list.")
    parser.add_argument("folder", help="where approved.txt and dont_use.txt are written")
    parser.add_argument("--liberty", default=kit_path("lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--lef", default=kit_path("lef/sky130_fd_sc_hd.lef"))
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    if len(cells) < 300:
        sys.exit(f"approved_cells: only {len(cells)} cells read from {arguments.liberty}")

    # Taps and fill have no Liberty entry. They stay approved with the other
    # physical-only cells (decap, diode), which have no logic function and
    # which placement, power and antenna repair need.
    physical = [name for name in read_lef_macros(arguments.lef)
                if name.startswith(PREFIX) and name not in cells]
    if not any("tap" in name for name in physical) or not any("fill" in name for name in physical):
        sys.exit(f"approved_cells: no tap or fill cell found in {arguments.lef}")

    approved = sorted(physical)
    removed = {}
    for cell, data in cells.items():
        reason = reason_removed(cell, data)
        if reason:
            removed[cell] = reason
        else:
            approved.append(cell)
    approved.sort()

    # CONSISTENCY
    problems = []
    if KEPT_DELAY not in approved:
        problems.append(f"{KEPT_DELAY} is missing from the kit")
    for base in NAMED_COMPLEX:
        family = [cell for cell in cells if split_name(cell)[0] == base]
        if not family:
            problems.append(f"no {base} cell in the kit")
        problems.extend(f"{cell} was not removed" for cell in family if cell not in removed)
    for label in ("drive 0", "delay cell", "buffer or inverter", "AOI/OAI"):
        if not any(reason.startswith(label) for reason in removed.values()):
            problems.append(f"no cell removed as {label}")
    if problems:
        sys.exit("approved_cells: " + "; ".join(problems))

    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "approved.txt"), "w", encoding="utf-8") as handle:
        handle.writelines(cell + "\n" for cell in approved)
    with open(os.path.join(arguments.folder, "dont_use.txt"), "w", encoding="utf-8") as handle:
        handle.writelines(cell + "\n" for cell in sorted(removed))

    counts = {}
    for reason in removed.values():
        counts[reason] = counts.get(reason, 0) + 1
    for reason in sorted(counts):
        print(f"removed {counts[reason]:3d}  {reason}")
    print(f"approved {len(approved)}, don't-use {len(removed)}, in {arguments.folder}")


if __name__ == "__main__":
    main()
