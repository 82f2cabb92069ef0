#!/usr/bin/env python3
# ============================================================================
# held_route.py    held wiring as special nets, and the splice back
# ============================================================================

import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "NEW ")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS",
          "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP", "ARRAY"}


class Technology:
    def __init__(self):
        self.width = {}
        self.kind = {}
        self.via_layers = {}

    def read_lef(self, path, microns):
        text = re.sub(r'"[^"]*"', '""', open(path).read())
        tokens = re.sub(r"#[^\n]*", "", text).split()
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "END":
                index += 2
                continue
            if token not in BLOCKS:
                index = tokens.index(";", index) + 1
                continue
            head = token if token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE",
                                      "CORRECTIONTABLE", "IRDROP") else tokens[index + 1]
            index += 1 if head == token else 2
            statements = []
            while tokens[index:index + 2] != ["END", head]:
                end = tokens.index(";", index)
                statements.append(tokens[index:end])
                index = end + 1
            index += 2
            if token == "LAYER":
                self.read_layer(path, head, statements, microns)
            elif token == "VIA":
                self.via_layers[head] = [statement[-1] for statement in statements
                                         if statement and statement[-2:-1] == ["LAYER"]]

    def read_layer(self, path, name, statements, microns):
        for statement in statements:
            if not statement:
                continue
            if statement[0] == "TYPE":
                self.kind[name] = statement[1]
            elif statement[0] == "WIDTH" and len(statement) == 2 and name not in self.width:
                self.width[name] = round(float(statement[1]) * microns)
            elif statement[0] == "WIREEXTENSION":
                raise DefError(f"{path}: layer {name} has a WIREEXTENSION, which is not handled")


# ----------------------------------------------------------------------------
# DEF sections and net blocks
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.microns = None
        self.sections = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.microns = int(words[3])
            elif len(words) == 3 and words[2] == ";" and words[0] in ("VIAS", "NONDEFAULTRULES",
                                                                      "SPECIALNETS", "NETS"):
                self.sections[words[0]] = [number, None]
            elif len(words) == 2 and words[0] == "END" and words[1] in self.sections:
                self.sections[words[1]][1] = number
        if self.microns is None:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
        if "NETS" not in self.sections or self.sections["NETS"][1] is None:
            raise DefError(f"{path}: no NETS section")
        for name, (start, end) in self.sections.items():
            if end is None:
                raise DefError(f"{path}: {name} section has no END")

    def blocks(self, section):
        """Yield (name, first line, line after the block) for each entry of a section."""
        start, end = self.sections[section]
        number = start + 1
        while number < end:
            words = self.lines[number].split()
            if not words:
                number += 1
                continue
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"{self.path}:{number + 1}: expected a net entry in {section}")
            first = number
            while not self.lines[number].rstrip().endswith(";"):
                number += 1
                if number >= end:
                    raise DefError(f"{self.path}:{first + 1}: entry {words[1]} has no closing semicolon")
            number += 1
            yield words[1], first, number

    def count(self, section):
        return int(self.lines[self.sections[section][0]].split()[1])

    def vias(self, technology):
        """Layers of the vias that the VIAS section defines."""
        if "VIAS" not in self.sections:
            return
        start, end = self.sections["VIAS"]
        text = " ".join(self.lines[start + 1:end])
        for entry in text.split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-":
                raise DefError(f"{self.path}: unreadable VIAS entry: {entry.strip()[:60]}")
            layers = []
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers = words[index + 1:index + 4]
                    break
                if word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    layers.append(words[index + 1])
            technology.via_layers[words[1]] = sorted(set(layers), key=layers.index)

    def rules(self):
        """Layer widths of the nondefault rules."""
        found = {}
        if "NONDEFAULTRULES" not in self.sections:
            return found
        start, end = self.sections["NONDEFAULTRULES"]
        text = " ".join(self.lines[start + 1:end])
        for entry in text.split(";"):
            words = entry.split()
            if not words:
                continue
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index - 1] == "+":
                    layer = words[index + 1]
                    if words[index + 2] != "WIDTH":
                        raise DefError(f"{self.path}: rule {words[1]}, layer {layer} has no WIDTH")
                    widths[layer] = int(words[index + 3])
            if "WIREEXT" in words:
                raise DefError(f"{self.path}: rule {words[1]} has a WIREEXT, which is not handled")
            found[words[1]] = widths
        return found


# ----------------------------------------------------------------------------
# Regular wiring to shapes
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, design, name, first, end):
        self.name = name
        self.first = first
        self.end = end
        self.tokens = " ".join(design.lines[first:end]).split()
        if self.tokens[-1] != ";":
            raise DefError(f"{design.path}:{first + 1}: net {name} does not end in a semicolon")
        for token in self.tokens:
            if ("(" in token or ")" in token) and token not in ("(", ")"):
                raise DefError(f"{design.path}:{first + 1}: net {name}: token {token} is not parsed")
        index = 2
        while index < len(self.tokens) and self.tokens[index] == "(":
            index = self.tokens.index(")", index) + 1
        self.connections = self.tokens[2:index]
        self.pins = self.connections.count("(")
        self.attributes = []
        self.wiring = []
        while self.tokens[index] != ";":
            if self.tokens[index] != "+":
                raise DefError(f"{design.path}:{first + 1}: net {name}: unexpected {self.tokens[index]}")
            key = self.tokens[index + 1]
            stop = index + 2
            while self.tokens[stop] not in ("+", ";"):
                stop += 1
            if key in ("ROUTED", "FIXED", "COVER"):
                self.wiring.append(self.tokens[index + 2:stop])
            elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                         "XTALK", "FREQUENCY", "PROPERTY", "SHIELDNET"):
                self.attributes.append(self.tokens[index + 1:stop])
            else:
                raise DefError(f"{design.path}:{first + 1}: net {name}: + {key} is not handled")
            index = stop
        self.use = next((words[1] for words in self.attributes if words[0] == "USE"), "SIGNAL")
        self.rule = next((words[1] for words in self.attributes if words[0] == "NONDEFAULTRULE"), None)

    def shapes(self, technology, rules):
        """Wires, vias and patches of the regular wiring, in DEF units."""
        found = []
        widths = dict(technology.width)
        if self.rule is not None:
            if self.rule not in rules:
                raise DefError(f"net {self.name}: rule {self.rule} is not in NONDEFAULTRULES")
            widths.update(rules[self.rule])
        for group in self.wiring:
            paths = [[]]
            for token in group:
                if token == "NEW":
                    paths.append([])
                else:
                    paths[-1].append(token)
            for path in paths:
                found.extend(self.path_shapes(path, technology, widths))
        return found

    def path_shapes(self, path, technology, widths):
        layer = path[0]
        index = 1
        taper = None
        if path[index] == "TAPER":
            taper = technology.width
            index += 1
        elif path[index] == "TAPERRULE":
            raise DefError(f"net {self.name}: TAPERRULE is not handled")
        if path[index] in ("STYLE", "MASK", "VIRTUAL"):
            raise DefError(f"net {self.name}: {path[index]} is not handled")
        found = []
        point = None
        while index < len(path):
            token = path[index]
            if token == "(":
                end = path.index(")", index)
                values = path[index + 1:end]
                if len(values) not in (2, 3):
                    raise DefError(f"net {self.name}: point ( {' '.join(values)} ) is not parsed")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                if point is not None and point[3] == "rect":
                    raise DefError(f"net {self.name}: a point after a RECT is not handled")
                if point is not None:
                    found.append(self.wire(layer, (taper or widths)[layer], point, (x, y, extension)))
                point = (x, y, extension, "point")
                index = end + 1
            elif token == "RECT":
                if path[index + 1] != "(" or path[index + 6] != ")":
                    raise DefError(f"net {self.name}: RECT is not parsed")
                left, bottom, right, top = (int(value) for value in path[index + 2:index + 6])
                found.append(("rect", layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
                point = point[:3] + ("rect",)
                index += 7
            elif token in ("MASK", "VIRTUAL", "STYLE"):
                raise DefError(f"net {self.name}: {token} is not handled")
            else:
                if point is None or token not in technology.via_layers:
                    raise DefError(f"net {self.name}: via {token} is not defined")
                orient = ""
                if index + 1 < len(path) and path[index + 1] in ORIENTS:
                    orient = path[index + 1]
                    index += 1
                found.append(("via", layer, point[0], point[1], token, orient))
                routing = routing_layers(technology, technology.via_layers[token])
                if layer not in routing or len(routing) != 2:
                    raise DefError(f"net {self.name}: via {token} does not land on {layer}")
                layer = routing[1] if routing[0] == layer else routing[0]
                point = point[:2] + (None, "via")
                index += 1
        return found

    def wire(self, layer, width, start, end):
        if start[0] != end[0] and start[1] != end[1]:
            raise DefError(f"net {self.name}: a {layer} wire is not orthogonal")
        half = width // 2
        first = half if start[2] is None else start[2]
        last = half if end[2] is None else end[2]
        if start[:2] == end[:2]:
            if first != half or last != half:
                raise DefError(f"net {self.name}: a {layer} wire of no length has an extension")
            x, y = start[:2]
            return ("rect", layer, x - half, y - half, x - half + width, y - half + width)
        return ("wire", layer, width, start[0], start[1], first, end[0], end[1], last)


def routing_layers(technology, names):
    return [name for name in names if technology.kind.get(name) == "ROUTING"]


# ----------------------------------------------------------------------------
# Special wiring text
# ----------------------------------------------------------------------------
def special_net(net, shapes):
    head = "    - " + " ".join([net.name] + net.connections + ["+", "USE", net.use])
    paths = []
    rects = []
    for shape in shapes:
        if shape[0] == "wire":
            _, layer, width, x1, y1, e1, x2, y2, e2 = shape
            paths.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
        elif shape[0] == "via":
            _, layer, x, y, name, orient = shape
            paths.append(f"{layer} 0 ( {x} {y} ) {name}" + (f" {orient}" if orient else ""))
        else:
            _, layer, x1, y1, x2, y2 = shape
            rects.append(f"+ ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines = [head]
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    lines.extend("      " + rect for rect in rects)
    lines.append("      ;")
    return lines


def read_list(path):
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            names.extend(line.split())
    if not names:
        raise DefError(f"{path}: no net names")
    return names


def routing_span(design, net):
    """First and end line of the net's routing, or None."""
    lines = design.lines[net.first:net.end]
    routed = [number for number, line in enumerate(lines) if line.strip().startswith(ROUTING)]
    if not routed:
        return None
    if routed != list(range(routed[0], len(lines))):
        raise DefError(f"{design.path}:{net.first + 1}: net {net.name} has lines after its routing")
    return net.first + routed[0], net.end


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def load(path, net_list):
    design = Design(path)
    wanted = read_list(net_list)
    nets = {}
    for name, first, end in design.blocks("NETS"):
        if name in nets:
            raise DefError(f"{path}:{first + 1}: net {name} is entered twice")
        nets[name] = Net(design, name, first, end)
    missing = [name for name in wanted if name not in nets]
    if missing:
        raise DefError(f"{net_list}: {len(missing)} nets are not in {path}, first {missing[0]}")
    if len(nets) != design.count("NETS"):
        raise DefError(f"{path}: NETS declares {design.count('NETS')} nets and holds {len(nets)}")
    return design, nets, set(wanted)


def scratch(args):
    design, nets, wanted = load(args.patched, args.nets)
    technology = Technology()
    for lef in args.tech_lef:
        technology.read_lef(lef, design.microns)
    design.vias(technology)
    rules = design.rules()

    held = []
    routed = []
    kept = []
    for name, net in nets.items():
        if name in wanted:
            routed.append(net)
        elif net.wiring:
            held.append(net)
        elif net.pins > 1:
            raise DefError(f"net {name} has {net.pins} pins and no routing, and is not in {args.nets}")
        else:
            kept.append(net)

    special_names = {name for name, _, _ in design.blocks("SPECIALNETS")} if "SPECIALNETS" in design.sections \
        else set()
    clash = [net.name for net in held if net.name in special_names]
    if clash:
        raise DefError(f"net {clash[0]} has special wiring already")

    counts = {"wire": 0, "via": 0, "rect": 0}
    special = []
    for net in held:
        shapes = net.shapes(technology, rules)
        for shape in shapes:
            counts[shape[0]] += 1
        special.extend(special_net(net, shapes))

    output = []
    nets_start, nets_end = design.sections["NETS"]
    if "SPECIALNETS" in design.sections:
        special_start, special_end = design.sections["SPECIALNETS"]
        output.extend(design.lines[:special_start])
        output.append(f"SPECIALNETS {design.count('SPECIALNETS') + len(held)} ;")
        output.extend(design.lines[special_start + 1:special_end])
        output.extend(special)
        output.extend(design.lines[special_end:nets_start])
    else:
        output.extend(design.lines[:nets_start])
        output.append(f"SPECIALNETS {len(held)} ;")
        output.extend(special)
        output.append("END SPECIALNETS")
    output.append(f"NETS {len(routed) + len(kept)} ;")
    stripped = 0
    for net in sorted(routed + kept, key=lambda net: net.first):
        span = routing_span(design, net)
        if span is None:
            output.extend(design.lines[net.first:net.end])
            continue
        stripped += 1
        output.extend(design.lines[net.first:span[0] - 1])
        output.append(design.lines[span[0] - 1] + " ;")
    output.extend(design.lines[nets_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))

    print(f"scratch: {len(held)} nets held as special wiring ({counts['wire']} wires, {counts['via']} vias, "
          f"{counts['rect']} patches)")
    print(f"scratch: {len(routed)} nets to route, {stripped} of them stripped of old routing")
    print(f"scratch: {len(kept)} unrouted nets of one pin or none left as they were")
    print(f"scratch: written {args.out}")
    return 0


def strip(args):
    design, nets, wanted = load(args.patched, args.nets)
    output = list(design.lines)
    stripped = 0
    for name in sorted(wanted, key=lambda name: -nets[name].first):
        span = routing_span(design, nets[name])
        if span is None:
            continue
        stripped += 1
        output[span[0] - 1:span[1]] = [design.lines[span[0] - 1] + " ;"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"strip: routing taken from {stripped} of {len(wanted)} nets, written {args.out}")
    return 0


def via_entries(design):
    entries = {}
    if "VIAS" not in design.sections:
        return entries
    start, end = design.sections["VIAS"]
    number = start + 1
    while number < end:
        first = number
        while not design.lines[number].rstrip().endswith(";"):
            number += 1
        number += 1
        entries[design.lines[first].split()[1]] = design.lines[first:number]
    return entries


def splice(args):
    design, nets, wanted = load(args.patched, args.nets)
    routed_design = Design(args.routed)
    routed_nets = {name: Net(routed_design, name, first, end)
                   for name, first, end in routed_design.blocks("NETS") if name in wanted}
    technology = Technology()
    for lef in args.tech_lef:
        technology.read_lef(lef, design.microns)
    known_vias = set(technology.via_layers) | set(via_entries(design))
    routed_vias = via_entries(routed_design)

    output = list(design.lines)
    added_vias = {}
    spliced = 0
    for name in sorted(wanted, key=lambda name: -nets[name].first):
        net = nets[name]
        if name not in routed_nets:
            raise DefError(f"{args.routed}: net {name} is missing")
        source = routed_nets[name]
        if source.connections != net.connections and sorted(
                zip(*[iter(source.connections)] * 4)) != sorted(zip(*[iter(net.connections)] * 4)):
            raise DefError(f"{args.routed}: net {name} connects other pins than in {args.patched}")
        span = routing_span(routed_design, source)
        if span is None:
            if net.pins > 1:
                raise DefError(f"{args.routed}: net {name} of {net.pins} pins has no routing")
            continue
        wiring = routed_design.lines[span[0]:span[1]]
        for group in source.wiring:
            for token in group:
                if token in routed_vias and token not in known_vias:
                    added_vias[token] = routed_vias[token]
        old = routing_span(design, net)
        header_end = old[0] if old else net.end
        header = output[net.first:header_end]
        if not old:
            if not header[-1].endswith(" ;"):
                raise DefError(f"{args.patched}:{net.first + 1}: net {name} does not end in ' ;'")
            header[-1] = header[-1][:-2]
        output[net.first:net.end] = header + wiring
        spliced += 1

    if added_vias:
        start, end = design.sections["VIAS"]
        output[end:end] = [line for name in sorted(added_vias) for line in added_vias[name]]
        output[start] = f"VIAS {design.count('VIAS') + len(added_vias)} ;"
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: routing of {spliced} nets taken from {args.routed}")
    print(f"splice: {len(added_vias)} via definitions added" +
          (": " + " ".join(sorted(added_vias)) if added_vias else ""))
    print(f"splice: written {args.out}")
    return 0


# ----------------------------------------------------------------------------
# Check of a splice
# ----------------------------------------------------------------------------
def net_lines(lines, wanted):
    """Lines outside the VIAS section and the wanted nets, the VIAS section's body, and each wanted net."""
    outside = []
    vias = []
    entries = {}
    section = None
    current = None
    for line in lines:
        words = line.split()
        if words[:1] in (["NETS"], ["VIAS"]):
            section = words[0]
            outside.append(line if section == "NETS" else "VIAS")
            continue
        if words[:1] == ["END"] and words[1:2] == [section]:
            section = None
        if section == "VIAS":
            vias.append(line)
            continue
        if section == "NETS" and words[:1] == ["-"]:
            current = words[1] if words[1] in wanted else None
            if current:
                entries[current] = []
        if current:
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
        else:
            outside.append(line)
    return outside, vias, entries


def check(args):
    wanted = set(read_list(args.nets))
    before_outside, before_vias, before = net_lines(open(args.patched).read().split("\n"), wanted)
    after_outside, after_vias, after = net_lines(open(args.result).read().split("\n"), wanted)
    faults = []
    if after_outside != before_outside:
        changed = sum(1 for one, other in zip(before_outside, after_outside) if one != other)
        changed += abs(len(before_outside) - len(after_outside))
        faults.append(f"lines outside the routed nets differ from the patched DEF ({changed} or more)")
    added = after_vias[len(before_vias):]
    if after_vias[:len(before_vias)] != before_vias:
        faults.append("the patched DEF's via definitions changed")
    for name in sorted(wanted):
        if name not in before or name not in after:
            faults.append(f"net {name} is missing")
            continue
        head_before = [line for line in before[name] if not line.strip().startswith(ROUTING)]
        head_after = [line for line in after[name] if not line.strip().startswith(ROUTING)]
        pins = " ".join(head_before).count("(")
        if [line.rstrip(" ;") for line in head_before] != [line.rstrip(" ;") for line in head_after]:
            faults.append(f"net {name}: its pins or properties changed")
        if pins > 1 and len(head_after) == len(after[name]):
            faults.append(f"net {name}: {pins} pins and no routing")
    print(f"check: {len(before_outside)} lines outside {len(wanted)} routed nets compared, "
          f"{len(added)} via definition lines added")
    for fault in faults[:20]:
        print(f"check: FAULT {fault}")
    print("check: FAIL" if faults else "check: PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Route an ECO's nets with every other wire held.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch", help="held nets as special wiring, listed nets unrouted")
    command.add_argument("--patched", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True, nargs="+")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="routed nets' wiring into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--tech-lef", required=True, nargs="+")
    command.add_argument("--out", required=True)
    command = commands.add_parser("strip", help="listed nets' routing taken out")
    command.add_argument("--patched", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("check", help="every other line of the result as in the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--result", required=True)
    args = parser.parse_args()
    try:
        return {"scratch": scratch, "splice": splice, "strip": strip, "check": check}[args.command](args)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"{args.command}: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
