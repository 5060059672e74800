#!/usr/bin/env python3
"""Open the supply layer of a LEF abstract along its supply straps."""

import argparse
import re
import sys


def layer_spacing(tech_path, layer):
    text = open(tech_path).read()
    match = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{tech_path}: no layer {layer}")
    body = "\n".join(line.split("#")[0] for line in match.group(1).splitlines())
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if plain:
        return float(plain.group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+0\s+([\d.]+)", body, re.S)
    if table:
        return float(table.group(1))
    raise SystemExit(f"{tech_path}: no spacing for {layer}")


def pin_rects(text, layer):
    """{pin: (use, [(x0, y0, x1, y1)])} of the shapes on the layer."""
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        rects = []
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                rects.append(tuple(float(word) for word in words[1:5]))
        if rects:
            found[name] = (use.group(1) if use else "SIGNAL", rects)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--layer", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise SystemExit(f"{args.lef}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    spacing = layer_spacing(args.tech, args.layer)

    # SUPPLY BANDS
    # The abstract blocks the supply layer over the whole die, straps
    # included, so a chip could not join them. Each strap gets a band across
    # the full width, widened by the layer's spacing, and only the rest stays
    # blocked.
    pins = pin_rects(text, args.layer)
    signals = [name for name, (use, rects) in pins.items() if use not in ("POWER", "GROUND")]
    if signals:
        raise SystemExit(f"{args.lef}: signal pins on {args.layer}: {' '.join(signals)}")
    bands = []
    for use, rects in pins.values():
        for x0, y0, x1, y1 in rects:
            if x1 - x0 < y1 - y0:
                raise SystemExit(f"{args.lef}: supply shape on {args.layer} at ({x0}, {y0}) is not a horizontal strap")
            bands.append((max(0.0, y0 - spacing), min(height, y1 + spacing)))
    if not bands:
        raise SystemExit(f"{args.lef}: no supply pin on {args.layer}")
    bands.sort()
    merged = [list(bands[0])]
    for low, high in bands[1:]:
        if low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])

    # OBSTRUCTION BETWEEN THE BANDS
    rects = []
    bottom = 0.0
    for low, high in merged:
        if low > bottom:
            rects.append((0.0, bottom, width, low))
        bottom = high
    if bottom < height:
        rects.append((0.0, bottom, width, height))

    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", text, re.S | re.M)
    if not obs:
        raise SystemExit(f"{args.lef}: no OBS")
    groups = re.split(r"(?=^    LAYER )", obs.group(1), flags=re.M)
    kept = [group for group in groups if not re.match(rf"^    LAYER {re.escape(args.layer)} ;", group)]
    if len(kept) != len(groups) - 1:
        raise SystemExit(f"{args.lef}: expected one obstruction on {args.layer}")
    layer_text = f"    LAYER {args.layer} ;\n" + "".join(
        f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in rects)
    body = "".join(kept).rstrip("\n") + "\n" + layer_text
    text = text[:obs.start(1)] + body + text[obs.end(1):]
    open(args.out, "w").write(text)
    print(f"{args.out}: {args.layer} open along {len(merged)} supply bands, {len(rects)} obstruction rectangles between them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
