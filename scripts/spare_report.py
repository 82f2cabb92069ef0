#!/usr/bin/env python3
# ============================================================================
# spare_report.py    spare cells of one level, placed against final
# ============================================================================

import argparse
import gzip
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

SPARE = "spare_"
CLUSTER = re.compile(r"^spare_g\d+_[a-z0-9_]+$")
LIST_FIELD = re.compile(r"^spare_lf_[a-z0-9]+_\d+$")
TIE = re.compile(r"^TIE(HI|LO)")

CLOCK_GHZ = 1.0
CLOCK_SLEW_PS = 20.0


class ReadError(Exception):
    kind = "cannot read"


class NoSpares(ReadError):
    kind = "no spares"


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS",
            "GROUPS", "STYLES"}
NET_KEYS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT",
            "NONDEFAULTRULE", "PROPERTY", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET",
            "XTALK", "FREQUENCY", "TAPER", "TAPERRULE", "STYLE"}


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.cells = {}      # instance -> (master, status, x, y, orient)
        self.nets = {}       # net -> [(instance, pin)], nets that touch a spare
        self.net_of = {}     # (spare, pin) -> net

    def spares(self):
        return {name: cell for name, cell in self.cells.items() if name.startswith(SPARE)}


def read_def(path):
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    lines = enumerate(handle, start=1)
    ended = False
    with handle:
        for number, line in lines:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if ended:
                raise ReadError(f"{path}: line {number}: text after END DESIGN")
            keyword = tokens[0]
            if keyword == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
            elif keyword in STATEMENTS:
                while tokens[-1] != ";":
                    number, line = next(lines, (number, None))
                    if line is None:
                        raise ReadError(f"{path}: ends inside {keyword}")
                    tokens += line.split()
                if keyword == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                        raise ReadError(f"{path}: line {number}: cannot parse UNITS")
                    layout.units = int(tokens[3])
            elif keyword == "COMPONENTS":
                read_components(layout, lines, declared(path, number, tokens))
            elif keyword == "NETS":
                read_nets(layout, lines, declared(path, number, tokens))
            elif keyword in SECTIONS:
                for number, line in lines:
                    if line.split() == ["END", keyword]:
                        break
                else:
                    raise ReadError(f"{path}: no END {keyword}")
            else:
                raise ReadError(f"{path}: line {number}: cannot parse: {line.strip()[:60]}")
    if not ended:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    if layout.units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


def declared(path, number, tokens):
    if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
        raise ReadError(f"{path}: line {number}: cannot parse {tokens[0]} header")
    return int(tokens[1])


def read_components(layout, lines, count):
    path = layout.path
    tokens, start = [], None
    for number, line in lines:
        words = line.split()
        if words == ["END", "COMPONENTS"]:
            break
        if not words:
            continue
        if not tokens:
            start = number
        tokens += words
        if tokens[-1] == ";":
            name, cell = component(tokens, f"{path}: line {start}")
            if name in layout.cells:
                raise ReadError(f"{path}: line {start}: {name} placed twice")
            layout.cells[name] = cell
            tokens = []
    else:
        raise ReadError(f"{path}: no END COMPONENTS")
    if tokens:
        raise ReadError(f"{path}: line {start}: component without its ';'")
    if len(layout.cells) != count:
        raise ReadError(f"{path}: {len(layout.cells)} components, {count} declared")


def component(tokens, where):
    try:
        if tokens[0] != "-" or tokens.count(";") != 1:
            raise ValueError
        name, master = tokens[1], tokens[2]
        status, x, y, orient = "UNPLACED", None, None, None
        index = 3
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise ValueError
            key = tokens[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                    raise ValueError
                status, orient = key, tokens[index + 6]
                x, y = int(tokens[index + 3]), int(tokens[index + 4])
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif key == "HALO":
                index += 7 if tokens[index + 2] == "SOFT" else 6
            elif key == "ROUTEHALO":
                index += 5
            else:
                raise ValueError
    except (IndexError, ValueError):
        raise ReadError(f"{where}: cannot parse component: {' '.join(tokens)[:80]}")
    return name, (master, status, x, y, orient)


def read_nets(layout, lines, count):
    path = layout.path
    seen, name, pins, in_pins = 0, None, None, False
    for number, line in lines:
        tokens = line.split()
        if not tokens:
            continue
        if name is None:
            if tokens == ["END", "NETS"]:
                break
            if tokens[0] != "-" or len(tokens) < 2:
                raise ReadError(f"{path}: line {number}: cannot parse net: {line.strip()[:60]}")
            name, pins, in_pins = tokens[1], [], True
            tokens = tokens[2:]
        elif not in_pins and tokens[0] not in ("+", "NEW") and not tokens[0].startswith("("):
            raise ReadError(f"{path}: line {number}: cannot parse net {name}: {line.strip()[:60]}")
        index = 0
        try:
            while in_pins and index < len(tokens):
                if tokens[index] == "(":
                    instance, pin = tokens[index + 1], tokens[index + 2]
                    index += 3
                    if tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
                        index += 2
                    if tokens[index] != ")" or instance == "*":
                        raise ValueError
                    pins.append((instance, pin))
                    index += 1
                elif tokens[index] in ("+", ";"):
                    in_pins = False
                else:
                    raise ValueError
        except (IndexError, ValueError):
            raise ReadError(f"{path}: line {number}: cannot parse the pins of net {name}")
        rest = tokens[index:]
        for position, token in enumerate(rest if "+" in rest else ()):
            if token == "+" and (position + 1 == len(rest) or rest[position + 1] not in NET_KEYS):
                raise ReadError(f"{path}: line {number}: cannot parse net {name}: {line.strip()[:60]}")
        ends = rest.count(";")
        if ends > 1 or (ends == 1 and rest[-1] != ";"):
            raise ReadError(f"{path}: line {number}: cannot parse net {name}: {line.strip()[:60]}")
        if ends:
            keep_net(layout, name, pins, number)
            seen += 1
            name = None
    else:
        raise ReadError(f"{path}: no END NETS")
    if seen != count:
        raise ReadError(f"{path}: {seen} nets, {count} declared")


def keep_net(layout, name, pins, number):
    if not any(instance.startswith(SPARE) for instance, _ in pins):
        return
    for instance, pin in pins:
        if instance != "PIN" and instance not in layout.cells:
            raise ReadError(f"{layout.path}: line {number}: net {name} names {instance}, not a component")
        if instance.startswith(SPARE):
            if (instance, pin) in layout.net_of:
                raise ReadError(f"{layout.path}: line {number}: {instance} {pin} on two nets")
            layout.net_of[(instance, pin)] = name
    layout.nets[name] = pins


# ----------------------------------------------------------------------------
# LEF: sizes and pin directions
# ----------------------------------------------------------------------------
def read_lefs(paths, masters):
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            if name not in masters or name in macros:
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise ReadError(f"{path}: macro {name} has no SIZE")
            outputs, inputs = [], []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin_body, re.M)
                use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise ReadError(f"{path}: pin {pin} of {name} has no DIRECTION")
                (outputs if direction.group(1) == "OUTPUT" else inputs).append(pin)
            if not outputs:
                raise ReadError(f"{path}: macro {name} has no output pin")
            macros[name] = {"area": float(size.group(1)) * float(size.group(2)),
                            "outputs": outputs, "inputs": inputs}
    absent = sorted(masters - macros.keys())
    if absent:
        raise ReadError(f"no LEF macro for {', '.join(absent)}")
    return macros


# ----------------------------------------------------------------------------
# Liberty: leakage and the clock pin
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\\s*\n|\s+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, where):
    tokens, position = [], 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ReadError(f"{where}: cannot parse near {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if not token.isspace() and not token.startswith("\\"):
            tokens.append(token.strip('"') if token.startswith('"') else token)
    if position != len(text):
        raise ReadError(f"{where}: cannot parse near {text[position:position + 40]!r}")
    return tokens


def liberty_group(tokens, index, group, where):
    try:
        while tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                group.attrs[name] = tokens[index + 2]
                index += 3
                if tokens[index] == ";":
                    index += 1
                continue
            if tokens[index + 1] != "(":
                raise ValueError
            index += 2
            args = []
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            index += 1
            if tokens[index] == "{":
                child = Group(name, args)
                index = liberty_group(tokens, index + 1, child, where)
                group.groups.append(child)
            elif tokens[index] == ";":
                group.attrs[name] = args
                index += 1
            else:
                raise ValueError
        return index + 1
    except (IndexError, ValueError):
        raise ReadError(f"{where}: cannot parse the group {group.kind} ({', '.join(group.args)})")


def read_liberties(paths, masters):
    cells, files, volts = {}, set(), set()
    cell_head = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')
    for path in paths:
        try:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except (OSError, EOFError) as error:
            raise ReadError(f"{path}: {error}")
        wanted = [name for name in masters - cells.keys() if name in text]
        if not wanted:
            continue
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        units = {"capacitance": r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)",
                 "voltage": r'voltage_unit\s*:\s*"1V"', "leakage": r'leakage_power_unit\s*:\s*"1pW"'}
        for unit, pattern in units.items():
            if not re.search(pattern, text):
                raise ReadError(f"{path}: the {unit} unit is not the kit's (fF, V, pW)")
        voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)\s*;", text)
        if not voltage:
            raise ReadError(f"{path}: no nom_voltage")
        for match in cell_head.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth, end = 1, None
            for brace in re.finditer(r"[{}]", text[match.end():]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    end = match.end() + brace.end()
                    break
            if end is None:
                raise ReadError(f"{path}: cell {name} is cut short")
            where = f"{path}: cell {name}"
            tokens = liberty_tokens(text[match.end():end], where)
            cell = Group("cell", [name])
            liberty_group(tokens, 0, cell, where)
            cells[name] = cell
            files.add(path)
            volts.add(float(voltage.group(1)))
    absent = sorted(masters - cells.keys())
    if absent:
        raise ReadError(f"no TT Liberty cell for {', '.join(absent)}")
    if len(volts) != 1:
        raise ReadError(f"the Liberty files disagree on nom_voltage: {sorted(volts)}")
    return cells, len(files), volts.pop()


def leakage_pw(cell):
    states = {}
    for group in cell.find("leakage_power"):
        try:
            value = float(group.attrs["value"])
        except (KeyError, ValueError):
            raise ReadError(f"cell {cell.args[0]}: a leakage_power without a value")
        when = group.attrs.get("when", "")
        states[when] = states.get(when, 0.0) + value
    if "" in states:
        return states[""]
    if states:
        return sum(states.values()) / len(states)
    if "cell_leakage_power" in cell.attrs:
        return float(cell.attrs["cell_leakage_power"])
    raise ReadError(f"cell {cell.args[0]}: no leakage")


def is_sequential(cell):
    return bool(cell.find("ff") or cell.find("latch"))


def literals(when, cell):
    """A when condition that is a product of pins, as pin -> 0 or 1."""
    text = when.strip()
    if text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    result = {}
    for term in re.split(r"[*&]", text) if text else []:
        term = term.strip()
        match = re.fullmatch(r"(!?)(\w+)", term)
        if not match:
            raise ReadError(f"cell {cell}: when '{when}' is not a product of pins")
        result[match.group(2)] = 0 if match.group(1) else 1
    return result


def table_at(group, slew, cell):
    values = [float(value) for row in group.attrs.get("values", []) for value in row.split(",")]
    index = group.attrs.get("index_1")
    if "index_2" in group.attrs or not values:
        raise ReadError(f"cell {cell}: a clock pin power table that is not one-dimensional")
    if index is None:
        if len(values) != 1:
            raise ReadError(f"cell {cell}: a scalar power table with {len(values)} values")
        return values[0]
    points = [float(value) for value in index[0].split(",")]
    if len(points) != len(values) or not points[0] <= slew <= points[-1]:
        raise ReadError(f"cell {cell}: a clock pin power table that does not span {slew} ps")
    for low in range(len(points) - 1):
        if points[low] <= slew <= points[low + 1]:
            share = (slew - points[low]) / (points[low + 1] - points[low])
            return values[low] + share * (values[low + 1] - values[low])


def clock_pin(cell, data):
    """Clock pin capacitance (fF) and internal energy per cycle (fJ)."""
    name = cell.args[0]
    pins = {group.args[0]: group for group in cell.find("pin") if group.args}
    clocks = [pin for pin in pins.values() if pin.attrs.get("clock") == "true"]
    if len(clocks) != 1 or "capacitance" not in clocks[0].attrs:
        raise ReadError(f"cell {name}: no single clock pin with a capacitance")
    outputs = [pin for pin, group in pins.items() if group.attrs.get("direction") == "output"]
    if len(outputs) != 1 or outputs[0] not in ("Q", "QN") or "D" not in pins:
        raise ReadError(f"cell {name}: not a flop with pins D and Q or QN")
    groups = [group for group in clocks[0].find("internal_power") if "related_pin" not in group.attrs]
    if any("related_pg_pin" in group.attrs for group in groups):
        groups = [group for group in groups if group.attrs.get("related_pg_pin") == "VDD"]
    energies = []
    for held in (0, 1) if data is None else (data,):
        state = {"D": held, "SE": 0, outputs[0]: held if outputs[0] == "Q" else 1 - held}
        matches = []
        for group in groups:
            when = literals(group.attrs.get("when", ""), name)
            if all(state.get(pin, value) == value for pin, value in when.items()):
                edges = [table_at(table, CLOCK_SLEW_PS, name)
                         for kind in ("rise_power", "fall_power") for table in group.find(kind)]
                if len(edges) != 2:
                    raise ReadError(f"cell {name}: a clock pin internal_power without rise and fall")
                matches.append(sum(edges))
        if not matches:
            raise ReadError(f"cell {name}: no clock pin internal_power for the held state {state}")
        energies.append(sum(matches) / len(matches))
    return float(clocks[0].attrs["capacitance"]), sum(energies) / len(energies)


# ----------------------------------------------------------------------------
# Use of each spare in the final layout
# ----------------------------------------------------------------------------
def tie_value(layout, net):
    """1 or 0 when a tie cell drives the net, None otherwise."""
    for instance, _ in layout.nets.get(net, []):
        master = layout.cells[instance][0] if instance != "PIN" else ""
        match = TIE.match(master)
        if match:
            return 1 if match.group(1) == "HI" else 0
    return None


def use_of(name, master, layout, macros, liberty):
    """(used, D value held for a flop or None)."""
    macro = macros[master]
    if TIE.match(master):
        net = layout.net_of.get((name, macro["outputs"][0]))
        pins = layout.nets.get(net, [])
        return any(not instance.startswith(SPARE) for instance, _ in pins), None
    if is_sequential(liberty[master]):
        net = layout.net_of.get((name, "D"))
        held = tie_value(layout, net) if net else None
        return held is None, held
    for pin in macro["outputs"]:
        net = layout.net_of.get((name, pin))
        if net and len(layout.nets[net]) > 1:
            return True, None
    return False, None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def where(cell, units):
    _, status, x, y, orient = cell
    if status == "UNPLACED":
        return "unplaced"
    return f"({x / units:.3f}, {y / units:.3f}) {orient}"


def report(args):
    lines, failures = [], []
    lines.append(f"Spare cells of {args.level}")
    lines.append("")
    method = [
        ("Used", "A gate is used when an output net holds another pin, a flop when its D is on no "
                 "tie cell's net, and a tie when its net reaches a pin of anything but a spare (a cell "
                 "or a port)."),
        ("Leakage", "TT Liberty leakage_power summed over the supply pins, taken from the group "
                    "without a state, or else averaged over the states. The tied state of each "
                    "spare is not looked up."),
        ("Clock", f"f x (C_clk x VDD^2 + E_rise + E_fall) for each spare flop at {CLOCK_GHZ:g} GHz. "
                  f"E is the VDD part of the clock pin's internal power at {CLOCK_SLEW_PS:g} ps slew, "
                  "with scan enable low, the output equal to D and D as its tie holds it. The clock "
                  "net's wire, the leaf driver, clock gating and scan shift are left out."),
    ]
    for label, text in method:
        wrapped = textwrap.wrap(text, 88)
        lines.append(f"{label:<12}{wrapped[0]}")
        lines += [" " * 12 + line for line in wrapped[1:]]
    lines.append("")

    for label, files in (("LEF", args.lef), ("Liberty", args.liberty)):
        if not files:
            raise ReadError(f"no {label} files given")
    placed = read_def(args.placed)
    final = read_def(args.final)
    before, after = placed.spares(), final.spares()
    if not before:
        raise NoSpares(f"the placed DEF {args.placed} holds no spare_ instance")
    if not after:
        failures.append(("no spares", f"the final DEF {args.final} holds no spare_ instance"))

    masters = {cell[0] for cell in list(before.values()) + list(after.values())}
    macros = read_lefs(args.lef, masters)
    liberty, liberty_files, vdd = read_liberties(args.liberty, masters)

    rows = {}
    blank = dict.fromkeys(("placed", "final", "free", "used", "missing", "moved"), 0)
    for name, cell in sorted(before.items()):
        row = rows.setdefault(cell[0], dict(blank))
        row["placed"] += 1
        if name not in after:
            row["missing"] += 1
            failures.append(("missing", f"{name} ({cell[0]}) is not in the final DEF"))
        elif after[name][0] != cell[0]:
            row["missing"] += 1
            failures.append(("master", f"{name} is {cell[0]} in the placed DEF, {after[name][0]} in the final DEF"))
        elif (after[name][1] == "UNPLACED" or cell[1] == "UNPLACED"
              or cell[2] * final.units != after[name][2] * placed.units
              or cell[3] * final.units != after[name][3] * placed.units or cell[4] != after[name][4]):
            row["moved"] += 1
            failures.append(("moved", f"{name} from {where(cell, placed.units)} to {where(after[name], final.units)}"))

    totals = {"all": [0, 0, 0.0, 0.0, 0.0], "free": [0, 0, 0.0, 0.0, 0.0]}
    notes = []
    for name, cell in sorted(after.items()):
        master = cell[0]
        row = rows.setdefault(master, dict(blank))
        row["final"] += 1
        if name not in before:
            notes.append(f"NOTE {name} ({master}) is in the final DEF alone")
        if cell[1] != "FIXED":
            notes.append(f"NOTE {name} is {cell[1]}, not FIXED, in the final DEF")
        used, held = use_of(name, master, final, macros, liberty)
        if is_sequential(liberty[master]) and (name, "D") not in final.net_of:
            notes.append(f"NOTE {name} has D on no net, so it counts as used")
        row["used" if used else "free"] += 1
        flop, clock = 0, 0.0
        if is_sequential(liberty[master]):
            capacitance, energy = clock_pin(liberty[master], held)
            flop, clock = 1, CLOCK_GHZ * (capacitance * vdd * vdd + energy)
        figures = [1, flop, macros[master]["area"], leakage_pw(liberty[master]) / 1000, clock]
        for group in ("all",) if used else ("all", "free"):
            totals[group] = [total + figure for total, figure in zip(totals[group], figures)]

    clusters = {re.match(r"spare_g(\d+)_", name).group(1) for name in after if CLUSTER.match(name)}
    listed = sum(1 for name in after if LIST_FIELD.match(name))
    others = len(after) - sum(1 for name in after if CLUSTER.match(name)) - listed
    lines.append(f"{'Placed DEF':<12}{args.placed}, {len(before)} spares")
    lines.append(f"{'Final DEF':<12}{args.final}, {len(after)} spares")
    lines.append(f"{'Names':<12}clusters {len(clusters)} (spare_g), list field {listed} (spare_lf), "
                 f"other {others}")
    lines.append(f"{'Liberty':<12}TT at {vdd:g} V, cells from {liberty_files} of {len(args.liberty)} files")
    lines.append("")

    columns = ("placed", "final", "free", "used", "missing", "moved")
    width = max(len("Master"), *(len(master) for master in rows))
    lines.append(f"{'Master':<{width}}" + "".join(f"{column.capitalize():>9}" for column in columns))
    lines.append("-" * (width + 9 * len(columns)))
    for master in sorted(rows):
        lines.append(f"{master:<{width}}" + "".join(f"{rows[master][column]:>9}" for column in columns))
    lines.append("-" * (width + 9 * len(columns)))
    lines.append(f"{'Total':<{width}}" + "".join(
        f"{sum(row[column] for row in rows.values()):>9}" for column in columns))
    lines.append("")

    lines.append(f"{'Spares':<14}{'Cells':>7}{'Flops':>7}{'Area um2':>11}{'Leakage nW':>12}{'Clock uW':>10}")
    lines.append("-" * 61)
    for label, group in (("final layout", "all"), ("free", "free")):
        cells, flops, area, leakage, clock = totals[group]
        lines.append(f"{label:<14}{cells:>7}{flops:>7}{area:>11.3f}{leakage:>12.3f}{clock:>10.3f}")
    lines.append("")
    lines += notes
    return lines, failures


COUNTED = {"missing": "missing", "moved": "moved", "master": "with another master"}


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level, placed DEF against final DEF.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--placed", required=True, help="DEF in which the spares were created")
    parser.add_argument("--final", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files")
    parser.add_argument("--liberty", nargs="*", default=[], help="TT Liberty files, .lib or .lib.gz")
    parser.add_argument("--report", help="file that receives a copy of the output")
    args = parser.parse_args()

    try:
        lines, failures = report(args)
    except ReadError as error:
        lines, failures = [], [(error.kind, str(error))]
    except UnicodeDecodeError as error:
        lines, failures = [], [("cannot read", f"a DEF or LEF file is not text: {error}")]
    counts = Counter(kind for kind, _ in failures)
    if failures:
        verdict = f"FAIL {args.level}: " + ", ".join(
            f"{number} {COUNTED[kind]}" if kind in COUNTED else kind for kind, number in counts.items())
    else:
        verdict = f"PASS {args.level}: every spare of the placed DEF is in the final DEF, in place"
    lines += [f"FAIL {kind}: {text}" for kind, text in failures] + [verdict]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        try:
            Path(args.report).write_text(text)
        except OSError as error:
            print(f"FAIL {args.level}: cannot write {args.report}: {error.strerror}")
            return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
