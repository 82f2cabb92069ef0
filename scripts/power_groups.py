#!/usr/bin/env python3
# ============================================================================
# power_groups.py    a sign-off power run by group of cells
# ============================================================================
"""Where a level's power goes: SRAMs, registers, clock network, the rest.

  power_groups.py RUN LAYOUT [--config TOML] [--part CELL=RUN,LAYOUT[,TOML]]...
                  [--json FILE] [--limit PCT]
  power_groups.py --self-test CASE_DIR

RUN is a sign-off run folder of one level (report.json, power/instances.tsv
with each instance's internal, switching and leakage power, and
power/mode.sdc, whose create_clock lines name the clock ports). LAYOUT is
the routed DEF or Verilog netlist of the same layout.

Instances are put in groups by cell name and by the layout's nets:

  SRAM           fakeram* macros, with the power that Liberty gives them
  SRAM, added    power.macro_mw of the level's configuration (TOML), added
                 to each SRAM instance by the sign-off command beside Liberty
  registers      DFF*, SDF*, DHL*, DLL* (sequential cells)
  clock network  buffers, inverters and clock gates reached from a clock port
                 through buffers, inverters and clock gates alone (the cells
                 whose output net is a clock net); traced in LAYOUT
  combinational  every other cell (fill, taps and decaps draw nothing)
  partitions     hardened blocks, each at the power_mw of its own run

With --part, each partition cell is grouped the same way from its own run,
and a block total (this level's own cells plus each partition as many times
as it is placed) follows.

Checks, each printed with its difference: the rows of instances.tsv are whole
and are the instances of LAYOUT, one each; their sums equal the report's
internal_, switching_ and leakage_power_mw; the groups plus the added SRAM
power plus the partitions equal power_mw; and the groups equal the report's
clock_, sequential_, combinational_ and macro_power_mw. Exit status: 0 when
every figure is within --limit percent (default 2) of the report's, 1 when
instances.tsv is truncated or does not match LAYOUT, or a figure is off by
more, 2 when an input cannot be read.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter, OrderedDict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# cells that pass a clock on: input pin, output pin
PASS = [(re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)"), "A", "Y"),
        (re.compile(r"^ICG"), "CLK", "GCLK")]
GROUPS = ["SRAM", "SRAM, added", "registers", "clock network", "combinational", "partitions"]
PARTS = ["internal", "switching", "leakage"]
CREATE_CLOCK = re.compile(r"create_clock\b.*\[get_ports\s+\{?([^}\]\s]+)\}?\s*\]")
REPORT_OF_GROUP = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
                   "combinational": "combinational_power_mw"}


class InputError(Exception):
    """An input cannot be read (exit 2)."""


class CheckError(Exception):
    """An input is truncated or inconsistent (exit 1)."""


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Layout: instances and the nets of their pins
# ----------------------------------------------------------------------------
def read_def(path, text):
    cells, nets = {}, {}
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        cells[plain(match.group(1))] = match.group(2)
    if len(cells) != int(section.group(1)):
        raise CheckError(f"{path}: {len(cells)} components, {section.group(1)} declared")
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no NETS section")
    for statement in section.group(1).split(";"):
        head = statement.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            continue
        net = plain(match.group(1))
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = "PIN" if inst == "PIN" else plain(inst)
            nets.setdefault(net, []).append((inst, pin))
    return cells, nets


def read_verilog(path, text):
    cells, nets = {}, {}
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, one expected")
    ports = set()
    for kind, body in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in body.split(","))
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        cell, inst, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        inst = plain(inst)
        cells[inst] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = plain(net)
            if net:
                nets.setdefault(net, []).append((inst, pin))
    for port in ports:
        if port in nets:
            nets[port].append(("PIN", port))
    return cells, nets


def read_layout(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    return read_def(path, text) if str(path).endswith(".def") else read_verilog(path, text)


def clock_network(cells, nets, clock_ports):
    """Instances reached from the clock ports through clock-passing cells."""
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net
    start = [net for net, pins in nets.items()
             if any(inst == "PIN" and pin in clock_ports for inst, pin in pins)]
    if not start:
        raise CheckError(f"no net of the clock ports {sorted(clock_ports)}")
    seen_nets, tree, sinks = set(start), set(), Counter()
    loads = {}  # tree cell (or a port) -> the instances that its output net feeds
    queue = list(start)
    while queue:
        net = queue.pop()
        driver = next((inst for inst, pin in nets.get(net, []) if inst != "PIN" and any(
            pattern.match(cells[inst]) and pin == output for pattern, _, output in PASS)), "PIN")
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and inst != driver:
                loads.setdefault(driver, []).append(inst)
            if inst == "PIN":
                continue
            cell = cells[inst]
            passing = [(i, o) for pattern, i, o in PASS if pattern.match(cell)]
            if passing and pin == passing[0][1]:
                continue  # the net's driver
            if passing and pin == passing[0][0]:
                tree.add(inst)
                out = pins_of.get(inst, {}).get(passing[0][1])
                if out and out not in seen_nets:
                    seen_nets.add(out)
                    queue.append(out)
            else:
                sinks[f"{kind_of(cell)} {pin}"] += 1
    return tree, sinks, loads


def kind_of(cell):
    if SRAM.match(cell):
        return "SRAM"
    if REGISTER.match(cell):
        return "registers"
    if "_ASAP7_" not in cell:
        return "partitions"
    return "combinational"


# ----------------------------------------------------------------------------
# Run: report, instances, clocks
# ----------------------------------------------------------------------------
def read_rows(path):
    try:
        raw = Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not raw.endswith("\n"):
        raise CheckError(f"{path}: truncated, the last line has no end")
    lines = raw.split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: the header is not {' '.join(HEADER)}")
    rows = OrderedDict()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CheckError(f"{path}: line {number} has {len(fields)} fields, not {len(HEADER)}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise CheckError(f"{path}: line {number} has a value that is not a number")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise CheckError(f"{path}: line {number}: the total is not the sum of its parts")
        if fields[0] in rows:
            raise CheckError(f"{path}: instance {fields[0]} twice")
        rows[fields[0]] = (fields[1], values[:3])
    return rows


def clock_ports(run):
    path = Path(run) / "power" / "mode.sdc"
    try:
        ports = set(CREATE_CLOCK.findall(path.read_text()))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not ports:
        raise InputError(f"{path}: no create_clock on a port")
    return ports


def macro_mw(config):
    """power.macro_mw of a configuration, following its include."""
    if not config:
        return {}
    path = Path(config)
    merged = {}
    try:
        data = tomllib.loads(path.read_text())
        if "include" in data:
            # the include is named from the project's root, as the sign-off command reads it
            places = [Path(data["include"]), path.parent / data["include"], path.parent.parent / data["include"]]
            include = next((place for place in places if place.exists()), places[0])
            merged.update(tomllib.loads(include.read_text()).get("power", {}).get("macro_mw", {}))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    merged.update(data.get("power", {}).get("macro_mw", {}))
    return merged


def group_level(run, layout, config, parts, limit, out):
    """Groups of one level in mW, the checks printed to out; returns (groups, failures)."""
    run = Path(run)
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{run / 'report.json'}: {error}")
    figures = report.get("figures", {})
    rows = read_rows(run / "power" / "instances.tsv")
    cells, nets = read_layout(layout)

    failures = []
    missing = [name for name in cells if name not in rows]
    # a Verilog netlist leaves out fill, taps and decaps, which draw nothing
    extra = [name for name, (cell, values) in rows.items()
             if name not in cells and not (PHYSICAL.match(cell) and not any(values))]
    if missing or extra:
        raise CheckError(f"{run}/power/instances.tsv: {len(rows)} rows for {len(cells)} instances of {layout}; "
                         f"{len(missing)} missing (first {missing[:1]}), {len(extra)} not in the layout")
    changed = [name for name, (cell, _) in rows.items() if name in cells and cells[name] != cell]
    if changed:
        raise CheckError(f"{run}: {len(changed)} instances have another cell in {layout}, first {changed[0]}")

    tree, sinks, loads = clock_network(cells, nets, clock_ports(run))
    added = macro_mw(config)
    groups = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    counts = Counter()
    for name, (cell, values) in rows.items():
        if SRAM.match(cell):
            group = "SRAM"
        elif name in tree:
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        elif "_ASAP7_" not in cell:
            group = "partitions"
        else:
            group = "combinational"
        counts[group] += 1
        for index in range(3):
            groups[group][index] += values[index] * 1e3
        if group == "SRAM" and cell in added:
            groups["SRAM, added"][0] += added[cell]
            counts["SRAM, added"] += 1
    part_groups = {}
    for name, (cell, _) in rows.items():
        if "_ASAP7_" not in cell and not SRAM.match(cell):
            if cell not in parts:
                raise InputError(f"{run}: partition {name} ({cell}) has no --part")
            part_groups.setdefault(cell, parts[cell])
            groups["partitions"][0] += parts[cell]["total"]

    print(f"== {report.get('top', run.name)}: {run}", file=out)
    print(f"clock ports {', '.join(sorted(clock_ports(run)))}: {len(tree)} cells in the clock network; "
          f"its sinks: " + ", ".join(f"{kind} {number}" for kind, number in sorted(sinks.items())), file=out)
    print(f"{'group':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  (mW)", file=out)
    total = [0.0, 0.0, 0.0]
    for group in GROUPS:
        values = groups[group]
        if not counts[group]:
            continue
        number = counts[group]
        if group in ("SRAM, added", "partitions"):
            print(f"{group:16s} {number:7d} {'':>9s} {'':>9s} {'':>9s} {sum(values):9.3f}", file=out)
        else:
            print(f"{group:16s} {number:7d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} {sum(values):9.3f}", file=out)
        for index in range(3):
            total[index] += values[index] if group not in ("SRAM, added", "partitions") else 0.0
    whole = sum(sum(values) for values in groups.values())
    print(f"{'total':16s} {len(rows):7d} {total[0]:9.3f} {total[1]:9.3f} {total[2]:9.3f} {whole:9.3f}", file=out)

    checks = [("internal_power_mw", total[0]), ("switching_power_mw", total[1]),
              ("leakage_power_mw", total[2]), ("power_mw", whole)]
    checks += [(REPORT_OF_GROUP[group], sum(groups[group])) for group in REPORT_OF_GROUP]
    checks += [("macro_power_mw", sum(groups["SRAM"]) + sum(groups["SRAM, added"]) + sum(groups["partitions"]))]
    print(f"{'against report.json':24s} {'report':>9s} {'groups':>9s} {'diff':>9s} {'diff %':>7s}", file=out)
    for figure, value in checks:
        if figure not in figures:
            raise InputError(f"{run}/report.json: no figure {figure}")
        reported = figures[figure]
        difference = value - reported
        percent = 100 * difference / reported if reported else (0.0 if abs(difference) < 1e-9 else float("inf"))
        verdict = "" if abs(percent) <= limit else f"  over {limit:g}%"
        print(f"{figure:24s} {reported:9.3f} {value:9.3f} {difference:+9.4f} {percent:+6.2f}%{verdict}", file=out)
        if verdict:
            failures.append(f"{figure}: {value:.3f} mW against {reported:.3f} in the report ({percent:+.2f}%)")
    # Each clock cell's power shared evenly by the loads of its output net;
    # the shares of the sinks are what a gate above them could stop.
    per_sink = {}
    for driver, fed in loads.items():
        if driver == "PIN":
            continue
        power = sum(rows[driver][1]) * 1e3
        for inst in fed:
            if inst not in tree:
                per_sink[inst] = per_sink.get(inst, 0.0) + power / len(fed)
    result = {"clock_per_sink": per_sink, "run": str(run), "layout": str(layout), "groups": groups, "cells": dict(counts),
              "total": whole, "clock_cells": len(tree), "sinks": dict(sinks),
              "report": {figure: figures.get(figure) for figure, _ in checks}, "parts": part_groups}
    return result, failures


def print_block(level, parts, rows_of_parts, out):
    """Block total: the level's own groups plus each partition times its count."""
    block = {group: [0.0, 0.0, 0.0] for group in GROUPS if group != "partitions"}
    lines = [("own cells", level["groups"], 1)]
    for cell, number in rows_of_parts.items():
        lines.append((cell, parts[cell]["groups"], number))
    for _, groups, number in lines:
        for group in block:
            for index in range(3):
                block[group][index] += number * groups[group][index]
    print("== block: the level's own cells and " +
          ", ".join(f"{number} x {cell}" for cell, number in rows_of_parts.items()), file=out)
    print(f"{'group':16s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}  (mW)", file=out)
    whole = sum(sum(values) for values in block.values())
    for group, values in block.items():
        if group == "SRAM, added":
            print(f"{group:16s} {'':>9s} {'':>9s} {'':>9s} {sum(values):9.3f} {100 * sum(values) / whole:5.1f}%", file=out)
        else:
            print(f"{group:16s} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} {sum(values):9.3f} "
                  f"{100 * sum(values) / whole:5.1f}%", file=out)
    print(f"{'total':16s} {'':>9s} {'':>9s} {'':>9s} {whole:9.3f}", file=out)
    reported = level["report"]["power_mw"]
    print(f"block total {whole:.3f} mW against power_mw {reported:.3f} of the top: {whole - reported:+.4f} mW "
          f"({100 * (whole - reported) / reported:+.2f}%)", file=out)
    return block, whole


def run_groups(args, out=sys.stdout):
    parts, failures = {}, []
    for item in args.part:
        cell, _, rest = item.partition("=")
        fields = rest.split(",")
        if len(fields) not in (2, 3) or not cell:
            raise InputError(f"--part {item}: CELL=RUN,LAYOUT[,TOML] expected")
        result, failed = group_level(fields[0], fields[1], fields[2] if len(fields) == 3 else None, {}, args.limit, out)
        failures += failed
        parts[cell] = result
        print(file=out)
    level, failed = group_level(args.run, args.layout, args.config, parts, args.limit, out)
    failures += failed
    summary = {"level": level, "parts": parts}
    if parts:
        rows = read_rows(Path(args.run) / "power" / "instances.tsv")
        placed = Counter(cell for cell, _ in rows.values() if cell in parts)
        print(file=out)
        block, whole = print_block(level, parts, placed, out)
        summary["block"] = {"groups": block, "total": whole, "placed": dict(placed)}
        reported = level["report"]["power_mw"]
        if abs(100 * (whole - reported) / reported) > args.limit:
            failures.append(f"block total {whole:.3f} mW against {reported:.3f}")
    if args.json:
        Path(args.json).write_text(json.dumps(summary, indent=1))
    for failure in failures:
        print(f"power_groups: FAIL {failure}", file=out)
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Self-test on the small runs of a case folder
# ----------------------------------------------------------------------------
def self_test(case):
    """CASE/good passes; CASE/truncated, CASE/short and CASE/mismatch fail with status 1."""
    case = Path(case)
    expected = {"good": (0, None), "truncated": (1, "truncated"), "short": (1, "1 missing"),
                "mismatch": (1, "over 2%")}
    faults = 0
    for name, (status, words) in expected.items():
        command = [sys.executable, __file__, str(case / name), str(case / "final.v")]
        if (case / name / "config.toml").exists():
            command += ["--config", str(case / name / "config.toml")]
        done = subprocess.run(command, capture_output=True, text=True)
        text = done.stdout + done.stderr
        good = done.returncode == status and (words is None or words in text)
        print(f"{name}: status {done.returncode}, {'as it should' if good else 'NOT as it should'}")
        if not good:
            faults += 1
            print(text)
    print(f"power_groups self-test: {len(expected) - faults} passed, {faults} failed")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", nargs="?")
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--config", help="the level's sign-off configuration, for power.macro_mw")
    parser.add_argument("--part", action="append", default=[], help="CELL=RUN,LAYOUT[,TOML] of a partition")
    parser.add_argument("--json")
    parser.add_argument("--limit", type=float, default=2.0, help="percent (default 2)")
    parser.add_argument("--self-test", metavar="CASE_DIR")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test)
    if not args.run or not args.layout:
        parser.error("RUN and LAYOUT are needed")
    try:
        return run_groups(args)
    except CheckError as error:
        print(f"power_groups: FAIL {error}")
        return 1
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
