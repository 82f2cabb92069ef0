#!/usr/bin/env python3
# ============================================================================
# launch_vt.py    threshold of flip-flops that launch between levels
# ============================================================================
"""Find the LVT and SLVT flip-flops of a routed DEF whose output reaches a
port or a partition pin through buffers and inverters only. Such a
flip-flop launches between levels, where the plan keeps RVT for hold at FF.
Exit status: 0 when there is none, 1 when there are, 2 when the DEF cannot
be read."""

import argparse
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
PARTITIONS = ("srs_slice", "srs_tracker")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEF files")
    args = parser.parse_args()

    status = 0
    for path in args.defs:
        try:
            text = open(path).read()
            components = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
            nets = section(text, "NETS")
        except (OSError, ValueError) as error:
            print(f"launch_vt: cannot read {path}: {error}", file=sys.stderr)
            return 2
        if not components:
            print(f"launch_vt: {path} holds no component", file=sys.stderr)
            return 2

        drives = {}
        loads = {}
        ends = set()
        for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))+)", nets, re.M):
            net = match.group(1)
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                if instance == "PIN":
                    ends.add(net)
                elif components.get(instance) in PARTITIONS:
                    ends.add(net)
                elif pin in OUTPUTS:
                    drives.setdefault(instance, []).append(net)
                else:
                    loads.setdefault(net, []).append(instance)

        def reaches_end(net, seen):
            if net in ends:
                return True
            for load in loads.get(net, []):
                if load in seen or not re.match(r"(BUF|HB|INV)", components.get(load, "")):
                    continue
                seen.add(load)
                if any(reaches_end(out, seen) for out in drives.get(load, [])):
                    return True
            return False

        flops = [name for name, master in components.items() if re.match(r"(SDF|DFF)", master)]
        low = [name for name in flops if re.search(r"_ASAP7_75t_(L|SL)$", components[name])]
        launching = [name for name in low if any(reaches_end(net, set()) for net in drives.get(name, []))]
        print(f"launch_vt: {path}: {len(flops)} flip-flops, {len(low)} LVT or SLVT, "
              f"{len(launching)} of those launch to a port or partition pin")
        for name in launching[:20]:
            print(f"FAIL {name} {components[name]}")
        if launching:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
