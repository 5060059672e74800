#!/usr/bin/env python3
"""Check a block's LEF abstract against its final DEF and print its pins by edge and layer."""

import argparse
import re
import sys

from abstract_obstructions import layer_spacing

EPSILON = 0.0005


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no {name} section")
    return match.group(1)


def def_layout(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise SystemExit(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) / units for value in die.groups())

    # PINS
    pins = {}
    for entry in re.split(r"^\s*- ", section(text, "PINS", path), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and use and place):
            raise SystemExit(f"{path}: pin {name} lacks a direction, use or placement")
        if place.group(3) != "N":
            raise SystemExit(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        rects = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            rects.append((layer, (x + int(x0)) / units, (y + int(y0)) / units,
                          (x + int(x1)) / units, (y + int(y1)) / units))
        if not rects:
            raise SystemExit(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "rects": sorted(rects)}

    # SUPPLY-LAYER WIRES
    specials = {}
    for entry in re.split(r"^\s*- ", section(text, "SPECIALNETS", path), flags=re.M)[1:]:
        name = entry.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            if ys[0] == ys[1]:
                rect = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            else:
                rect = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            specials.setdefault(name, []).append((layer, *(value / units for value in rect)))
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section(text, "NETS", path)))
    return die, pins, specials, routed_layers


def lef_macro(path, name):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"{path}: no MACRO {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        pin, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = {"direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "rects": sorted(shapes(pin_body, path))}
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    if not obs:
        raise SystemExit(f"{path}: no OBS")
    return (float(size.group(1)), float(size.group(2))), pins, shapes(obs.group(1), path)


def shapes(body, path):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, *(float(word) for word in words[1:5])))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise SystemExit(f"{path}: {words[0]} shapes are not read")
    return found


def same_rects(first, second):
    return len(first) == len(second) and all(
        a[0] == b[0] and all(abs(p - q) < EPSILON for p, q in zip(a[1:], b[1:])) for a, b in zip(first, second))


def edge_of(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    touching = [edge for edge, hit in (("west", x0 < EPSILON), ("east", x1 > width - EPSILON),
                                       ("south", y0 < EPSILON), ("north", y1 > height - EPSILON)) if hit]
    return touching


def pin_groups(names):
    groups = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        groups.setdefault(base, []).append(name)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="srch")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the whole die")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for the supply layer's spacing")
    parser.add_argument("--table", required=True, help="pin table to write")
    args = parser.parse_args()

    spacing = layer_spacing(args.tech, args.supply_layer)
    die, def_pins, specials, routed_layers = def_layout(args.def_file)
    (width, height), lef_pins, obstructions = lef_macro(args.lef, args.macro)
    faults = []

    # OUTLINE
    if abs(die[0]) > EPSILON or abs(die[1]) > EPSILON:
        faults.append(f"the die does not start at the origin: {die}")
    if abs(width - die[2]) > EPSILON or abs(height - die[3]) > EPSILON:
        faults.append(f"SIZE {width} BY {height} differs from the die {die[2]} by {die[3]}")

    # PINS
    for name, pin in def_pins.items():
        lef = lef_pins.get(name)
        if lef is None:
            faults.append(f"pin {name} of the layout is not in the abstract")
            continue
        for key in ("direction", "use"):
            if lef[key] != pin[key]:
                faults.append(f"pin {name}: {key} {lef[key]} in the abstract, {pin[key]} in the layout")
        if not same_rects(lef["rects"], pin["rects"]):
            faults.append(f"pin {name}: its shapes in the abstract differ from the layout")
    for name in lef_pins:
        if name not in def_pins:
            faults.append(f"pin {name} of the abstract is not in the layout")

    # SIGNAL LAYERS
    for layer in args.blocked:
        if not any(rect[0] == layer and rect[1] < EPSILON and rect[2] < EPSILON and rect[3] > width - EPSILON
                   and rect[4] > height - EPSILON for rect in obstructions):
            faults.append(f"{layer} is not blocked over the whole die")

    # SUPPLY LAYER
    supply = args.supply_layer
    straps = [rect for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")
              for rect in pin["rects"] if rect[0] == supply]
    if not straps:
        faults.append(f"no supply pin on {supply}")
    signal_on_supply = [name for name, pin in lef_pins.items()
                        if pin["use"] not in ("POWER", "GROUND") and any(rect[0] == supply for rect in pin["rects"])]
    if signal_on_supply:
        faults.append(f"signal pins on {supply}: {' '.join(signal_on_supply)}")
    if supply in routed_layers:
        faults.append(f"signal nets of the layout are routed on {supply}")
    for net, rects in specials.items():
        for rect in rects:
            if rect[0] != supply:
                continue
            pin = lef_pins.get(net)
            inside = pin and any(strap[0] == supply and strap[1] - EPSILON <= rect[1] and strap[2] - EPSILON <= rect[2]
                                 and rect[3] <= strap[3] + EPSILON and rect[4] <= strap[4] + EPSILON
                                 for strap in pin["rects"])
            if not inside:
                faults.append(f"{supply} wire of {net} at ({rect[1]}, {rect[2]}) is outside the pins of {net}")
    blocked = sorted((rect[2], rect[4]) for rect in obstructions if rect[0] == supply)
    for rect in obstructions:
        if rect[0] == supply and (rect[1] > EPSILON or rect[3] < width - EPSILON):
            faults.append(f"{supply} obstruction at ({rect[1]}, {rect[2]}) does not span the die")
        for strap in straps:
            if rect[0] == supply and rect[2] < strap[4] + spacing - EPSILON and strap[2] - spacing + EPSILON < rect[4]:
                faults.append(f"{supply} obstruction {rect[2]} to {rect[4]} lies within spacing of the strap at {strap[2]}")
    bands = [(strap[2] - spacing, strap[4] + spacing) for strap in straps]
    free = []
    covered = 0.0
    for low, high in blocked:
        if low > covered + EPSILON:
            free.append((covered, low))
        covered = max(covered, high)
    if covered < height - EPSILON:
        free.append((covered, height))
    for low, high in free:
        if not any(band[0] - EPSILON <= low and high <= band[1] + EPSILON for band in bands):
            faults.append(f"{supply} is open from {low:.3f} to {high:.3f} um, away from any strap")

    # PIN TABLE
    rows = {}
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            faults.append(f"pin {name} has {len(pin['rects'])} shapes")
            continue
        rect = pin["rects"][0]
        edges = edge_of(rect, width, height)
        if len(edges) != 1:
            faults.append(f"pin {name} touches {edges or 'no edge'} of the die")
            continue
        along = (rect[1] + rect[3]) / 2 if edges[0] in ("north", "south") else (rect[2] + rect[4]) / 2
        rows.setdefault((edges[0], rect[0]), []).append((name, along, pin["direction"]))
    lines = []
    for (edge, layer), pins in sorted(rows.items()):
        for base, names in sorted(pin_groups([pin[0] for pin in pins]).items()):
            positions = [pin[1] for pin in pins if pin[0] in names]
            direction = next(pin[2] for pin in pins if pin[0] in names)
            label = base if len(names) == 1 and names[0] == base else f"{base}[{len(names) - 1}:0]"
            lines.append(f"{edge:6} {layer:5} {direction:6} {label:16} {min(positions):9.2f} {max(positions):9.2f}")
    for name in ("VPWR", "VGND"):
        pin = lef_pins.get(name)
        if pin:
            ys = [(rect[2] + rect[4]) / 2 for rect in pin["rects"]]
            lines.append(f"{'core':6} {supply:5} {pin['direction']:6} {name:16} {min(ys):9.2f} {max(ys):9.2f} "
                         f"{len(ys)} straps, x {pin['rects'][0][1]:.2f} to {pin['rects'][0][3]:.2f}")
    with open(args.table, "w") as table:
        table.write("edge   layer dir    pin              first(um) last(um)\n")
        table.write("\n".join(lines) + "\n")

    for fault in faults:
        print(f"FAIL {fault}")
    signal_count = sum(1 for pin in lef_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"{args.lef}: {len(faults)} faults; {signal_count} signal pins and {len(straps)} {supply} straps "
          f"against {args.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
