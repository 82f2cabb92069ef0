#!/usr/bin/env python3
# ============================================================================
# power_own.py    workload activity onto cell pins, and power tables
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"^\d+'[bBoOdDhH]")
DECLARATION = {"input", "output", "inout", "wire"}


class InputError(Exception):
    """An input is missing or cannot be read (exit 2)."""


class ActivityError(Exception):
    """The activity does not cover the design or its period (exit 1)."""


def plain(name):
    return name[1:] if name.startswith("\\") else name


# OpenSTA takes an instance name with an escaped dot or dollar for another,
# so only what would end a SAIF word is escaped.
def escaped(name):
    return re.sub(r"([\\()\s])", r"\\\1", name)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def statements(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for number, statement in enumerate(text.split(";"), start=1):
        tokens = TOKEN.findall(statement)
        if tokens:
            yield number, tokens


def parse_range(tokens, at):
    """Bits of a [msb:lsb] range at tokens[at], and the index behind it."""
    if at < len(tokens) and tokens[at] == "[":
        msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step)), at + 5
    return None, at


def parse_bits(tokens, at, vectors, where):
    """Net bits of one connection expression, most significant first."""
    if tokens[at] == ")":
        return [], at
    if tokens[at] == "{":
        bits, at = [], at + 1
        while True:
            part, at = parse_bits(tokens, at, vectors, where)
            bits += part
            if tokens[at] == ",":
                at += 1
            elif tokens[at] == "}":
                return bits, at + 1
            else:
                raise InputError(f"{where}: '{tokens[at]}' in a concatenation")
    if CONSTANT.match(tokens[at]):
        return [None], at + 1
    name = plain(tokens[at])
    at += 1
    if at < len(tokens) and tokens[at] == "[":
        if tokens[at + 2] != "]":
            raise InputError(f"{where}: part select of {name}")
        return [f"{name}[{tokens[at + 1]}]"], at + 3
    if name in vectors:
        return [f"{name}[{bit}]" for bit in vectors[name]], at
    return [name], at


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


def read_netlist(path, modules):
    """Every module of the file: ports, aliases, and each instance's pins."""
    module = None
    for number, tokens in statements(path):
        where = f"{path}, statement {number}"
        while tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
            module = None
        if not tokens:
            continue
        word = tokens[0]
        if word == "module":
            module = Module(plain(tokens[1]))
            if module.name in modules:
                raise InputError(f"{where}: module {module.name} is defined twice")
            modules[module.name] = module
            continue
        if module is None:
            raise InputError(f"{where}: statement outside a module")
        if word in DECLARATION:
            bits, at = parse_range(tokens, 1)
            for name in (plain(token) for token in tokens[at:] if token != ","):
                if bits:
                    module.vectors[name] = bits
                if word != "wire":
                    module.ranges[name] = bits
                    module.ports += [f"{name}[{bit}]" for bit in bits] if bits else [name]
            continue
        if word == "assign":
            left, at = parse_bits(tokens, 1, module.vectors, where)
            if tokens[at] != "=":
                raise InputError(f"{where}: assign without '='")
            right, at = parse_bits(tokens, at + 1, module.vectors, where)
            if len(left) != len(right) or at != len(tokens):
                raise InputError(f"{where}: assign not understood")
            module.aliases += [(a, b) for a, b in zip(left, right) if a and b]
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise InputError(f"{where}: statement not understood ({' '.join(tokens[:4])} ...)")
        cell, instance, pins, at = tokens[0], plain(tokens[1]), [], 3
        while tokens[at] != ")" or at != len(tokens) - 1:
            if tokens[at] == ",":
                at += 1
                continue
            if tokens[at] != "." or tokens[at + 2] != "(":
                raise InputError(f"{where}: connection of {instance} not understood")
            pin = plain(tokens[at + 1])
            bits, at = parse_bits(tokens, at + 3, module.vectors, where)
            if tokens[at] != ")":
                raise InputError(f"{where}: connection {pin} of {instance} not closed")
            at += 1
            pins.append((pin, bits))
        module.instances.append((cell, instance, pins))
    return modules


def pin_bits(modules, cell, pin, nets):
    """Each bit of a connection, named as the cell's pin. A bus of a cell
    without a module here runs from its width less one down to 0."""
    if len(nets) == 1 and not (cell in modules and modules[cell].ranges.get(pin)):
        return [(pin, nets[0])]
    bits = modules[cell].ranges.get(pin) if cell in modules else None
    if bits is None:
        bits = list(range(len(nets) - 1, -1, -1))
    if len(bits) != len(nets):
        raise InputError(f"pin {pin} of {cell} has {len(bits)} bits and {len(nets)} nets")
    return [(f"{pin}[{bit}]", net) for bit, net in zip(bits, nets)]


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
SAIF_TOKEN = re.compile(r'"[^"]*"|\(|\)|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_tree(path):
    """The file as nested lists, one for each parenthesis."""
    root, stack = [], []
    current = root
    for token in SAIF_TOKEN.findall(read_text(path)):
        if token == "(":
            stack.append(current)
            current.append([])
            current = current[-1]
        elif token == ")":
            if not stack:
                raise InputError(f"{path}: a parenthesis closes that was never opened")
            current = stack.pop()
        else:
            current.append(token)
    if stack or len(root) != 1 or not root[0] or root[0][0] != "SAIFILE":
        raise InputError(f"{path}: not one whole SAIFILE, the file may be cut short")
    return root[0]


def read_saif(path):
    """Duration in ps, the time unit in ps, and the file's tree."""
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    tree = saif_tree(path)
    heads = {entry[0]: entry[1:] for entry in tree[1:] if isinstance(entry, list) and entry}
    try:
        number = re.fullmatch(r"(\d+)\s*([a-z]+)", " ".join(heads["TIMESCALE"]))
        timescale = int(number.group(1)) * units[number.group(2)]
        duration = float(heads["DURATION"][0]) * timescale
    except (KeyError, AttributeError, ValueError, IndexError):
        raise InputError(f"{path}: no TIMESCALE or DURATION that can be read")
    return duration, timescale, tree


def child(node, name):
    for entry in node:
        if isinstance(entry, list) and len(entry) > 1 and entry[0] == "INSTANCE" \
                and unescape(entry[1].strip('"')) == name:
            return entry
    return None


def scope_nets(node, timescale, where):
    """Each net of one instance of the file: T0, T1 and TX in ps, and TC."""
    nets = {}
    for section in node:
        if not isinstance(section, list) or not section or section[0] not in ("NET", "PORT"):
            continue
        for entry in section[1:]:
            if not isinstance(entry, list) or not entry or isinstance(entry[0], list):
                raise InputError(f"{where}: an entry is not understood")
            values = {}
            for pair in entry[1:]:
                if not isinstance(pair, list) or len(pair) != 2:
                    raise InputError(f"{where}: net {entry[0]} is not understood")
                values[pair[0]] = float(pair[1])
            if "TC" not in values:
                raise InputError(f"{where}: net {entry[0]} has no toggle count")
            nets[unescape(entry[0])] = tuple(values.get(state, 0.0) * timescale
                                             for state in ("T0", "T1", "TX")) + (values["TC"],)
    return nets


class Coverage:
    def __init__(self):
        self.nets = 0
        self.missing = []
        self.pins = 0
        self.covered = 0
        self.unknown_ps = 0.0


def net_line(pin, values):
    t0, t1, tx, tc = values
    return f"  ({escaped(pin)} (T0 {t0:.0f}) (T1 {t1:.0f}) (TX {tx:.0f}) (TC {tc:.0f}))"


def map_scope(modules, module, node, timescale, path, lines, coverage):
    """Pins of every leaf cell of one module instance, from its nets; the
    instances of modules of the netlists are followed into their scopes."""
    activity = scope_nets(node, timescale, path) if node is not None else {}

    # An alias names the same wire, so either side's activity serves both.
    for left, right in module.aliases:
        if left in activity and right not in activity:
            activity[right] = activity[left]
        elif right in activity and left not in activity:
            activity[left] = activity[right]

    wanted = set(module.ports)
    for cell, instance, pins in module.instances:
        connections = [bit for pin, nets in pins for bit in pin_bits(modules, cell, pin, nets) if bit[1]]
        wanted.update(net for _, net in connections)
        if cell in modules:
            lines.append(f"(INSTANCE {escaped(instance)}")
            map_scope(modules, modules[cell], child(node, instance) if node is not None else None,
                      timescale, f"{path}/{instance}", lines, coverage)
            lines.append(")")
            continue
        coverage.pins += len(connections)
        known = [(pin, activity[net]) for pin, net in connections if net in activity]
        coverage.covered += len(known)
        if known:
            lines += [f"(INSTANCE {escaped(instance)}", "(NET"]
            lines += [net_line(pin, values) for pin, values in known]
            lines += [")", ")"]
    coverage.nets += len(wanted)
    coverage.missing += [f"{path}/{net}" for net in sorted(wanted - set(activity))]
    coverage.unknown_ps += sum(activity[net][2] for net in wanted if net in activity)
    return activity


def activity_command(arguments):
    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.design not in modules:
        raise InputError(f"no module {arguments.design} in {' '.join(arguments.netlist)}")
    design = modules[arguments.design]
    duration_ps, timescale, tree = read_saif(arguments.saif)
    node = tree
    for name in arguments.scope.split("/"):
        node = child(node, name)
        if node is None:
            raise ActivityError(f"{arguments.saif}: no instance {name} of the scope {arguments.scope}")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             f'(DESIGN "{arguments.design}")', '(PROGRAM_NAME "power_own.py")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration_ps:.0f})", f"(INSTANCE {escaped(arguments.design)}"]
    coverage = Coverage()
    body = []
    activity = map_scope(modules, design, node, timescale, arguments.design, body, coverage)
    ports = [port for port in design.ports if port in activity]
    coverage.pins += len(design.ports)
    coverage.covered += len(ports)
    lines += ["(NET"] + [net_line(port, activity[port]) for port in ports] + [")"]
    lines += body + [")", ")"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    found = coverage.nets - len(coverage.missing)
    share = 100.0 * found / coverage.nets if coverage.nets else 0.0
    x_share = 100.0 * coverage.unknown_ps / (duration_ps * max(1, found))
    toggles = activity.get(arguments.clock, (0, 0, 0, 0))[3]
    period_ps = 2.0 * duration_ps / toggles if toggles else 0.0
    print(f"ACTIVITY {arguments.design} window {duration_ps / 1000.0:.3f} ns, "
          f"nets {found} of {coverage.nets} ({share:.2f} %), pins {coverage.covered} of {coverage.pins}, "
          f"unknown {x_share:.3f} % of net time, {arguments.clock} period {period_ps:.1f} ps")
    for name in coverage.missing[:10]:
        print(f"  no activity: {name}")

    faults = []
    if share < arguments.min_nets:
        faults.append(f"activity of {share:.2f} % of the nets, below {arguments.min_nets} %")
    if not toggles:
        faults.append(f"{arguments.clock} does not toggle")
    elif abs(period_ps - arguments.period_ps) > arguments.period_tolerance_ps:
        faults.append(f"period, {arguments.clock} runs at {period_ps:.1f} ps and the mode at "
                      f"{arguments.period_ps:g} ps")
    for fault in faults:
        print(f"FAULT {arguments.design}: {fault}")
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def read_level(path):
    try:
        data = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    for key in ["level", "mode", "window_ns", "total", "groups", "parts", "allowance", "partitions",
                "in_this_run", "faults"]:
        if key not in data:
            raise InputError(f"{path}: no {key}")
    if data["faults"]:
        raise InputError(f"{path}: the run of {data['level']} had {data['faults']} faults")
    return data


def read_reference(item):
    level, _, path = item.partition("=")
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        raise InputError(f"{path}: no figures ({error})")
    missing = [name for name in REFERENCE_FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return level, figures


# Figures of a sign-off report against the own run's. The sign-off's
# macro figure holds the memories, their allowance and the partitions.
REFERENCE_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                     "macro_power_mw", "sequential_power_mw", "clock_power_mw",
                     "combinational_power_mw", "workload_ns"]


def own_figures(data, total, partitions):
    groups, parts = data["groups"], data["parts"]
    return [total, parts["internal"], parts["switching"], parts["leakage"],
            groups["memories"] + data["allowance"] + partitions, groups["registers"],
            groups["clock network"], groups["combinational"], data["window_ns"]]


def row(name, values, width=12):
    return "  " + f"{name:<{width}}" + "".join(f"{value:>11.3f}" for value in values)


def table_command(arguments):
    levels = {}
    for path in arguments.levels:
        data = read_level(path)
        levels[data["level"]] = data
    modes = {data["mode"] for data in levels.values()}
    if len(modes) != 1:
        raise InputError(f"levels of different modes: {sorted(modes)}")
    mode = modes.pop()
    reference = dict(read_reference(item) for item in arguments.reference)

    # Each partition counts at the total of its own run, once per copy.
    block, inside = {}, {}
    for level, data in levels.items():
        inside[level] = 0.0
        for part, count in data["partitions"].items():
            if part not in block:
                raise InputError(f"{level}: partition {part} has no run of its own in this table")
            inside[level] += count * block[part]
        block[level] = data["total"] + data["allowance"] + inside[level]

    print(f"POWER {mode} at TT in mW, each partition copy at its own run's total")
    print("  " + f"{'level':<12}" + "".join(f"{name:>11}" for name in
          ["internal", "switching", "leakage", "memories", "allowance", "registers",
           "clock net", "combinat.", "partitions", "total"]))
    for level, data in levels.items():
        groups, parts = data["groups"], data["parts"]
        print(row(level, [parts["internal"], parts["switching"], parts["leakage"], groups["memories"],
                          data["allowance"], groups["registers"], groups["clock network"],
                          groups["combinational"], inside[level], block[level]]))
    windows = [f"{level} {data['window_ns']:.1f} ns" for level, data in levels.items()]
    print(f"  window {', '.join(windows)}")

    # The top's own run also gives each partition copy on the top's workload.
    for level, data in levels.items():
        if data["in_this_run"]:
            print(f"PARTITIONS in the run of {level}, against their own runs")
            for instance, figures in data["in_this_run"].items():
                own = figures["total"] + figures["allowance"]
                theirs = block.get(figures.get("module"))
                text = f"  {instance:<12}{own:>11.3f} mW"
                if theirs:
                    text += f"  own run {theirs:.3f} mW, {100.0 * (own - theirs) / theirs:+.2f} %"
                print(text)

    if reference:
        print("REFERENCE own against sign-off, mW and %")
        print("  " + f"{'level':<12}{'':<10}" + "".join(f"{name:>11}" for name in
              ["total", "internal", "switching", "leakage", "macro", "sequential",
               "clock", "combinat.", "window ns"]))
        for level, figures in reference.items():
            if level not in levels:
                raise InputError(f"a reference for {level}, which is not in this table")
            ours = own_figures(levels[level], block[level], inside[level])
            theirs = [figures[name] for name in REFERENCE_FIGURES]
            print(row(level, [], 12) + f"{'own':<10}" + "".join(f"{value:>11.3f}" for value in ours))
            print(row("", [], 12) + f"{'sign-off':<10}" + "".join(f"{value:>11.3f}" for value in theirs))
            print(row("", [], 12) + f"{'diff. %':<10}" + "".join(
                f"{100.0 * (a - b) / b:>+11.2f}" if b else f"{'':>11}" for a, b in zip(ours, theirs)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="workload activity onto cell pins, and power tables")
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity", help="net activity of a scope onto the pins of a netlist")
    activity.add_argument("--netlist", action="append", required=True,
                          help="each netlist whose modules the design holds")
    activity.add_argument("--design", required=True, help="module of the netlist")
    activity.add_argument("--saif", required=True, help="the simulator's activity")
    activity.add_argument("--scope", required=True, help="instance path of the design, / between names")
    activity.add_argument("--out", required=True, help="activity by pin, SAIF")
    activity.add_argument("--clock", default="clk")
    activity.add_argument("--period-ps", type=float, required=True)
    activity.add_argument("--period-tolerance-ps", type=float, default=1.0)
    activity.add_argument("--min-nets", type=float, default=99.0, help="percent of the nets")

    table = commands.add_parser("table", help="levels and block total from the power runs")
    table.add_argument("levels", nargs="+", help="JSON of each level's power run, partitions first")
    table.add_argument("--reference", action="append", default=[], help="LEVEL=report.json")

    arguments = parser.parse_args()
    try:
        if arguments.command == "activity":
            return activity_command(arguments)
        return table_command(arguments)
    except InputError as error:
        print(f"power_own: {error}")
        return 2
    except ActivityError as error:
        print(f"FAULT {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
