#!/usr/bin/env python3
# ============================================================================
# spare_picture.py    spare cells of a layout, used and free, as a PNG
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="spare cells of a DEF, used and free, as a PNG")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="spare map: patch cell, spare, role; one a line")
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=800)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split()
            if len(words) >= 2 and not line.startswith("#"):
                used.add(words[1])

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "cell", "macro", "free", "used"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    counts = {"free": 0, "used": 0}
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
        name = name.replace("\\", "")
        if name.startswith("spare_"):
            kind = "used" if name in used else "free"
            counts[kind] += 1
        else:
            kind = "macro" if width > 5 and height > 5 else "cell"
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.load_layout_from = None
    index = view.show_layout(layout, False)
    colours = {"die": 0x808080, "cell": 0x404040, "macro": 0x606060, "free": 0x3080ff, "used": 0xff3030}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer = name_number = list(layers).index(name) + 1
        properties.source_datatype = 0
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name in ("free", "used", "cell") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = args.size
    height = int(args.size * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, width, height)
    print(f"spare_picture: {counts['used']} used and {counts['free']} free spares drawn in {args.png}")


if __name__ == "__main__":
    main()
