#!/usr/bin/env python3
# ============================================================================
# slvt_share.py    SLVT share of the cells of each level
# ============================================================================
"""SLVT share per level and for the whole block.

Reads the netlist of each level (one module each) and the top's netlist,
which instantiates the partitions. A cell whose name ends in _SL is SLVT.
Taps, fillers and decaps are left out, and so are the memories, which are
counted apart. Exit status: 0 when every share is within the limit, 1 when
one is over it, 2 when a netlist is missing or a statement is not
understood.
"""

import argparse
import re
import sys
from collections import Counter

STANDARD = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MEMORY = re.compile(r"^fakeram")
DECLARATION = {"input", "output", "inout", "wire", "reg", "assign", "supply0",
               "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class NetlistError(Exception):
    pass


def statements(text):
    """Statements of a netlist without comments, attributes and strings."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_modules(path):
    """Instances of each module: {module: [(cell, instance)]}."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    modules = {}
    current = None
    for statement in statements(text):
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split()[0].split("(")[0]
        if word == "module":
            current = statement.split()[1].split("(")[0]
            modules[current] = []
            continue
        if current is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:60]}")
        if word in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: not understood: {statement[:60]}")
        modules[current].append((match.group(1), match.group(2)))
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def count_level(name, instances, partitions):
    """Cell counts of one module, by threshold voltage."""
    counts = Counter()
    children = Counter()
    for cell, instance in instances:
        standard = STANDARD.match(cell)
        if PHYSICAL.match(cell):
            counts["physical"] += 1
        elif standard:
            counts[standard.group(1)] += 1
        elif MEMORY.match(cell):
            counts["memory"] += 1
        elif cell in partitions:
            children[cell] += 1
        else:
            raise NetlistError(f"{name}: instance {instance} of unknown cell {cell}")
    return counts, children


def share(counts):
    cells = counts["R"] + counts["L"] + counts["SL"]
    return cells, (100.0 * counts["SL"] / cells if cells else 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest SLVT share, in percent")
    parser.add_argument("netlists", nargs="+", help="netlist of each level")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlists:
            for module, instances in read_modules(path).items():
                if module in modules:
                    raise NetlistError(f"{path}: module {module} is read twice")
                modules[module] = instances
        if options.top not in modules:
            raise NetlistError(f"no netlist holds the top module {options.top}")

        levels = {}
        copies = {}
        for module, instances in modules.items():
            counts, children = count_level(module, instances, modules)
            if children and module != options.top:
                raise NetlistError(f"{module} holds partitions {sorted(children)}")
            levels[module] = counts
            if module == options.top:
                copies = children
        for module in modules:
            if module != options.top and copies[module] == 0:
                raise NetlistError(f"{options.top} does not instantiate {module}")
    except NetlistError as error:
        print(f"slvt_share: {error}")
        return 2

    violations = 0
    block = Counter()
    print(f"{'level':<14} {'copies':>6} {'cells':>8} {'SLVT':>7} {'LVT':>7} "
          f"{'RVT':>7} {'share':>7}  memories  physical")
    for module, counts in sorted(levels.items()):
        number = 1 if module == options.top else copies[module]
        for key, value in counts.items():
            block[key] += number * value
        cells, percent = share(counts)
        print(f"{module:<14} {number:>6} {cells:>8} {counts['SL']:>7} "
              f"{counts['L']:>7} {counts['R']:>7} {percent:>6.1f}%  "
              f"{counts['memory']:>8}  {counts['physical']:>8}")
        if cells == 0:
            print(f"slvt_share: {module} has no standard cell")
            return 2
        if percent > options.limit:
            print(f"VIOLATION {module} SLVT share {percent:.1f}%, over {options.limit:g}%")
            violations += 1
    cells, percent = share(block)
    print(f"{'block':<14} {'':>6} {cells:>8} {block['SL']:>7} {block['L']:>7} "
          f"{block['R']:>7} {percent:>6.1f}%  {block['memory']:>8}  {block['physical']:>8}")
    if percent > options.limit:
        print(f"VIOLATION block SLVT share {percent:.1f}%, over {options.limit:g}%")
        violations += 1
    print(f"slvt_share: {violations} violations")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
