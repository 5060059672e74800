#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 1.5     # percentage points
ASPECT_TOLERANCE = 0.15
INSET_RANGE = (30.0, 50.0)      # um from the core edge
BAND_RANGE = (340.0, 460.0)     # um between the macro rows
GRID_TOLERANCE = 0.01           # um off the macro top-edge grid


PENDING_PREFIX = "floorplan_"


class Failure(Exception):
    pass


def read_pending(path):
    keys = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key = text.split()[0]
        if key.startswith(PENDING_PREFIX):
            keys.add(key)
    return keys


# CONFIGURATION
def read_config(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"export\s+([A-Z0-9_]+)\s*\??=\s*(.*)", text)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings:
        raise Failure(f"setting {name} is missing")
    return settings[name]


# LEF
def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                outputs[macro] = set()
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1 and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


# DEF
def def_sections(path):
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not match:
        raise Failure(f"{path}: no UNITS line")
    units = int(match.group(1))
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        sections[name] = found.group(1) if found else ""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise Failure(f"{path}: no DIEAREA")
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Failure(f"{path}: no ROW lines")
    return units, [int(value) for value in die.groups()], rows, sections


def statements(section, path, name):
    items = []
    for chunk in section.split(";"):
        text = " ".join(chunk.split())
        if text:
            if not text.startswith("- ") and not text.startswith("+ "):
                raise Failure(f"{path}: unparsed {name} entry: {text[:80]}")
            items.append(text)
    return items


def components(section, path):
    placed = {}
    for item in statements(section, path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|FIRM|UNPLACED)"
                         r"(?: \( (-?\d+) (-?\d+) \) (\S+))?)?( \+ HALO .*| \+ WEIGHT \d+)*$", item)
        if not match:
            raise Failure(f"{path}: unparsed component: {item[:100]}")
        name, master, status, x, y, orient = match.groups()[:6]
        placed[unescape(name)] = (master, status, int(x) if x else None, int(y) if y else None, orient)
    return placed


def pins(section, path):
    found = {}
    current = None
    for item in statements(section, path, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", item)
        if not match:
            raise Failure(f"{path}: unparsed pin: {item[:100]}")
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        special = "+ SPECIAL" in rest
        current = unescape(name)
        found[current] = (layers, (int(place.group(1)), int(place.group(2))) if place else None, special)
    return found


def nets(section, path):
    connections = {}
    for item in statements(section, path, "NETS"):
        match = re.match(r"- (\S+)((?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*)(.*)$", item)
        if not match:
            raise Failure(f"{path}: unparsed net: {item[:100]}")
        name, pins_text, rest = match.groups()
        if re.search(r"\b(li1|met5)\b", rest):
            raise Failure(f"net {unescape(name)} is routed on li1 or met5")
        connections[unescape(name)] = [(unescape(inst), pin) for inst, pin in
                                       re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", pins_text)]
    return connections


def unescape(name):
    return name.replace("\\", "")


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--chains", help="chain order file, default the one of global placement")
    args = parser.parse_args()

    build = Path(args.build)
    chains = Path(args.chains) if args.chains else build / "global_place/scan_chains.txt"
    misses = []

    # A miss whose key stands in the open-items list is reported and does not
    # fail, but a listed key that no longer misses does.
    pending = set()
    missed_keys = set()

    def expect(key, condition, message):
        listed = f"{PENDING_PREFIX}{key}" in pending
        print(("ok   " if condition else "OPEN " if listed else "MISS ") + message)
        if not condition:
            missed_keys.add(key)
            if not listed:
                misses.append(message)

    for path in [args.config, args.pending, *args.lef, build / "scan/srch.def", build / args.stage / "srch.def",
                 chains, *sorted(Path("flow").glob("*.tcl"))]:
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
    pending.update(read_pending(Path(args.pending)))

    settings = read_config(args.config)
    sizes, outputs = read_lef(args.lef)

    # Utilization of the scan netlist before taps and buffering
    units, die, rows, scan = def_sections(build / "scan/srch.def")
    scan_cells = components(scan["COMPONENTS"], build / "scan/srch.def")
    tap = setting(settings, "TAP_CELL")
    area = 0.0
    for name, (master, *_rest) in scan_cells.items():
        if master == tap or name == "scan_data_tie":
            continue
        if master not in sizes:
            raise Failure(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
    core = core_box(rows, sizes[tap][1], units)
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    utilization = 100.0 * area / (core_width * core_height)
    target = float(setting(settings, "CORE_UTILIZATION"))
    expect("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"utilization {utilization:.1f}% at the floorplan, target {target:.0f}%")
    aspect = core_width / core_height
    expect("aspect", abs(aspect - float(setting(settings, "CORE_ASPECT"))) <= ASPECT_TOLERANCE,
           f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.2f} west to east")

    # Placed design
    placed_path = build / args.stage / "srch.def"
    units, die, rows, placed = def_sections(placed_path)
    cells = components(placed["COMPONENTS"], placed_path)
    ports = pins(placed["PINS"], placed_path)
    connections = nets(placed["NETS"], placed_path)
    um = lambda value: value / units

    # Macros: rows, orientation, insets, spacing, grid
    macro_master = setting(settings, "MACRO_MASTER")
    macro_width, macro_height = sizes[macro_master]
    macros = {name: cell for name, cell in cells.items() if cell[0] == macro_master}
    expect("macro_count", len(macros) == 7, f"{len(macros)} instances of {macro_master}")
    rows_wanted = {"north": setting(settings, "MACRO_NORTH").split(),
                   "south": setting(settings, "MACRO_SOUTH").split()}
    boxes = {}
    for row, items in rows_wanted.items():
        for item in items:
            role, orient = item.split(":")
            owners = [name for name in macros if role in re.findall(r"[A-Za-z0-9]+", name)]
            if len(owners) != 1:
                expect("macro_role", False, f"macro {role}: {len(owners)} instances carry the name")
                continue
            master, status, x, y, placed_orient = macros[owners[0]]
            def_orient = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}[orient]
            expect("macro_orientation", placed_orient == def_orient and status in ("FIXED", "FIRM", "PLACED"),
                   f"macro {role} placed {status} {placed_orient}, wanted {def_orient}")
            boxes[role] = (row, um(x), um(y), um(x) + macro_width, um(y) + macro_height)
    if len(boxes) == 7:
        core_llx, core_lly, core_urx, core_ury = (um(value) for value in core)
        inset = float(setting(settings, "MACRO_EDGE_INSET"))
        grid = float(setting(settings, "MACRO_GRID"))
        offset = float(setting(settings, "MACRO_GRID_OFFSET"))
        spacing = float(setting(settings, "MACRO_SPACING"))
        for role, (row, x1, y1, x2, y2) in boxes.items():
            edge = core_ury - y2 if row == "north" else y1 - core_lly
            expect("macro_inset", INSET_RANGE[0] <= edge <= INSET_RANGE[1], f"macro {role} {edge:.1f} um inside the {row} edge")
            off_grid = (y2 - offset) % grid
            off_grid = min(off_grid, grid - off_grid)
            expect("macro_grid", off_grid <= GRID_TOLERANCE, f"macro {role} top edge {y2:.2f} um on the {grid} um grid +{offset}")
        for row, items in rows_wanted.items():
            roles = [item.split(":")[0] for item in items]
            west = boxes[roles[0]][1] - core_llx
            expect("macro_west", INSET_RANGE[0] <= west <= INSET_RANGE[1], f"macro {roles[0]} {west:.1f} um from the west edge")
            expect("macro_row", len({round(boxes[role][2], 3) for role in roles}) == 1, f"{row} row macros share one y")
            ordered = sorted(roles, key=lambda role: boxes[role][1])
            expect("macro_order", ordered == roles, f"{row} row order {' '.join(ordered)}")
            for left, right in zip(ordered, ordered[1:]):
                gap = boxes[right][1] - boxes[left][3]
                expect("macro_spacing", gap >= spacing - 0.01, f"{gap:.1f} um between {left} and {right}")
        band = min(boxes[item.split(":")[0]][2] for item in rows_wanted["north"]) - \
            max(boxes[item.split(":")[0]][4] for item in rows_wanted["south"])
        expect("band", BAND_RANGE[0] <= band <= BAND_RANGE[1], f"logic band {band:.1f} um between the rows")

        # Keep-outs: halos free of cells, soft blockages over the channels
        halo = float(setting(settings, "MACRO_HALO"))
        intruders = 0
        for name, (master, status, x, y, orient) in cells.items():
            if master == macro_master or x is None:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cx1, cy1 = um(x), um(y)
            cx2, cy2 = cx1 + width, cy1 + height
            for row, x1, y1, x2, y2 in boxes.values():
                if cx1 < x2 + halo - 0.001 and cx2 > x1 - halo + 0.001 and cy1 < y2 + halo - 0.001 and cy2 > y1 - halo + 0.001:
                    intruders += 1
                    break
        expect("halo", intruders == 0, f"{intruders} cells inside a macro or its {halo} um halo")
        soft = [tuple(um(int(value)) for value in box) for box in
                re.findall(r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", placed["BLOCKAGES"])]
        for row, items in rows_wanted.items():
            roles = [item.split(":")[0] for item in items]
            for left, right in zip(roles[1:], roles[2:]):
                covered = any(abs(box[0] - boxes[left][3]) < 0.01 and abs(box[2] - boxes[right][1]) < 0.01 for box in soft)
                expect("channels", covered, f"soft blockage over the channel between {left} and {right}")

    # Pins by prefix
    die_llx, die_lly, die_urx, die_ury = die
    sides = {"west": setting(settings, "PINS_WEST").split(), "east": setting(settings, "PINS_EAST").split(),
             "north": setting(settings, "PINS_NORTH").split(),
             "south": setting(settings, "PINS_SOUTH").split() + [setting(settings, "PIN_CENTRE_SOUTH")]}
    wrong = []
    for name, (layers, place, special) in ports.items():
        if special:
            expect("supply_pins", set(layers) <= {"met5"}, f"supply pin {name} on {','.join(sorted(set(layers)))}")
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        side = ("west" if x <= die_llx + 1000 else "east" if x >= die_urx - 1000 else
                "south" if y <= die_lly + 1000 else "north" if y >= die_ury - 1000 else "inside")
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if wanted != [side]:
            wrong.append(f"{name} on {side}, wanted {'/'.join(wanted) or 'none'}")
        if set(layers) & {"li1", "met5"}:
            wrong.append(f"{name} on {','.join(layers)}")
    for item in wrong[:10]:
        print("     " + item)
    expect("pin_sides", not wrong, f"{len(ports)} pins on their sides ({len(wrong)} wrong)")
    clock = ports.get(setting(settings, "PIN_CENTRE_SOUTH"))
    if clock and clock[1]:
        centre = (die_llx + die_urx) / 2
        expect("clock_pin", abs(clock[1][0] - centre) <= 0.05 * (die_urx - die_llx), f"clock pin at {um(clock[1][0]):.1f} um, centre {um(centre):.1f}")
    else:
        expect("clock_pin", False, "clock pin placed")

    # Scan chains
    check_chains(chains, settings, cells, connections, outputs, expect)

    # Routing layers in the settings and scripts
    expect("layers", setting(settings, "MIN_ROUTING_LAYER") == "met1", "lowest signal layer met1")
    expect("layers", setting(settings, "MAX_ROUTING_LAYER") == "met4", "highest signal layer met4")
    expect("layers", setting(settings, "MIN_CLOCK_LAYER") not in ("li1", "met5"), "clock layers within met1 to met4")
    layer_lines = [line for path in sorted(Path("flow").glob("*.tcl")) for line in path.read_text().splitlines()
                   if "set_routing_layers" in line or "-signal" in line]
    expect("layers", layer_lines and all("li1" not in line and "met5" not in line for line in layer_lines),
           "flow scripts set no signal routing on li1 or met5")
    supply_layers = set(re.findall(r"\+ (?:ROUTED|NEW|SHAPE \S+)? ?(\S+) \d+", placed["SPECIALNETS"]))
    expect("layers", "li1" not in " ".join(supply_layers), "no supply wiring on li1")

    for key in sorted(pending):
        if key[len(PENDING_PREFIX):] not in missed_keys:
            print(f"MISS open item {key} no longer misses: remove its row")
            misses.append(key)
    print(f"{len(misses)} misses")
    return 1 if misses else 0


def core_box(rows, row_height, units):
    xs, ys, xe, ye = [], [], [], []
    for x, y, site, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        xs.append(x)
        ys.append(y)
        xe.append(x + count_x * step_x)
        ye.append(y + round(row_height * units))
    return min(xs), min(ys), max(xe), max(ye)


def check_chains(path, settings, cells, connections, outputs, expect):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2), "count": int(header.group(3)),
                           "in": header.group(4), "out": header.group(5), "flops": []})
        elif re.fullmatch(r"  \S+", line) and chains:
            chains[-1]["flops"].append(unescape(line.strip()))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    core_chains = int(setting(settings, "SCAN_CHAINS_CORE"))
    limit = int(setting(settings, "SCAN_CHAIN_MAX"))
    expect("chain_count", len(chains) == core_chains + 1, f"{len(chains)} scan chains")
    sync = setting(settings, "SYNC_FIRST_STAGE")

    driver_of = {}
    for net, members in connections.items():
        for inst, pin in members:
            master = "PIN" if inst == "PIN" else cells.get(inst, ("?",))[0]
            if inst == "PIN" or pin in outputs.get(master, set()):
                driver_of[net] = (inst, pin)
    net_of = {}
    for net, members in connections.items():
        for member in members:
            net_of[member] = net

    def source(inst, pin):
        # Follows buffers and inverters back to the pin or flop that drives an
        # input, and tells whether the inversions cancel.
        inverted = False
        for _ in range(256):
            net = net_of.get((inst, pin))
            if net is None or net not in driver_of:
                return None
            inst, pin = driver_of[net]
            if inst == "PIN":
                return ("PIN", pin, inverted)
            master = cells[inst][0]
            if re.search(r"__(buf|clkbuf|bufbuf|dlygate4sd3|dlymetal6s2s|clkdlybuf4s\d+)_\d+$", master):
                pin = "A"
                continue
            if re.search(r"__(inv|clkinv|bufinv)_\d+$", master):
                inverted = not inverted
                pin = "A"
                continue
            return (inst, pin, inverted)
        return None

    listed = set()
    for index, chain in enumerate(chains):
        wanted_clock = setting(settings, "SCAN_CLOCK_CORE") if index < core_chains else setting(settings, "SCAN_CLOCK_REG")
        expect("chain_clock", chain["index"] == index and chain["clock"] == wanted_clock,
               f"chain {chain['index']} on {chain['clock']}, wanted {wanted_clock}")
        expect("chain_count", 0 < len(chain["flops"]) == chain["count"],
               f"chain {index}: {len(chain['flops'])} flops listed, {chain['count']} in its header")
        expect("chain_length", len(chain["flops"]) <= limit, f"chain {index}: {len(chain['flops'])} flops, at most {limit}")
        expect("chain_end", not fnmatch.fnmatchcase(chain["flops"][-1], sync), f"chain {index} ends on {chain['flops'][-1]}")
        broken = 0
        previous = ("PIN", chain["in"], False)
        for flop in chain["flops"]:
            if flop not in cells or "__sdf" not in cells[flop][0] and "__sedf" not in cells[flop][0]:
                broken += 1
                continue
            if source(flop, "SCD") != previous:
                broken += 1
                print(f"     {flop}/SCD is driven from {source(flop, 'SCD')}, not {previous}")
            previous = (flop, "Q", False)
        if source("PIN", chain["out"]) != previous:
            broken += 1
            print(f"     {chain['out']} is driven from {source('PIN', chain['out'])}, not {previous}")
        listed.update(chain["flops"])
        expect("chain_links", broken == 0, f"chain {index}: {broken} links not from the previous flop")
    scan_flops = {name for name, cell in cells.items() if "__sdf" in cell[0] or "__sedf" in cell[0]}
    expect("chain_cover", scan_flops == listed, f"{len(scan_flops)} scan flops, {len(listed)} in chains")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
