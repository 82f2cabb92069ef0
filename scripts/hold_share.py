#!/usr/bin/env python3
# ============================================================================
# hold_share.py    how often each clock-gated register holds its value
# ============================================================================
"""Register groups of a clock-gated netlist, and their hold share in a run.

A netlist synthesized with clock gating has integrated clock gates named
clockgate$_N whose GCLK output drives the clock pins of a set of flip-flops.
The flip-flops are grouped by RTL register: the name less its $_DFF...
suffix and the bit indexes at the end of its last part, whose index is the
bit's place in the register's packed bits.

  hold_share.py monitor NETLIST... --scope LEVEL=PATH[,PATH...] --out FILE
      writes a SystemVerilog monitor, bound to the bench's top, that counts
      at every rising edge of each place's clock whether each register of
      the level (gated or not), and the bits of each gate, kept their value
      since the previous edge, and how many bits changed. It prints lines
      HOLD|GATE <place> <register|gate> cycles N held N toggles N bits N.

  hold_share.py table NETLIST... --scope ... --log RUN_LOG [--json FILE]
      reads those lines from the run's log and prints, per gated RTL
      register of each level, its bits, the gates that drive them and the
      share of cycles in which the whole register kept its value, then the
      share by gate (each gate's own bits kept), and the sums by module.
      A value kept is the measure of an enable that is off: an enable that
      is off keeps the value, but a value can also be loaded again
      unchanged, so both shares are upper bounds of the enable's off share.

Exit status: 0 on success, 2 when a netlist or the log cannot be read, a
register or gate of a netlist has no line in the log, or a count does not
fit.
"""

import argparse
import json
import re
import sys
from collections import OrderedDict, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                      re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
REGISTER_CELL = ("DFF", "SDF", "DHL", "DLL")
GATE_NAME = re.compile(r"^clockgate\$_\d+$")
COUNT = re.compile(r"^(HOLD|GATE) (\S+) (\S+) cycles (\d+) held (\d+) toggles (\d+) bits (\d+)$")


class HoldError(Exception):
    pass


def rtl_register(flop):
    """u_macs.g_mac[3].u_mac.acc_im[43]$_DFFE_PP_ -> u_macs.g_mac[3].u_mac.acc_im"""
    base = flop.split("$", 1)[0]
    head, _, last = base.rpartition(".")
    last = re.sub(r"(\[\d+\])+$", "", last)
    return f"{head}.{last}" if head else last


def bit_index(flop):
    """u_cand.cand_q[1000]$_DFFE_PP_ -> 1000; a register of one bit -> 0."""
    base = flop.split("$", 1)[0]
    match = re.search(r"\[(\d+)\]$", base.rpartition(".")[2])
    return int(match.group(1)) if match else 0


def read_netlist(path):
    """Level name, its registers {register: {bits, gated, gates}} and its
    gates {gate: [(register, bit), ...]}."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise HoldError(f"{path}: {error.strerror}")
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise HoldError(f"{path}: {len(modules)} modules, one expected")
    gate_of_net, flops = {}, []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell == "module":
            continue
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        if cell.startswith("ICG") and GATE_NAME.match(name):
            gate_of_net[pins.get("GCLK")] = name
        elif cell.startswith(REGISTER_CELL):
            flops.append((name, pins.get("CLK")))
    if not flops:
        raise HoldError(f"{path}: no flip-flop")
    registers, gates = OrderedDict(), OrderedDict()
    for name, clock in flops:
        register = rtl_register(name)
        entry = registers.setdefault(register, {"bits": 0, "gated": 0, "gates": set(), "top": 0})
        entry["bits"] += 1
        entry["top"] = max(entry["top"], bit_index(name))
        if clock in gate_of_net:
            gate = gate_of_net[clock]
            entry["gated"] += 1
            entry["gates"].add(gate)
            gates.setdefault(gate, []).append((register, bit_index(name)))
    return modules[0], registers, gates


def counter(lines, kind, scope, name, value, width, clock, index):
    """Counts at each rising edge whether value kept its last sample."""
    lines += [
        f"  logic [{width}-1:0] last_{index};",
        f"  longint cycles_{index} = 0, held_{index} = 0, toggles_{index} = 0;",
        f"  always @(posedge {clock}) begin",
        f"    if (cycles_{index} > 0) begin",
        f"      if ({value} == last_{index}) held_{index}++;",
        f"      toggles_{index} += $countones({value} ^ last_{index});",
        f"    end",
        f"    cycles_{index}++;",
        f"    last_{index} = {value};",
        f"  end",
        f"  final $display(\"{kind} {scope} {name} cycles %0d held %0d toggles %0d bits %0d\",",
        f"                 cycles_{index} - 1, held_{index}, toggles_{index}, {width});",
    ]


def write_monitor(args):
    scopes = {}
    for item in args.scope:
        level, _, paths = item.partition("=")
        scopes[level] = paths.split(",")
    lines = [
        "// " + "=" * 76,
        "// hold monitor written by scripts/hold_share.py; do not edit",
        "// " + "=" * 76,
        "module srs_hold_monitor;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
    ]
    index = 0
    for path in args.netlists:
        level, registers, gates = read_netlist(path)
        if level not in scopes:
            raise HoldError(f"{path}: no --scope for level {level}")
        for scope in scopes[level]:
            clock = f"{scope}.clk"
            flat = {}
            for number, register in enumerate(registers):
                signal = f"{scope}.{register}"
                flat[register] = f"flat_{index}_{number}"
                lines += [f"  // {signal}",
                          f"  logic [$bits({signal})-1:0] {flat[register]};",
                          f"  always_comb {flat[register]} = {signal};"]
            base = index
            for number, register in enumerate(registers):
                counter(lines, "HOLD", scope, register, flat[register],
                        f"$bits({flat[register]})", clock, f"{base}_{number}")
            for gate, bits in gates.items():
                concat = ", ".join(f"{flat[register]}[{bit}]" for register, bit in bits)
                name = f"gate_{base}_{gate.split('_')[-1]}"
                lines += [f"  // {gate}: {len(bits)} bits", f"  wire [{len(bits)}-1:0] {name} = {{{concat}}};"]
                counter(lines, "GATE", scope, gate, name, len(bits), clock, f"{base}_g{gate.split('_')[-1]}")
            index += 1
    lines += ["endmodule", "", f"bind {args.bind} srs_hold_monitor u_hold_monitor();", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.out}: {index} scopes")


def read_log(path):
    """{(kind, scope, name): (cycles, held, toggles, bits)} from the run's log."""
    counts = {}
    try:
        with open(path) as log:
            for line in log:
                if match := COUNT.match(line.strip()):
                    kind, scope, name = match.group(1), match.group(2), match.group(3)
                    counts[(kind, scope, name)] = tuple(int(value) for value in match.groups()[3:])
    except OSError as error:
        raise HoldError(f"{path}: {error.strerror}")
    if not counts:
        raise HoldError(f"{path}: no HOLD or GATE line")
    return counts


def share(counts, kind, scope, name):
    key = (kind, scope, name)
    if key not in counts:
        raise HoldError(f"no {kind} line for {scope} {name}")
    cycles, held, toggles, bits = counts[key]
    if cycles <= 0 or held > cycles or toggles > cycles * bits:
        raise HoldError(f"counts of {scope} {name} do not fit: {counts[key]}")
    return held / cycles, 1 - toggles / (cycles * bits), cycles, bits


def module_of(register):
    """The RTL instance that holds a register: u_macs.g_mac[0].u_mac.acc_re -> u_macs."""
    return register.split(".", 1)[0] if "." in register else "(level)"


def write_table(args):
    counts = read_log(args.log)
    scopes = {}
    for item in args.scope:
        level, _, paths = item.partition("=")
        scopes[level] = paths.split(",")
    result = {}
    for path in args.netlists:
        level, registers, gates = read_netlist(path)
        if level not in scopes:
            raise HoldError(f"{path}: no --scope for level {level}")
        places = scopes[level]
        # each gated bit takes the off share of its gate, averaged over the places
        gate_share = {}
        for gate, bits in gates.items():
            values = [share(counts, "GATE", scope, gate) for scope in places]
            gate_share[gate] = sum(value[0] for value in values) / len(values)
        bit_gate_share = defaultdict(list)
        for gate, bits in gates.items():
            for register, _ in bits:
                bit_gate_share[register].append(gate_share[gate])
        rows = []
        for register, entry in registers.items():
            values = [share(counts, "HOLD", scope, register) for scope in places]
            if entry["top"] >= values[0][3]:
                raise HoldError(f"{register}: bit {entry['top']} in the netlist, {values[0][3]} in the RTL")
            held = [value[0] for value in values]
            gated = bit_gate_share.get(register, [])
            rows.append({
                "register": register, "module": module_of(register), "bits": entry["bits"],
                "rtl_bits": values[0][3], "gated_bits": entry["gated"], "gates": len(entry["gates"]),
                "hold": sum(held) / len(held), "hold_low": min(held), "hold_high": max(held),
                "bit_hold": sum(value[1] for value in values) / len(values),
                "gate_off": sum(gated) / len(gated) if gated else None, "cycles": values[0][2],
            })
        result[level] = {"scopes": places, "gates": len(gates),
                         "gate_share": gate_share, "registers": rows}

        print(f"== {level}: {len(gates)} clock gates over {sum(len(bits) for bits in gates.values())} bits; "
              f"shares over {len(places)} instance(s), {rows[0]['cycles']} cycles each")
        print("held: cycles in which the whole register kept its value; by gate: each gate's own bits kept")
        print(f"{'register':40s} {'bits':>5s} {'gates':>5s} {'held':>7s} {'range':>13s} {'by gate':>8s}")
        for row in rows:
            if row["gates"]:
                print(f"{row['register']:40s} {row['gated_bits']:5d} {row['gates']:5d} {100 * row['hold']:6.1f}% "
                      f"{100 * row['hold_low']:5.1f}-{100 * row['hold_high']:5.1f}% {100 * row['gate_off']:7.1f}%")
        by_module = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
        for row in rows:
            if row["gates"]:
                entry = by_module[row["module"]]
                entry[0] += 1
                entry[1] += row["gated_bits"]
                entry[2] += row["gates"]
                entry[3] += row["gated_bits"] * row["hold"]
                entry[4] += row["gated_bits"] * row["gate_off"]
        print(f"{'module':24s} {'registers':>9s} {'bits':>5s} {'gates':>5s} {'held':>7s} {'by gate':>8s}  (bit-weighted)")
        for module, (number, bits, gate_count, held, off) in sorted(by_module.items()):
            print(f"{module:24s} {number:9d} {bits:5d} {gate_count:5d} {100 * held / bits:6.1f}% {100 * off / bits:7.1f}%")
        ungated = [row for row in rows if not row["gates"]]
        print(f"ungated: {sum(row['bits'] for row in ungated)} bits in {len(ungated)} registers")
        result[level]["modules"] = {module: dict(zip(("registers", "bits", "gates", "held_bits", "off_bits"), values))
                                    for module, values in by_module.items()}
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    monitor = sub.add_parser("monitor")
    monitor.add_argument("netlists", nargs="+")
    monitor.add_argument("--scope", action="append", required=True,
                         help="LEVEL=PATH[,PATH...]: where the level stands in the bench")
    monitor.add_argument("--bind", default="edinal_srs_tb")
    monitor.add_argument("--out", required=True)
    table = sub.add_parser("table")
    table.add_argument("netlists", nargs="+")
    table.add_argument("--scope", action="append", required=True,
                       help="LEVEL=PATH[,PATH...], as given to monitor")
    table.add_argument("--log", required=True)
    table.add_argument("--json")
    args = parser.parse_args()
    try:
        write_monitor(args) if args.command == "monitor" else write_table(args)
    except HoldError as error:
        print(f"hold_share: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
