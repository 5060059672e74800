import argparse
import re

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [
    ("u_input", 0xd62728),
    ("u_sample_buffer", 0xff7f0e),
    ("u_forward", 0x000000),
    ("u_correlator", 0x1f77b4),
    ("u_lane", 0x1f77b4),
    ("u_code_gen", 0x17becf),
    ("u_sequencer", 0x9467bd),
    ("u_sttd", 0x2ca02c),
    ("u_energy", 0xbcbd22),
    ("u_detector", 0x8c564b),
    ("u_report", 0xe377c2),
    ("u_reg_port", 0x7f7f7f),
    ("u_registers", 0x7f7f7f),
]
OTHER_COLOUR = 0xb0b0b0
MACRO_COLOUR = 0x404040
PIN_COLOUR = 0xff0000


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = re.findall(
        r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pin_places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins)
    return units, die, placed, pin_places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, placed, pin_places = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("srch")
    die_layer = layout.layer(db.LayerInfo(1, 0, "die"))
    macro_layer = layout.layer(db.LayerInfo(2, 0, "macro"))
    other_layer = layout.layer(db.LayerInfo(3, 0, "other"))
    pin_layer = layout.layer(db.LayerInfo(4, 0, "pin"))
    unit_layers = {}
    for index, (prefix, colour) in enumerate(UNIT_COLOURS):
        unit_layers[prefix] = layout.layer(db.LayerInfo(10 + index, 0, prefix))

    top.shapes(die_layer).insert(db.Box(*die))
    for name, master, x, y, orient in placed:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if "tapvpwrvgnd" in master:
            continue
        if width * height > 1000:
            layer = macro_layer
        else:
            layer = other_layer
            for prefix in unit_layers:
                if name.startswith(prefix + ".") or f".{prefix}." in name:
                    layer = unit_layers[prefix]
                    break
        top.shapes(layer).insert(box)
    pin_size = round(12 * units)
    for x, y in pin_places:
        top.shapes(pin_layer).insert(db.Box(int(x) - pin_size, int(y) - pin_size, int(x) + pin_size, int(y) + pin_size))

    path = args.out + ".oas"
    layout.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.clear_layers()
    colours = {die_layer: (0x000000, False), macro_layer: (MACRO_COLOUR, True),
               other_layer: (OTHER_COLOUR, True), pin_layer: (PIN_COLOUR, True)}
    for prefix, colour in UNIT_COLOURS:
        colours[unit_layers[prefix]] = (colour, True)
    for layer_index, (colour, filled) in colours.items():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.transparent = not filled
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
