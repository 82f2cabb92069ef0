#!/usr/bin/env python3
# ============================================================================
# cone_patch.py    functional patch from a revised netlist's register cones
# ============================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False

    def kind(self):
        return (tuple(sorted(self.inputs)), tuple(sorted(self.outputs.items())))


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        direction = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    cell.outputs[pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cell.sequential = True
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell.clock_gate = True
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() in ("0", "1"):
        value = int(expression.strip())
        return lambda v: MASK if value else 0
    code = compile(expression, "<liberty>", "eval")
    return lambda v: eval(code, {}, {"v": v}) & MASK


# ----------------------------------------------------------------------------
# Gate netlists
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.ports = {}
        self.cells = cells
        self.assigns = []
        if path:
            self.parse(path)
            self.index()

    def patched(self, patch):
        result = Netlist(None, self.cells)
        result.ports = self.ports
        result.assigns = self.assigns
        result.insts = {name: (cell, dict(pins)) for name, (cell, pins) in self.insts.items()}
        for (inst, pin), net in patch.rewires.items():
            result.insts[inst][1][pin] = net
        for inst, (name, cell, pins) in patch.added.items():
            result.insts[name] = (cell, dict(pins))
        result.index()
        return result

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = text.split(";")
        widths = {}
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                rest = tokens[1:]
                low, high = 0, 0
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in [t for t in rest if t != ","]:
                    name = self.plain(name)
                    if head != "wire":
                        widths[name] = (high, low, head)
                continue
            if head in ("module", "endmodule"):
                continue
            if head == "assign":
                left, right = self.bits(tokens[1:tokens.index("=")]), self.bits(tokens[tokens.index("=") + 1:])
                self.assigns.extend(zip(left, right))
                continue
            if len(tokens) > 2 and tokens[2] == "(":
                cell, name = tokens[0], self.plain(tokens[1])
                pins = {}
                position = 3
                while position < len(tokens):
                    if tokens[position] == "." :
                        pin = tokens[position + 1]
                        depth = 0
                        start = position + 3
                        end = start
                        while True:
                            if tokens[end] == "(":
                                depth += 1
                            elif tokens[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        bits = self.bits(tokens[start:end])
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{offset}]"] = bit
                        position = end + 1
                    else:
                        position += 1
                self.insts[name] = (cell, pins)
        for name, (high, low, direction) in widths.items():
            if high == low == 0 and not self.is_bus(name, widths):
                self.ports[name] = direction
            else:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    @staticmethod
    def is_bus(name, widths):
        high, low, _ = widths[name]
        return high != low

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, tokens):
        tokens = [t for t in tokens if t not in ("{", "}")]
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            if re.match(r"\d+'", token):
                result.append("1'b" + token[-1])
                position += 1
                continue
            name = self.plain(token)
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                name = f"{name}[{tokens[position + 2]}]"
                position += 4
            else:
                position += 1
            result.append(name)
        return result

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.gate_memo = None
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)
            else:
                self.loads[name].append(("PORT", name))
        for left, right in self.assigns:
            self.loads[right].append(("ASSIGN", left))
            self.driver[left] = ("ASSIGN", right)
        for name, (cell, pins) in self.insts.items():
            lib = self.cells.get(cell)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if lib is not None and (pin in lib.outputs or base in lib.outputs):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        lib = self.cells.get(self.insts[name][0])
        return lib is not None and lib.sequential and "CLK" in lib.inputs

    def is_macro(self, name):
        return self.insts[name][0].startswith("fakeram")

    def is_clock_gate(self, name):
        lib = self.cells.get(self.insts[name][0])
        return lib is not None and lib.clock_gate

    def registers(self):
        return {register_key(n): n for n in self.insts if self.is_register(n)}

    # ------------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------------
    def passes_clock(self, name):
        lib = self.cells.get(self.insts[name][0])
        return (lib is not None and not lib.sequential and not lib.clock_gate
                and len(lib.inputs) == 1 and len(lib.outputs) == 1)

    def clock_sinks(self, net):
        """Registers, macros and clock gates that a clock net reaches through
        buffers and inverters."""
        sinks = []
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for inst, pin in self.loads.get(current, []):
                if inst == "PORT":
                    continue
                if inst == "ASSIGN":
                    following = [pin]
                elif ((self.is_register(inst) or self.is_clock_gate(inst)) and pin == "CLK"
                        or self.is_macro(inst) and pin == "clk"):
                    sinks.append(inst)
                    continue
                elif self.passes_clock(inst):
                    lib = self.cells[self.insts[inst][0]]
                    following = [self.insts[inst][1].get(out) for out in lib.outputs]
                else:
                    continue
                for target in following:
                    if target and target not in seen:
                        seen.add(target)
                        stack.append(target)
        return sinks

    def sink_key(self, inst):
        return register_key(inst) if self.is_register(inst) else inst

    def clock_gates(self):
        """Each clock gate with the sink keys behind it."""
        if getattr(self, "gate_memo", None) is None:
            self.gate_memo = {}
            for name in self.insts:
                if self.is_clock_gate(name):
                    out = self.insts[name][1].get("GCLK")
                    self.gate_memo[name] = frozenset(
                        self.sink_key(sink) for sink in (self.clock_sinks(out) if out else []))
        return self.gate_memo

    def gate_label(self, name):
        sinks = sorted(self.clock_gates()[name])
        if not sinks:
            return f"{name} (no sink)"
        return f"{sinks[0]} and {len(sinks) - 1} more" if len(sinks) > 1 else sinks[0]

    def ungated_sinks(self, clock="clk"):
        return {self.sink_key(sink) for sink in self.clock_sinks(clock)
                if not self.is_clock_gate(sink)}


def register_key(name):
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
class Loop(Exception):
    def __init__(self, nets):
        super().__init__("combinational loop")
        self.nets = nets


class Simulator:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.values = {}
        self.functions = {}
        self.overrides = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(WIDTH)
        return self.sources[key]

    def value(self, net):
        stack = [net]
        values = self.values
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            pending = self.inputs_pending(current)
            if pending:
                if current in open_nets:
                    raise Loop([n for n in stack if n in open_nets])
                open_nets.add(current)
                stack.extend(pending)
                continue
            values[current] = self.evaluate(current)
            open_nets.discard(current)
            stack.pop()
        return values[net]

    def driver(self, net):
        return self.netlist.driver.get(net)

    def pin_net(self, inst, pin):
        return self.overrides.get((inst, pin), self.netlist.insts[inst][1].get(pin))

    def inputs_pending(self, net):
        if net.startswith("1'b"):
            return []
        driver = self.driver(net)
        if driver is None or driver[0] == "PORT":
            return []
        if driver[0] == "ASSIGN":
            return [] if driver[1] in self.values else [driver[1]]
        inst = driver[0]
        if (self.netlist.is_register(inst) or self.netlist.is_macro(inst)
                or self.netlist.is_clock_gate(inst)):
            return []
        lib = self.netlist.cells[self.netlist.insts[inst][0]]
        pending = []
        for pin in lib.inputs:
            source = self.pin_net(inst, pin)
            if source is not None and source not in self.values:
                pending.append(source)
        return pending

    def evaluate(self, net):
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        driver = self.driver(net)
        if driver is None:
            return 0
        if driver[0] == "PORT":
            return self.source(("port", net))
        if driver[0] == "ASSIGN":
            return self.values[driver[1]]
        inst, pin = driver
        if self.netlist.is_macro(inst):
            return self.source(("macro", inst, pin))
        if self.netlist.is_register(inst):
            state = self.source(("register", register_key(inst)))
            return state if pin == "Q" else (~state) & MASK
        if self.netlist.is_clock_gate(inst):
            return self.source(("gated clock", self.netlist.gate_label(inst)))
        cell = self.netlist.insts[inst][0]
        lib = self.netlist.cells[cell]
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(lib.outputs[pin])
        inputs = {}
        for name in lib.inputs:
            source = self.pin_net(inst, name)
            inputs[name] = self.values[source] if source is not None else 0
        return self.functions[key](inputs)


def fanout(netlist, start):
    """Cells behind a net up to registers, in an order that evaluates them."""
    order = []
    state = {}
    stack = [(start, False)]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if state.get(net):
            continue
        state[net] = True
        stack.append((net, True))
        for inst, pin in netlist.loads.get(net, []):
            if (inst in ("PORT", "ASSIGN") or netlist.is_register(inst) or netlist.is_macro(inst)
                    or netlist.is_clock_gate(inst)):
                continue
            cell = netlist.cells[netlist.insts[inst][0]]
            for out in cell.outputs:
                target = netlist.insts[inst][1].get(out)
                if target and not state.get(target):
                    stack.append((target, False))
    order.reverse()
    return order[1:]


def propagate(netlist, simulator, start, value, order):
    values = {start: value}
    for net in order:
        inst, pin = netlist.driver[net]
        cell = netlist.insts[inst][0]
        lib = netlist.cells[cell]
        key = (cell, pin)
        if key not in simulator.functions:
            simulator.functions[key] = compile_function(lib.outputs[pin])
        inputs = {}
        for name in lib.inputs:
            source = netlist.insts[inst][1].get(name)
            inputs[name] = values[source] if source in values else simulator.value(source) if source else 0
        values[net] = simulator.functions[key](inputs)
    return values


def endpoints(netlist):
    """Register data, clock gate enables, macro inputs and output ports, by a
    key shared by both netlists."""
    result = {}
    for name, (cell, pins) in netlist.insts.items():
        if netlist.is_register(name):
            result[("register", register_key(name))] = (name, "D")
        elif netlist.is_clock_gate(name):
            result[("gate", netlist.gate_label(name))] = (name, "ENA")
        elif netlist.is_macro(name):
            lib = netlist.cells[cell]
            for pin in pins:
                if pin.split("[")[0] in lib.inputs and pin != "clk":
                    result[("macro", name, pin)] = (name, pin)
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result[("port", port)] = ("PORT", port)
    return result


def pair_gates(old, new):
    """Clock gates of both netlists paired by the sinks behind them."""
    old_by_sinks = defaultdict(list)
    for name, sinks in old.clock_gates().items():
        old_by_sinks[sinks].append(name)
    new_by_sinks = defaultdict(list)
    for name, sinks in new.clock_gates().items():
        new_by_sinks[sinks].append(name)
    pairs = []
    for sinks in sorted(set(old_by_sinks) & set(new_by_sinks), key=sorted):
        if len(old_by_sinks[sinks]) == len(new_by_sinks[sinks]) == 1:
            pairs.append((old_by_sinks[sinks][0], new_by_sinks[sinks][0]))
    paired_old = {a for a, _ in pairs}
    paired_new = {b for _, b in pairs}
    only_old = sorted(set(old.clock_gates()) - paired_old)
    only_new = sorted(set(new.clock_gates()) - paired_new)
    return pairs, only_old, only_new


def endpoint_net(netlist, simulator, point):
    inst, pin = point
    if inst == "PORT":
        return pin
    return simulator.pin_net(inst, pin)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, old, new, old_sim, new_sim, prefix, signatures):
        self.old, self.new = old, new
        self.old_sim, self.new_sim = old_sim, new_sim
        self.prefix = prefix
        self.added = {}
        self.added_nets = {}
        self.rewires = {}
        self.copied = {}
        self.by_signature = signatures
        self.reused = set()
        self.reach_memo = {}
        self.visited = {}
        self.gate_map = {}

    # An old net of the signature, unless the patch is known to change it
    def existing(self, signature):
        for net in self.by_signature.get(signature, []):
            if net not in self.tainted:
                self.reused.add(net)
                return net
        return None

    def same_kind(self, old_inst, new_inst):
        old_cell = self.old.cells[self.old.insts[old_inst][0]]
        new_cell = self.new.cells[self.new.insts[new_inst][0]]
        return old_cell.kind() == new_cell.kind()

    def behind_buffers(self, net):
        driver = self.old.driver.get(net)
        while driver and driver[0] not in ("PORT", "ASSIGN"):
            cell = self.old.cells[self.old.insts[driver[0]][0]]
            if not re.match(r"BUF|HB", cell.name) or self.old.is_register(driver[0]):
                return driver
            net = self.old_sim.pin_net(driver[0], "A")
            driver = self.old.driver.get(net)
        return driver

    def fix(self, old_inst, old_pin, new_net):
        if (old_inst, old_pin) in self.visited:
            if self.visited[(old_inst, old_pin)] != new_net:
                raise SystemExit(f"cone_patch: {old_inst}/{old_pin} is wanted for two functions")
            return
        self.visited[(old_inst, old_pin)] = new_net
        target = self.new_sim.value(new_net)
        old_net = self.old_sim.pin_net(old_inst, old_pin)
        if self.old_sim.value(old_net) == target and old_net not in self.tainted:
            self.reused.add(old_net)
            return
        match = self.existing(target)
        if match is not None:
            self.rewire(old_inst, old_pin, match)
            return
        old_driver = self.behind_buffers(old_net)
        new_driver = self.new.driver.get(new_net)
        if (old_driver and new_driver and old_driver[0] not in ("PORT", "ASSIGN")
                and new_driver[0] not in ("PORT", "ASSIGN")
                and not self.old.is_register(old_driver[0]) and not self.new.is_register(new_driver[0])
                and not self.old.is_macro(old_driver[0])
                and old_driver[1] == new_driver[1]
                and self.same_kind(old_driver[0], new_driver[0])
                and self.gate_map.get(old_driver[0], new_driver[0]) == new_driver[0]
                and self.private(old_driver[0])):
            inst = old_driver[0]
            self.gate_map[inst] = new_driver[0]
            for pin in self.new.cells[self.new.insts[new_driver[0]][0]].inputs:
                self.fix(inst, pin, self.new.insts[new_driver[0]][1][pin])
            return
        self.rewire(old_inst, old_pin, self.copy(new_net))

    def private(self, inst):
        """A gate may change if every endpoint it reaches is one that changes."""
        return all(point in self.changing for point in self.reach(inst))

    def reach(self, inst):
        if inst in self.reach_memo:
            return self.reach_memo[inst]
        points = set()
        stack = [inst]
        seen = {inst}
        while stack:
            current = stack.pop()
            cell = self.old.cells[self.old.insts[current][0]]
            for pin, net in self.old.insts[current][1].items():
                if pin not in cell.outputs:
                    continue
                for load, load_pin in self.old.loads.get(net, []):
                    if load == "PORT":
                        points.add(("port", load_pin))
                    elif load == "ASSIGN":
                        points.add(("port", load_pin))
                    elif self.old.is_register(load):
                        if load_pin == "D":
                            points.add(("register", register_key(load)))
                    elif self.old.is_clock_gate(load):
                        if load_pin == "ENA":
                            points.add(("gate", self.old.gate_label(load)))
                    elif self.old.is_macro(load):
                        points.add(("macro", load, load_pin))
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        self.reach_memo[inst] = points
        return points

    def substitute(self, old_net, new_net, form):
        """Loads of an old net move to a revised signal, alone or gated with the
        old net; scan inputs stay."""
        loads = [(inst, pin) for inst, pin in self.old.loads.get(old_net, [])
                 if inst not in ("PORT", "ASSIGN") and not (pin == "SI" and self.old.is_register(inst))]
        net = self.copy(new_net)
        if form != "plain":
            gate = f"{self.prefix}{form}_{len(self.added)}"
            master = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R"}[form]
            output = f"{self.prefix}net_{form}_{len(self.added)}"
            self.added[gate] = (gate, master, {"A": old_net, "B": net, "Y": output})
            self.added_nets[output] = None
            net = output
        for inst, pin in loads:
            self.rewire(inst, pin, net)

    def rewire(self, inst, pin, net):
        self.rewires[(inst, pin)] = net

    def copy(self, new_net):
        if new_net in self.copied:
            return self.copied[new_net]
        match = self.existing(self.new_sim.value(new_net))
        if match is not None:
            self.copied[new_net] = match
            return match
        driver = self.new.driver.get(new_net)
        if driver is None or driver[0] in ("PORT", "ASSIGN"):
            raise SystemExit(f"cone_patch: no source for {new_net}")
        inst, pin = driver
        cell, pins = self.new.insts[inst]
        if self.new.is_clock_gate(inst):
            raise SystemExit(f"cone_patch: {new_net} needs a copy of clock gate {inst}")
        if self.new.is_register(inst):
            name = inst
        else:
            name = self.prefix + inst.strip("_").replace("$", "_")
        if inst not in self.added:
            self.added[inst] = (name, cell, {})
            for out_pin in self.new.cells[cell].outputs:
                if out_pin in pins:
                    net = self.prefix + "net_" + pins[out_pin].strip("_")
                    self.added[inst][2][out_pin] = net
                    self.added_nets[net] = pins[out_pin]
                    self.copied[pins[out_pin]] = net
            if self.new.is_register(inst):
                return self.copied[new_net]
            for in_pin in self.new.cells[cell].inputs:
                self.added[inst][2][in_pin] = self.copy(pins[in_pin])
        return self.copied[new_net]


def main():
    parser = argparse.ArgumentParser(description="register cones of a revised netlist as a patch")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="rev_b_")
    parser.add_argument("--patch", required=True, help="patch for the database, one edit a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    random.seed(args.seed)
    sys.setrecursionlimit(100000)
    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    sources = {}
    old_sim = Simulator(old, sources)
    new_sim = Simulator(new, sources)
    report = open(args.report, "w")

    # Clock gates
    # The tree is frozen, so the revision must keep exactly the base's gates
    # with the same sinks behind each one.
    pairs, only_old, only_new = pair_gates(old, new)
    print(f"clock gates paired: {len(pairs)}", file=report)
    for name in only_old:
        print(f"GATE of the database only: {name}, {old.gate_label(name)}", file=report)
    for name in only_new:
        print(f"GATE of the revision only: {name}, {new.gate_label(name)}", file=report)
    if only_old or only_new:
        report.close()
        raise SystemExit(f"cone_patch: {len(only_old) + len(only_new)} clock gates do not pair")

    # Endpoints whose function differs
    old_points = endpoints(old)
    new_points = endpoints(new)
    changing = set()
    added_registers = []
    for key, point in sorted(new_points.items()):
        new_value = new_sim.value(endpoint_net(new, new_sim, point))
        if key not in old_points:
            if key[0] == "register":
                added_registers.append(key)
                changing.add(key)
            continue
        if old_sim.value(endpoint_net(old, old_sim, old_points[key])) != new_value:
            changing.add(key)
    for key in sorted(set(old_points) - set(new_points)):
        print(f"endpoint of the database only: {key}", file=report)
    print(f"endpoints that change: {len(changing)}", file=report)
    for key in sorted(changing):
        print(f"  {'/'.join(key[1:])}", file=report)

    # A changed enable would change a gate, and an added register on a gate
    # would need one, so both stop the patch.
    ungated = new.ungated_sinks()
    refused = [f"enable of the gate of {key[1]} changes" for key in sorted(changing) if key[0] == "gate"]
    refused += [f"added register {key[1]} is not on the ungated clock" for key in added_registers
                if key[1] not in ungated]
    for line in refused:
        print(f"REFUSED {line}", file=report)
    if refused:
        report.close()
        raise SystemExit(f"cone_patch: {refused[0]}")

    signatures = defaultdict(list)
    for net in sorted(set(old.driver) | set(old.loads)):
        signatures[old_sim.value(net)].append(net)

    # Substitution points
    # A change often enters the old logic at one net, as a flag that gains a
    # condition. Moving that net's loads to the revised signal patches every
    # endpoint behind it for the price of the signal's own cone.
    differs = {}
    for key in changing:
        if key in old_points and key[0] != "port":
            old_value = old_sim.value(endpoint_net(old, old_sim, old_points[key]))
            differs[key] = old_value ^ new_sim.value(endpoint_net(new, new_sim, new_points[key]))
    order = sorted(differs)
    reach = defaultdict(int)
    for index, key in enumerate(order):
        start = endpoint_net(old, old_sim, old_points[key])
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            reach[net] |= 1 << index
            driver = old.driver.get(net)
            if not driver or driver[0] in ("PORT", "ASSIGN"):
                continue
            if old.is_register(driver[0]) or old.is_macro(driver[0]):
                continue
            for pin in cells[old.insts[driver[0]][0]].inputs:
                source = old.insts[driver[0]][1].get(pin)
                if source and source not in seen:
                    seen.add(source)
                    stack.append(source)
    revised = {}
    for net, driver in sorted(new.driver.items()):
        if driver[0] in ("PORT", "ASSIGN") or new.is_macro(driver[0]):
            continue
        revised.setdefault(new_sim.value(net), net)
    candidates = sorted(reach, key=lambda net: (-bin(reach[net]).count("1"), net))[:40]
    substitutions = []
    covered = set()
    for net in candidates:
        mask = reach[net]
        keys = [order[i] for i in range(len(order)) if mask >> i & 1 and order[i] not in covered]
        if len(keys) < 2:
            continue
        required = 0
        for key in keys:
            required |= differs[key]
        value = old_sim.value(net)
        want = ~value & required
        options = []
        for signal, new_net in revised.items():
            for form in ("plain", "and", "or"):
                result = {"plain": signal, "and": value & signal, "or": value | signal}[form]
                if result & required == want:
                    stray = bin((result ^ value) & ~required & MASK).count("1")
                    options.append((stray, form != "plain", new_net, form))
        # Each option is first judged on the cone behind the net alone.
        behind_nets = fanout(old, net)
        behind = [(key, endpoint_net(old, old_sim, point)) for key, point in old_points.items()
                  if key in new_points]
        cone = set(behind_nets) | {net}
        behind = [(key, point) for key, point in behind if point in cone]
        expected = {key: new_sim.value(endpoint_net(new, new_sim, new_points[key])) for key, _ in behind}
        for stray, _, new_net, form in sorted(options)[:400]:
            signal = new_sim.value(new_net)
            result = {"plain": signal, "and": value & signal, "or": value | signal}[form]
            values = propagate(old, old_sim, net, result, behind_nets)
            right = {key for key, point in behind if values.get(point, old_sim.value(point)) == expected[key]}
            broken = {key for key, _ in behind if key not in changing} - right
            gained = {key for key in right if key in differs} - covered
            if broken or not gained:
                continue
            substitutions.append((net, new_net, form))
            covered |= gained
            print(f"substitution of {net} by {form} {new_net}: {len(gained)} endpoints", file=report)
            break
        if len(covered) == len(differs):
            break

    # Nets of the database are reused where their signature fits. A reused
    # net that the patch itself changes is barred, and the patch built again.
    barred = set()
    for attempt in range(12):
        patch = Patch(old, new, old_sim, new_sim, args.prefix, signatures)
        patch.changing = changing
        patch.tainted = barred
        for step in substitutions:
            patch.substitute(*step)
        for key in sorted(changing - covered):
            point = new_points[key]
            if key in added_registers:
                patch.copy(new.insts[point[0]][1]["QN"])
                continue
            inst, pin = old_points[key]
            if inst == "PORT":
                raise SystemExit(f"cone_patch: output port {pin} changes; not handled")
            patch.fix(inst, pin, endpoint_net(new, new_sim, point))
        for key in added_registers:
            point = new_points[key]
            name, cell, pins = patch.added[point[0]]
            pins["D"] = patch.copy(new.insts[point[0]][1]["D"])
        patched = old.patched(patch)
        checked = Simulator(patched, sources)
        try:
            moved = {net for net in patch.reused if checked.value(net) != old_sim.value(net)}
            for key, point in endpoints(patched).items():
                checked.value(endpoint_net(patched, checked, point))
        except Loop as loop:
            moved = patch.reused & set(loop.nets)
            if not moved:
                raise SystemExit("cone_patch: the patch closes a loop through no reused net")
        print(f"attempt {attempt + 1}: {len(patch.added)} cells, {len(moved)} reused nets moved", file=report)
        if not moved:
            break
        barred |= moved

    # Check: the patched database against the revision, endpoint by endpoint
    patched_points = endpoints(patched)
    failures = 0
    for inst, pin in sorted(patch.rewires):
        if old.is_clock_gate(inst):
            failures += 1
            print(f"GATE CHANGED {inst}/{pin}", file=report)
    for key, point in new_points.items():
        expect = new_sim.value(endpoint_net(new, new_sim, point))
        if key not in patched_points:
            failures += 1
            print(f"MISSING {key}", file=report)
            continue
        if checked.value(endpoint_net(patched, checked, patched_points[key])) != expect:
            failures += 1
            print(f"MISMATCH {key}", file=report)

    # Dead gates: outputs that no pin reads once the patch is in
    readers = {net: len(loads) for net, loads in patched.loads.items()}
    dead = set()
    queue = list(old.insts)
    while queue:
        inst = queue.pop()
        if inst in dead:
            continue
        cell, pins = patched.insts[inst]
        lib = cells.get(cell)
        if (lib is None or not lib.outputs or old.is_register(inst) or old.is_macro(inst)
                or old.is_clock_gate(inst)):
            continue
        outputs = [net for pin, net in pins.items() if pin in lib.outputs]
        if outputs and all(readers.get(net, 0) == 0 for net in outputs):
            dead.add(inst)
            for pin, net in pins.items():
                if pin in lib.outputs:
                    continue
                readers[net] -= 1
                driver = patched.driver.get(net)
                if driver and driver[0] not in ("PORT", "ASSIGN"):
                    queue.append(driver[0])

    with open(args.patch, "w") as out:
        for inst, (name, cell, pins) in sorted(patch.added.items(), key=lambda item: item[1][0]):
            print(f"cell {name} {cell}", file=out)
        for net in sorted(patch.added_nets):
            print(f"net {net}", file=out)
        for inst, (name, cell, pins) in sorted(patch.added.items(), key=lambda item: item[1][0]):
            for pin, net in sorted(pins.items()):
                print(f"connect {name} {pin} {net}", file=out)
        for (inst, pin), net in sorted(patch.rewires.items()):
            print(f"connect {inst} {pin} {net}", file=out)
        for inst in sorted(dead):
            print(f"remove {inst}", file=out)

    print(f"cells added: {len(patch.added)}", file=report)
    print(f"registers added: {len(added_registers)}", file=report)
    print(f"pins rewired: {len(patch.rewires)}", file=report)
    print(f"cells removed: {len(dead)}", file=report)
    print(f"endpoints that differ after the patch: {failures}", file=report)
    report.close()
    print(open(args.report).read().split("cells added")[-1].strip())
    if failures:
        raise SystemExit(f"cone_patch: {failures} endpoints differ after the patch")


if __name__ == "__main__":
    main()
