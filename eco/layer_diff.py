#!/usr/bin/env python3
# ============================================================================
# layer_diff.py    layers whose shapes differ between two layouts
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("layer_diff: ERROR the klayout Python module is not installed", file=sys.stderr)
    sys.exit(2)

PURPOSES = {"drawing": "", "pin": ".pin", "label": ".label", "net": ".net", "blockage": ".blockage"}


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------
def kit_names(properties, technology):
    """Names by (layer, datatype): the layer table first, then the technology's stream map."""
    names = {}
    for node in ElementTree.parse(properties).iter("properties"):
        match = re.match(r"(\d+)/(\d+)@", node.findtext("source") or "")
        words = (node.findtext("name") or "").split()[3:]
        if not match or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = " ".join(words[:-1]) + PURPOSES[words[-1].lower()]
        else:
            name = " ".join(words)
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
    for node in ElementTree.parse(technology).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", node.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise LayoutError(f"no layer names in {properties} or {technology}")
    return names


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def used_vias(path):
    with open(path) as handle:
        text = handle.read()
    names = set()
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        end = text.find(f"\nEND {section}", start)
        if start >= 0:
            names.update(re.findall(r"\) ([A-Za-z_][\w.\-\[\]]*)", text[start:end]))
    return names - {"RECT", "NEW", "MASK", "VIRTUAL"}


def defined_vias(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        names.update(re.findall(r"^\s*VIA\s+(\S+)", text, re.MULTILINE))
        vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
        if vias:
            names.update(re.findall(r"^\s*-\s+(\S+)", vias.group(1), re.MULTILINE))
    return names


def read_layout(path, lefs):
    if not os.path.isfile(path):
        raise LayoutError(f"{path} does not exist")
    options = db.LoadLayoutOptions()
    is_def = path.endswith((".def", ".def.gz"))
    if is_def:
        if not lefs:
            raise LayoutError(f"{path} is a DEF, and no LEF was given")
        for lef in lefs:
            if not os.path.isfile(lef):
                raise LayoutError(f"LEF {lef} does not exist")
        # Every via must be defined by a given LEF or by the DEF itself, or
        # the reader drops its shapes with nothing but a warning.
        missing = used_vias(path) - defined_vias(lefs + [path])
        if missing:
            raise LayoutError(f"{path}: {len(missing)} vias are defined nowhere, first {sorted(missing)[0]}")
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.read_lef_with_def = False
        config.produce_routing = True
        config.produce_special_routing = True
        config.produce_via_geometry = True
        config.produce_pins = True
        config.produce_lef_pins = True
        config.produce_fills = True
        config.produce_labels = False
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise LayoutError(f"{path} cannot be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayoutError(f"{path} has {len(tops)} top cells")
    if not list(layout.layer_indexes()):
        raise LayoutError(f"{path} has no layers")
    return layout, is_def


def lef_layers(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*LAYER\s+(\S+)\s*$", handle.read(), re.MULTILINE))
    return names


def layer_key(layout, index, is_def, names, path):
    info = layout.get_info(index)
    if is_def:
        if info.name.split(".")[0] not in names:
            raise LayoutError(f"{path}: layer {info} is not a layer of the LEF files")
        return info.name
    # A layer outside the kit's table, such as a macro's own, is compared
    # all the same and named by its number and datatype alone.
    number = f"{info.layer}/{info.datatype}"
    name = names.get((info.layer, info.datatype))
    return f"{name} ({number})" if name else number


def layers_by_key(layout, is_def, names, path):
    found = {}
    for index in layout.layer_indexes():
        found.setdefault(layer_key(layout, index, is_def, names, path), []).append(index)
    return found


def texts(layout, indexes):
    """Texts in microns, searched only where some cell holds one."""
    found = set()
    for index in indexes:
        if not any(any(True for _ in cell.shapes(index).each(db.Shapes.STexts)) for cell in layout.each_cell()):
            continue
        iterator = layout.top_cell().begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found.add((text.string, round(text.x * layout.dbu, 6), round(text.y * layout.dbu, 6)))
            iterator.next()
    return found


def xor_area(first, first_indexes, second, second_indexes, threads):
    """Area of the XOR in square microns, computed in tiles on the finer unit."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = min(first.dbu, second.dbu)
    processor.tile_size(20, 20)
    names = []
    for side, layout, indexes in (("a", first, first_indexes), ("b", second, second_indexes)):
        for number, index in enumerate(indexes):
            names.append(f"{side}{number}")
            processor.input(names[-1], layout.top_cell().begin_shapes_rec(index))
        if not indexes:
            names.append(f"{side}0")
            processor.input(names[-1], db.Region())
    result = db.Region()
    processor.output("result", result)
    side_a = " + ".join(name for name in names if name[0] == "a")
    side_b = " + ".join(name for name in names if name[0] == "b")
    processor.queue(f"_output(result, ({side_a}) ^ ({side_b}))")
    processor.execute("layer XOR")
    return result.area() * processor.dbu * processor.dbu


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Report the layers whose shapes differ between two layouts.")
    parser.add_argument("first", help="GDS or DEF")
    parser.add_argument("second", help="GDS or DEF of the same design")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then cell and macro LEFs")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout")
    parser.add_argument("--technology", default=os.path.join(kit, "asap7.lyt"))
    parser.add_argument("--properties", default=os.path.join(kit, "asap7.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        names = kit_names(args.properties, args.technology)
        first, first_def = read_layout(args.first, args.lef)
        second, second_def = read_layout(args.second, args.lef)
        if first_def != second_def:
            raise LayoutError("one input is a DEF and the other a GDS")
        if first.top_cell().name != second.top_cell().name:
            raise LayoutError(f"top cells {first.top_cell().name} and {second.top_cell().name} differ")
        if first_def:
            names = lef_layers(args.lef)
        before = layers_by_key(first, first_def, names, args.first)
        after = layers_by_key(second, second_def, names, args.second)
    except (LayoutError, OSError, ElementTree.ParseError) as error:
        print(f"layer_diff: ERROR {error}", file=sys.stderr)
        return 2

    differing = []
    keys = sorted(set(before) | set(after))
    print(f"{'layer':<24} {'XOR um2':>12} {'texts':>6}  result")
    for key in keys:
        area = xor_area(first, before.get(key, []), second, after.get(key, []), args.threads)
        text_changes = len(texts(first, before.get(key, [])) ^ texts(second, after.get(key, [])))
        differs = area > 0 or text_changes > 0
        print(f"{key:<24} {area:>12.6f} {text_changes:>6}  {'differs' if differs else 'same'}")
        if differs:
            differing.append(key.split(" (")[0])
    print(f"layers compared: {len(keys)}")
    print("differing layers: " + (" ".join(dict.fromkeys(differing)) if differing else "none"))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
