#!/usr/bin/env python3
# ============================================================================
# gate_pairs.py    clock gates of a base and a revision, paired
# ============================================================================

import argparse
import fnmatch
import os
import random
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_patch import Netlist, Simulator, pair_gates, read_liberty  # noqa: E402


def groups(keys, limit=4):
    """Names without their bit index, with the count of each."""
    count = Counter(re.sub(r"\[\d+\]$", "", key) for key in keys)
    names = [f"{name} ({number})" if number > 1 else name for name, number in sorted(count.items())]
    if len(names) > limit:
        names = names[:limit] + [f"{len(names) - limit} more"]
    return ", ".join(names)


def enable_cone(netlist, net):
    """Cells of an enable's cone and the registers, ports and macros it starts from."""
    cells = set()
    starts = set()
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        if current.startswith("1'b"):
            starts.add(current)
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            starts.add(f"{current} (undriven)")
            continue
        inst, pin = driver
        if inst == "PORT":
            starts.add(pin)
            continue
        if inst == "ASSIGN":
            sources = [pin]
        elif netlist.is_register(inst):
            starts.add(netlist.sink_key(inst))
            continue
        elif netlist.is_macro(inst) or netlist.is_clock_gate(inst):
            starts.add(inst)
            continue
        else:
            cells.add(inst)
            lib = netlist.cells[netlist.insts[inst][0]]
            sources = [netlist.insts[inst][1].get(name) for name in lib.inputs]
        for source in sources:
            if source and source not in seen:
                seen.add(source)
                stack.append(source)
    return cells, starts


def listing(title, netlist, report):
    gates = netlist.clock_gates()
    print(f"{title} netlist, clock gates: {len(gates)}", file=report)
    print(f"  {'gate':<32} {'sinks':>5}  {'cells':>5}  {'behind it':<44} enable from", file=report)
    for name in sorted(gates, key=lambda gate: sorted(gates[gate])):
        cells, starts = enable_cone(netlist, netlist.insts[name][1].get("ENA", "1'b0"))
        print(f"  {name:<32} {len(gates[name]):>5}  {len(cells):>5}  {groups(gates[name]):<44} "
              f"{groups(starts)}", file=report)
    print("", file=report)


def main():
    parser = argparse.ArgumentParser(description="clock gates of a base and a revision netlist, paired by their sinks")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ungated", nargs="*", default=[],
                        help="register patterns that must be on no gate in the revision")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    random.seed(args.seed)
    sys.setrecursionlimit(100000)
    cells = read_liberty(args.liberty)
    faults = []
    if not any(cell.clock_gate for cell in cells.values()):
        faults.append("no clock gate cell in the Liberty files")
    base = Netlist(args.base, cells)
    revision = Netlist(args.revision, cells)
    for title, netlist in (("base", base), ("revision", revision)):
        unknown = sorted({cell for cell, pins in netlist.insts.values()
                          if pins and cell not in cells and not cell.startswith("fakeram")})
        if unknown:
            faults.append(f"{title}: cells without Liberty: {', '.join(unknown[:5])}")
        if not netlist.insts:
            faults.append(f"{title}: no instance read")

    report = open(args.report, "w")
    print(f"base      {args.base}", file=report)
    print(f"revision  {args.revision}", file=report)
    print("", file=report)
    listing("Base", base, report)
    listing("Revision", revision, report)

    # Pairs by sinks, then enables by simulation signature
    sources = {}
    base_sim = Simulator(base, sources)
    revision_sim = Simulator(revision, sources)
    pairs, only_base, only_revision = pair_gates(base, revision)
    differ = 0
    print(f"Pairs: {len(pairs)}", file=report)
    print(f"  {'base':<32} {'revision':<32} {'sinks':>5}  enable", file=report)
    for old, new in pairs:
        same = (base_sim.value(base.insts[old][1].get("ENA", "1'b0"))
                == revision_sim.value(revision.insts[new][1].get("ENA", "1'b0")))
        differ += not same
        print(f"  {old:<32} {new:<32} {len(base.clock_gates()[old]):>5}  {'equal' if same else 'DIFFERS'}",
              file=report)
    for name in only_base:
        print(f"  {name:<32} {'-':<32} {len(base.clock_gates()[name]):>5}  UNPAIRED, "
              f"{groups(base.clock_gates()[name])}", file=report)
    for name in only_revision:
        print(f"  {'-':<32} {name:<32} {len(revision.clock_gates()[name]):>5}  UNPAIRED, "
              f"{groups(revision.clock_gates()[name])}", file=report)
    print("", file=report)
    if only_base or only_revision:
        faults.append(f"{len(only_base)} gates of the base and {len(only_revision)} of the revision unpaired")
    if differ:
        faults.append(f"{differ} paired gates with a different enable")

    # Registers that must be on no gate
    ungated = revision.ungated_sinks(args.clock)
    gated = {sink: name for name, sinks in revision.clock_gates().items() for sink in sinks}
    registers = sorted(revision.registers())
    for pattern in args.ungated:
        matched = [key for key in registers if fnmatch.fnmatchcase(key, pattern)]
        if not matched:
            faults.append(f"{pattern} matches no register of the revision")
        for key in matched:
            if key in gated:
                where = f"behind {gated[key]}"
                faults.append(f"{key} is behind {gated[key]}")
            elif key in ungated:
                where = f"on {args.clock}, no gate"
            else:
                where = f"not on {args.clock}"
                faults.append(f"{key} is not clocked by {args.clock}")
            print(f"{key:<34} {where}", file=report)
    print("", file=report)

    summary = (f"gate pairs: {len(pairs)} paired, {len(only_base)} of the base and "
               f"{len(only_revision)} of the revision unpaired, {differ} enables differ")
    for fault in faults:
        print(f"FAULT {fault}", file=report)
    verdict = "GATE PAIRS FAIL" if faults else "GATE PAIRS PASS"
    print(summary, file=report)
    print(verdict, file=report)
    report.close()
    for fault in faults:
        print(f"FAULT {fault}")
    print(summary)
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
