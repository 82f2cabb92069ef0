#!/usr/bin/env python3
# ============================================================================
# path_classes.py    worst paths of a level sorted by class
# ============================================================================
"""Sort the paths that path_classes.tcl wrote by class: the module or port
group where each starts and ends, with the worst slack, the number failing,
levels of logic, cell and wire delay, threshold mix and span."""

import argparse
import json
import re
import sys
from collections import defaultdict

PARTITIONS = re.compile(r"^(u_slice\d|u_tracker)$")


def group(point, ports_by_bus):
    """Class of a start or end point: a port's bus or an instance's module."""
    pin = point
    if "/" not in pin:
        bus = re.sub(r"\[\d+\]$", "", pin)
        return "port " + ports_by_bus.get(bus, bus)
    instance = pin.rsplit("/", 1)[0]
    first = instance.split(".")[0].split("/")[0]
    if PARTITIONS.match(first):
        # A partition's pin: name its bus, with the copy number dropped
        inner = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
        return re.sub(r"\d$", "K", first) + " pin " + inner
    return re.sub(r"\[\d+\]", "", first.split("$")[0])


def threshold(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("ASAP7_75t" + suffix):
            return name
    return "macro"


def read_path(check):
    points = check["source_path"]
    cells = []
    clock = check.get("source_clock_path", [])
    # A port's input delay is no cell delay of the level
    cell_delay = points[0]["arrival"] - clock[-1]["arrival"] if clock else 0.0
    wire_delay = 0.0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after.get("instance") and after["instance"] == before.get("instance"):
            cell_delay += step
            cells.append(after["cell"])
        else:
            wire_delay += step
    first, last = points[0], points[-1]
    span = abs(first["x"] - last["x"]) + abs(first["y"] - last["y"])
    return {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "slack": check["slack"] * 1e12,
        "levels": len(cells),
        "cell": cell_delay * 1e12,
        "wire": wire_delay * 1e12,
        "span": span * 1e6,
        "vt": [threshold(cell) for cell in cells],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="paths from path_classes.tcl")
    parser.add_argument("--title", default="")
    parser.add_argument("--classes", type=int, default=12, help="classes to list")
    parser.add_argument("--worst", type=int, default=5, help="worst paths to list")
    parser.add_argument("--below", type=float, default=None,
                        help="count paths under this slack in ps (default: 0 for setup)")
    args = parser.parse_args()

    try:
        with open(args.json) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"path_classes: cannot read {args.json}: {error}", file=sys.stderr)
        return 2
    if not checks:
        print(f"path_classes: {args.json} holds no path", file=sys.stderr)
        return 2

    paths = [read_path(check) for check in checks]
    below = 0.0 if args.below is None else args.below
    classes = defaultdict(list)
    for path in paths:
        classes[(group(path["start"], {}), group(path["end"], {}))].append(path)

    print(f"# {args.title}  {len(paths)} endpoints read, worst {min(p['slack'] for p in paths):.1f} ps")
    print(f"{'start':28s} {'end':28s} {'paths':>5s} {'<' + format(below, 'g'):>5s} {'worst':>7s} "
          f"{'total':>8s} {'levels':>6s} {'cell':>6s} {'wire':>5s} {'span':>5s}  Vt of the worst (R/L/SL %)")
    ranked = sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1]))
    for (start, end), members in ranked[:args.classes]:
        worst = min(members, key=lambda p: p["slack"])
        failing = [p for p in members if p["slack"] < below]
        total = sum(p["slack"] - below for p in failing)
        mix = worst["vt"]
        share = "/".join(f"{100 * mix.count(vt) / max(len(mix), 1):.0f}" for vt in ("RVT", "LVT", "SLVT"))
        print(f"{start[:28]:28s} {end[:28]:28s} {len(members):5d} {len(failing):5d} {worst['slack']:7.1f} "
              f"{total:8.0f} {worst['levels']:6d} {worst['cell']:6.0f} {worst['wire']:5.0f} "
              f"{worst['span']:5.0f}  {share}")
    print(f"# worst {args.worst} paths")
    for path in sorted(paths, key=lambda p: p["slack"])[:args.worst]:
        print(f"{path['slack']:7.1f} ps  {path['levels']:2d} levels  cell {path['cell']:4.0f}  "
              f"wire {path['wire']:4.0f} ps  {path['start']} -> {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
