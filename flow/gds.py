import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
VIA_PREFIX = "VIA_"


def def_signal_vias(path):
    """Via placements in the routing of the DEF's signal nets."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no NETS section")
    count = 0
    for token in re.findall(r"\)\s+([A-Za-z_][\w\[\]$.]*)", match.group(1)):
        if token not in ("NEW", "RECT", "MASK", "VIRTUAL"):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # DEF WITH LEF ABSTRACTS REPLACED
    # The technology's LEF paths count from the DEF's folder, so the LEF files
    # are given here by full path, or the signal vias are lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # The SRAM LEF names no FOREIGN cell, so every macro is taken from the
    # cell layouts by its name and none from its LEF abstract.
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no top cell {args.top}")

    missing = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            missing.append(cell.name)
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # PINS
    # Pin shapes are copied to the drawing layer, so that wires of the next
    # level reach the metal itself.
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        top.shapes(drawing).insert(shapes)
        copied += shapes.size()

    # VIA COUNT
    expected = def_signal_vias(args.def_file)
    placed = 0
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith(VIA_PREFIX):
            placed += instance.size()
    print(f"gds: {copied} pin shapes copied, {placed} via instances for {expected} vias in the signal routing")
    if expected == 0 or placed < expected:
        print("gds: FAIL signal vias are missing from the layout")
        return 1

    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
