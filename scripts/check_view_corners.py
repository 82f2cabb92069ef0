#!/usr/bin/env python3
# ============================================================================
# check_view_corners.py    timing views keep their own corner's delays
# ============================================================================
"""Clock arcs of a level's timing views, slow against typical against fast.

A view written with several corners loaded carries the slow corner's
clock-to-output into the fast view, which hides hold misses at the level
above. Each argument names a view set, PREFIX_slow.lib, PREFIX_typical.lib
and PREFIX_fast.lib. Every clock-to-output and clock-tree arc must be
present in all three, fall from slow to typical to fast, and its fast delay
must be at most --ratio of its slow delay. Exit status: 0 when every set
passes, 1 when an arc fails, 2 when a view is missing or holds no arc.
"""

import argparse
import re
import statistics
import sys

CORNERS = ("slow", "typical", "fast")
CLOCK_ARCS = {"rising_edge", "falling_edge", "min_clock_tree_path",
              "max_clock_tree_path"}

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
ARC_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)")
FIRST_VALUE = re.compile(r'values\s*\(\s*"\s*([-+0-9.eE]+)')


class ViewError(Exception):
    pass


def clock_arcs(path):
    """First delay of each clock arc: {(pin, related, type, table, n): ps}."""
    try:
        with open(path) as view:
            lines = view.readlines()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")

    arcs = {}
    pin = related = arc_type = table = None
    count = {}
    for line in lines:
        if match := PIN.match(line):
            pin = match.group(1)
        elif TIMING.match(line):
            related = arc_type = table = None
        elif match := RELATED.match(line):
            related = match.group(1)
        elif match := ARC_TYPE.match(line):
            arc_type = match.group(1)
        elif match := TABLE.match(line):
            table = match.group(1)
        if table and arc_type in CLOCK_ARCS and (match := FIRST_VALUE.search(line)):
            key = (pin, related, arc_type, table)
            count[key] = count.get(key, 0) + 1
            arcs[key + (count[key],)] = float(match.group(1))
            table = None
        elif table and arc_type in CLOCK_ARCS and "values" in line:
            raise ViewError(f"{path}: values of {pin} not understood: {line.strip()}")
    if not arcs:
        raise ViewError(f"{path}: no clock arc found")
    return arcs


def check_set(prefix, ratio_limit):
    views = {corner: clock_arcs(f"{prefix}_{corner}.lib") for corner in CORNERS}
    faults = []
    ratios = []
    keys = set().union(*(set(arcs) for arcs in views.values()))
    for key in sorted(keys, key=str):
        source = f" from {key[1]}" if key[1] else ""
        name = f"{key[0]}{source} ({key[2]}, {key[3]})"
        missing = [corner for corner in CORNERS if key not in views[corner]]
        if missing:
            faults.append(f"{name}: missing in {', '.join(missing)}")
            continue
        slow, typical, fast = (views[corner][key] for corner in CORNERS)
        if not fast < typical < slow:
            faults.append(f"{name}: slow {slow:.2f}, typical {typical:.2f}, "
                          f"fast {fast:.2f} ps are not in falling order")
        elif fast > ratio_limit * slow:
            faults.append(f"{name}: fast {fast:.2f} ps is {fast / slow:.2f} "
                          f"of slow {slow:.2f} ps")
        if slow > 0:
            ratios.append(fast / slow)
    return len(keys), ratios, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefixes", nargs="+", metavar="PREFIX")
    parser.add_argument("--ratio", type=float, default=0.8)
    args = parser.parse_args()

    status = 0
    for prefix in args.prefixes:
        try:
            total, ratios, faults = check_set(prefix, args.ratio)
        except ViewError as error:
            print(f"VIEWS {prefix}: ERROR {error}")
            status = max(status, 2)
            continue
        spread = (f"fast/slow median {statistics.median(ratios):.3f}, "
                  f"highest {max(ratios):.3f}" if ratios else "no positive delay")
        verdict = "FAIL" if faults else "PASS"
        print(f"VIEWS {prefix}: {verdict} {total} clock arcs, {spread}, "
              f"{len(faults)} faults")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  ... {len(faults) - 20} more")
        if faults:
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
