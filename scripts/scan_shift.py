#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    scan chains traced in a netlist, and their shift bench
# ============================================================================
"""Scan chains of a stitched netlist and a bench that shifts through them.

Each chain is traced from scan_in[i] through the scan inputs (SI) of the
flops, inverters and buffers, and the partitions' own chains, to
scan_out[i]. An ASAP7 scan flop has only QN, so each flop inverts, and so
does each inverter between flops. Every scan flop must lie on a chain and
take its SE from scan_en, and so must every clock gate, which opens on SE
in shift. Where a chain file is given, its order and inversions must equal
the netlist's.

Chain file, as the layout flow writes it: '#' starts a comment;
'chain INDEX clock CLOCK flops LENGTH scan_out_inverted PARITY' opens a
chain, followed by one line a flop from scan_in on, 'POSITION INSTANCE
PARITY', where PARITY counts the inversions between scan_in and the flop's
state, modulo 2; 'chain INDEX through INSTANCE scan_in[BIT]' names a chain
that is a partition's chain BIT.

The bench holds scan_en high, shifts a pattern longer than the chain into
each scan_in and checks each bit at scan_out after the chain's length,
inverted where the chain inverts. The gates' enables are left as the
design drives them, since a force on a gate's input pin holds its whole
net, which can also carry a chain. Exit status: 0 when the chains are
whole, 1 on a broken chain, 2 when a file is missing or not understood.
"""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB)\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
DECLARATION = {"wire", "reg", "supply0", "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$",
                      re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)",
                        re.S)
RANGE = re.compile(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", re.S)


class NetlistError(Exception):
    pass


class ChainFault(Exception):
    pass


def clean(name):
    """A net or instance name without escape and spaces."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port: (direction, width or None)
        self.wires = {}          # bus: width
        self.instances = {}      # instance: (cell, {pin: expression})
        self.aliases = []        # (left, right)

    def bits(self, expression):
        """Nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            nets = []
            for part in split_top(expression[1:-1]):
                nets.extend(self.bits(part))
            return nets
        if re.match(r"^\d*'[bB][01xXzZ]+$", expression):
            digits = expression.split("'")[1][1:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if expression.startswith("\\"):
            return [clean(expression)]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]$", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if re.match(r"^[A-Za-z_][\w$]*$", expression):
            width = self.wires.get(expression)
            if width is None and expression in self.ports:
                width = self.ports[expression][1]
            if width:
                high, low = width
                step = -1 if high >= low else 1
                return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
            return [expression]
        raise NetlistError(f"{self.name}: expression not understood: {expression[:60]}")


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, modules):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    module = None
    for statement in statements(text):
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = re.split(r"[\s(\[]", statement, maxsplit=1)[0]
        if word == "module":
            name = re.split(r"[\s(]", statement.split(None, 1)[1], maxsplit=1)[0]
            module = Module(name)
            modules[name] = module
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:60]}")
        if word in ("input", "output", "inout"):
            rest = statement[len(word):].strip()
            rest = re.sub(r"^(wire|logic|reg)\s+", "", rest)
            width = None
            match = RANGE.match(rest)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                rest = match.group(3)
            for name in rest.split(","):
                module.ports[clean(name)] = (word, width)
            continue
        if word in DECLARATION:
            rest = statement[len(word):].strip()
            match = RANGE.match(rest)
            if match:
                for name in match.group(3).split(","):
                    module.wires[clean(name)] = (int(match.group(1)), int(match.group(2)))
            continue
        if word == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            if not right:
                raise NetlistError(f"{path}: assignment not understood: {statement[:60]}")
            module.aliases.append((left.strip(), right.strip()))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: not understood: {statement[:60]}")
        pins = {}
        body = match.group(3).strip()
        if body:
            for pin, expression in CONNECTION.findall(body + " "):
                pins[clean(pin)] = expression
            if not pins:
                raise NetlistError(f"{path}: connections by order are not read: {statement[:60]}")
        module.instances[clean(match.group(2))] = (match.group(1), pins)


class Level:
    """Connectivity of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            left_bits, right_bits = module.bits(left), module.bits(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: widths differ in assign {left} = {right}")
            for a, b in zip(left_bits, right_bits):
                a, b = find(a), find(b)
                if a != b:
                    # A constant stays the name of its set.
                    if a.startswith("1'b"):
                        a, b = b, a
                    parent[a] = b
        self.find = find
        self.loads = defaultdict(list)     # net: [(instance, pin, bit)]
        self.driver = {}                   # net: (instance, pin)
        self.shorted = set()               # nets of more than one driver
        self.pins = {}                     # instance: {pin: [nets]}
        for instance, (cell, connections) in module.instances.items():
            self.pins[instance] = {}
            for pin, expression in connections.items():
                nets = [find(net) for net in module.bits(expression)] if expression else []
                self.pins[instance][pin] = nets
                output = self.is_output(cell, pin)
                for bit, net in enumerate(reversed(nets)):
                    if output:
                        if net in self.driver:
                            self.shorted.add(net)
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin, bit))

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("input",))[0] == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    def cell(self, instance):
        return self.module.instances[instance][0]

    def port_net(self, port, bit):
        width = self.module.ports[port][1]
        return self.find(f"{port}[{bit}]" if width else port)


def trace(level, index, prefix, levels, through=None):
    """Stages [(instance, inversions)] of chain index in a level; the
    partition chains that it passes are added to through."""
    module = level.module
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise NetlistError(f"{module.name} has no port {port}")
    ends = {}
    high, low = module.ports["scan_out"][1] or (0, 0)
    for bit in range(min(high, low), max(high, low) + 1):
        ends[level.port_net("scan_out", bit)] = bit

    for net, bit in ends.items():
        if bit == index and net in level.shorted:
            raise ChainFault(f"{module.name} scan_out[{index}] has more than one driver")
    stages = []
    seen = set()
    net = level.port_net("scan_in", index)
    while True:
        if net in level.shorted:
            raise ChainFault(f"{module.name} chain {index}: net {net} has more than one driver")
        if net in ends:
            found = (None, "scan_out", ends[net], 0)
        else:
            found = next_stage(level, net, ends)
        if found is None:
            raise ChainFault(f"{module.name} chain {index} stops at net {net} "
                             f"after {len(stages)} flops")
        instance, pin, bit, inverters = found
        if stages:
            name, inversions = stages[-1]
            stages[-1] = (name, inversions + inverters)
        elif inverters:
            raise ChainFault(f"{module.name} chain {index} inverts before its first flop")
        if instance is None:
            if bit != index:
                raise ChainFault(f"{module.name} chain {index} ends at scan_out[{bit}]")
            return stages
        if instance in seen:
            raise ChainFault(f"{module.name} chain {index} loops at {instance}")
        seen.add(instance)
        cell = level.cell(instance)
        if SCAN_FLOP.match(cell):
            output = "QN" if "QN" in level.pins[instance] else "Q"
            stages.append((prefix + instance, 1 if output == "QN" else 0))
            nets = level.pins[instance].get(output, [])
            if len(nets) != 1:
                raise ChainFault(f"{module.name} scan flop {instance} has no {output}")
            net = nets[0]
        else:
            inner = levels[cell]
            if through is not None:
                through.append((prefix + instance, bit))
            inner_stages = trace(inner, bit, f"{prefix}{instance}/", levels)
            if not inner_stages:
                raise ChainFault(f"{module.name} chain {index}: {instance} chain {bit} is empty")
            stages.extend(inner_stages)
            outputs = list(reversed(level.pins[instance].get("scan_out", [])))
            if bit >= len(outputs):
                raise ChainFault(f"{module.name}: {instance} scan_out[{bit}] is open")
            net = outputs[bit]


def next_stage(level, net, ends, depth=0):
    """The scan input or scan_out that a net reaches through inverters and
    buffers: (instance, pin, bit, inversions), with no instance at scan_out."""
    found = []
    for instance, pin, bit in level.loads.get(net, []):
        cell = level.cell(instance)
        if pin == "SI" and SCAN_FLOP.match(cell):
            found.append((instance, pin, bit, 0))
        elif pin == "scan_in" and cell in level.modules:
            found.append((instance, pin, bit, 0))
        elif depth < 200 and (INVERTER.match(cell) or BUFFER.match(cell)):
            outputs = level.pins[instance].get("Y", [])
            inverted = 1 if INVERTER.match(cell) else 0
            if len(outputs) != 1:
                continue
            if outputs[0] in ends:
                found.append((None, "scan_out", ends[outputs[0]], inverted))
                continue
            beyond = next_stage(level, outputs[0], ends, depth + 1)
            if beyond is not None:
                found.append(beyond[:3] + (beyond[3] + inverted,))
    if len(found) > 1:
        names = ", ".join(sorted(str(item[0] or "scan_out") for item in found))
        raise ChainFault(f"{level.module.name} net {net} forks into {names}")
    return found[0] if found else None


def source(level, net, enable):
    """Whether a net is enable through buffers and pairs of inverters."""
    inverted = 0
    for _ in range(64):
        if net is None or net == enable:
            break
        driver = level.driver.get(net)
        if driver is None:
            return False
        driver_cell = level.cell(driver[0])
        if INVERTER.match(driver_cell):
            inverted ^= 1
        elif not BUFFER.match(driver_cell):
            return False
        net = level.pins[driver[0]].get("A", [None])[0]
    return net == enable and not inverted


def check_enables(level):
    """Each scan flop and clock gate takes SE from scan_en."""
    enable = level.port_net("scan_en", 0) if "scan_en" in level.module.ports else None
    if enable is None:
        raise NetlistError(f"{level.module.name} has no port scan_en")
    for instance, (cell, _) in level.module.instances.items():
        if SCAN_FLOP.match(cell):
            kind = "scan flop"
        elif CLOCK_GATE.match(cell):
            kind = "clock gate"
        else:
            continue
        nets = level.pins[instance].get("SE", [])
        if len(nets) != 1 or not source(level, nets[0], enable):
            raise ChainFault(f"{level.module.name} {kind} {instance} takes SE "
                             f"from {nets[0] if nets else 'nothing'}, not scan_en")


def clock_gate_of(level, instance):
    """The clock gate that drives a flop's CLK through buffers and
    inverters, or None."""
    nets = level.pins[instance].get("CLK", [])
    net = nets[0] if len(nets) == 1 else None
    for _ in range(64):
        driver = level.driver.get(net) if net is not None else None
        if driver is None:
            return None
        driver_cell = level.cell(driver[0])
        if CLOCK_GATE.match(driver_cell):
            return driver[0]
        if not (INVERTER.match(driver_cell) or BUFFER.match(driver_cell)):
            return None
        net = level.pins[driver[0]].get("A", [None])[0]
    return None


def gates(level, levels):
    """Counts of the clock gates of a level and its partitions, and of the
    scan flops behind them."""
    found, gated = 0, 0
    for instance, (cell, _) in level.module.instances.items():
        if CLOCK_GATE.match(cell):
            found += 1
        elif SCAN_FLOP.match(cell):
            if clock_gate_of(level, instance) is not None:
                gated += 1
        elif cell in levels:
            inner_found, inner_gated = gates(levels[cell], levels)
            found += inner_found
            gated += inner_gated
    return found, gated


def flops(level, prefix, levels):
    names = []
    for instance, (cell, _) in level.module.instances.items():
        if SCAN_FLOP.match(cell):
            names.append(prefix + instance)
        elif cell in levels:
            names.extend(flops(levels[cell], f"{prefix}{instance}/", levels))
    return names


def read_chains(path):
    """{chain: {length, parity, flops: [(instance, parity)], through}}"""
    chains = {}
    current = None
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split("#", 1)[0].replace("\\", "").split()
                if not words:
                    continue
                try:
                    if words[0] == "chain" and len(words) == 5 and words[2] == "through":
                        bit = re.match(r"^scan_in\[(\d+)\]$", words[4])
                        current = int(words[1])
                        chains[current] = {"through": (words[3], int(bit.group(1)))}
                    elif words[0] == "chain" and len(words) == 8 and words[2] == "clock" \
                            and words[4] == "flops" and words[6] == "scan_out_inverted":
                        current = int(words[1])
                        chains[current] = {"length": int(words[5]), "parity": int(words[7]),
                                           "flops": []}
                    elif len(words) == 3 and current is not None and "flops" in chains[current]:
                        flops = chains[current]["flops"]
                        if int(words[0]) != len(flops):
                            raise ValueError
                        flops.append((words[1], int(words[2])))
                    else:
                        raise ValueError
                except (ValueError, AttributeError):
                    raise NetlistError(f"{path}:{number}: not understood: {line.strip()}")
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    return chains


def compare_chain(index, listed, found):
    """The difference between a chain in the chain file and in the netlist."""
    if "through" in listed:
        if found["through"] != [listed["through"]] or not all(
                name.startswith(listed["through"][0] + "/") for name, _ in found["stages"]):
            return f"runs through {found['through'] or 'no partition'}, " \
                   f"not {listed['through'][0]} alone"
        return None
    if found["through"]:
        return f"runs through {found['through']}"
    if listed["length"] != len(listed["flops"]):
        return f"lists {len(listed['flops'])} flops, not {listed['length']}"
    if listed["length"] != found["length"]:
        return f"has {found['length']} flops in the netlist, {listed['length']} in the file"
    parity = 0
    for position, ((name, state), (found_name, inversions)) in enumerate(
            zip(listed["flops"], found["stages"])):
        if name != found_name:
            return f"has {found_name} at position {position}, the file {name}"
        if state != parity:
            return f"inverts {parity} times before {name}, the file says {state}"
        parity = (parity + inversions) % 2
    if listed["parity"] != parity:
        return f"scan_out inversion {parity}, the file says {listed['parity']}"
    return None


def thue_morse(start, length):
    """0110 1001 ... from position start on."""
    return [bin(position).count("1") % 2 for position in range(start, start + length)]


def write_bench(path, module, clocks, chains, extra, period):
    lines = [
        "// scan shift bench, written by scan_shift.py",
        "module tb;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        "  logic clk = 1'b0;",
        f"  always #{period / 2} clk = ~clk;",
        "",
    ]
    connections = []
    for port, (direction, width) in module.ports.items():
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if port in clocks:
            connections.append(f"    .{port}(clk)")
        elif direction == "output":
            lines.append(f"  wire {declared}{port}_out;")
            connections.append(f"    .{port}({port}_out)")
        else:
            value = "'1" if port == "scan_en" else "'0"
            lines.append(f"  logic {declared}{port}_in = {value};")
            connections.append(f"    .{port}({port}_in)")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]

    cycles = max(chain["length"] for chain in chains.values()) + extra
    lines += ["  int faults = 0;", "", "  initial begin"]
    for index, chain in sorted(chains.items()):
        pattern = thue_morse(7 * index, chain["length"] + extra)
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"    automatic bit [{len(pattern) - 1}:0] pattern_{index} = {len(pattern)}'b{bits};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for index, chain in sorted(chains.items()):
        lines.append(f"      scan_in_in[{index}] = cycle < {chain['length'] + extra} ? "
                     f"pattern_{index}[cycle] : 1'b0;")
    lines += ["      @(posedge clk);", "      @(negedge clk);"]
    for index, chain in sorted(chains.items()):
        length, parity = chain["length"], chain["inversions"] % 2
        lines += [
            f"      if (cycle + 1 >= {length} && cycle + 1 - {length} < {length + extra}) begin",
            f"        if (scan_out_out[{index}] !== (pattern_{index}[cycle + 1 - {length}] ^ 1'b{parity})) begin",
            "          faults++;",
            f"          if (faults <= 10) $display(\"FAULT chain {index} bit %0d: scan_out %b, expected %b\",",
            f"                                     cycle + 1 - {length}, scan_out_out[{index}],",
            f"                                     pattern_{index}[cycle + 1 - {length}] ^ 1'b{parity});",
            "        end",
            "      end",
        ]
    lines += [
        "    end",
        "    if (faults > 0) begin",
        "      $error(\"scan_shift: %0d bits wrong\", faults);",
        "    end else begin",
        f"      $display(\"scan_shift: {len(chains)} chains shifted {cycles} bits each\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", help="chain file written by the layout flow")
    parser.add_argument("--bench", help="shift bench to write")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports")
    parser.add_argument("--extra", type=int, default=16,
                        help="pattern bits beyond the chain length")
    parser.add_argument("--period", type=float, default=10.0, help="shift period, ns")
    parser.add_argument("netlists", nargs="+", help="netlists of the level and its partitions")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlists:
            read_netlist(path, modules)
        if options.top not in modules:
            raise NetlistError(f"no netlist holds {options.top}")
        levels = {name: Level(module, modules) for name, module in modules.items()}
        top = levels[options.top]
        high, low = top.module.ports.get("scan_in", ("input", None))[1] or (0, 0)
        count = max(high, low) + 1

        traced = {}
        for index in range(count):
            through = []
            stages = trace(top, index, "", levels, through)
            traced[index] = {"length": len(stages),
                             "inversions": sum(inversions for _, inversions in stages),
                             "stages": stages, "through": through}
        for level in levels.values():
            if flops(level, "", {}) or gates(level, {})[0]:
                check_enables(level)
        on_chains = {name for chain in traced.values() for name, _ in chain["stages"]}
        scan_flops = flops(top, "", levels)
        missing = [name for name in scan_flops if name not in on_chains]
        if missing:
            raise ChainFault(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
        clock_gates, gated = gates(top, levels)

        for index, chain in traced.items():
            print(f"chain {index:2d}  {chain['length']:5d} flops  "
                  f"{chain['inversions']:5d} inversions  "
                  f"{'inverts' if chain['inversions'] % 2 else 'keeps'} the pattern")
        print(f"scan_shift: {len(scan_flops)} scan flops on chains, {gated} of them "
              f"behind {clock_gates} clock gates, every gate's SE on scan_en")

        if options.chains:
            listed = read_chains(options.chains)
            if sorted(listed) != sorted(traced):
                raise ChainFault(f"{options.chains} lists chains {sorted(listed)}, "
                                 f"the netlist has {sorted(traced)}")
            for index, chain in sorted(listed.items()):
                difference = compare_chain(index, chain, traced[index])
                if difference:
                    raise ChainFault(f"chain {index} {difference} ({options.chains})")
            print(f"scan_shift: {options.chains} agrees with the netlist")

        if options.bench:
            write_bench(options.bench, top.module, options.clocks, traced,
                        options.extra, options.period)
    except NetlistError as error:
        print(f"scan_shift: {error}")
        return 2
    except ChainFault as error:
        print(f"VIOLATION {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
