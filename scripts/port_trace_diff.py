#!/usr/bin/env python3
# ============================================================================
# port_trace_diff.py    compare two runs' traces at the top's ports
# ============================================================================

import argparse
import re
import sys


def port_names(rtl_file, module):
    text = open(rtl_file).read()
    header = re.search(r"module\s+" + module + r"\b.*?\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"no port list of {module} in {rtl_file}")
    names = re.findall(r"(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)",
                       header.group(1))
    if not names:
        sys.exit(f"no ports parsed in {rtl_file}")
    return set(names)


def port_changes(vcd_file, scope, ports):
    codes = {}
    path = []
    changes = {}
    time = 0
    with open(vcd_file) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var":
                name = words[4]
                if ".".join(path) == scope and name in ports:
                    codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "bB":
                code = words[1]
                for name in codes.get(code, []):
                    changes.setdefault(name, []).append((time, words[0][1:]))
            elif words[0][0] in "01xzXZ" and not words[0].startswith("$"):
                code = words[0][1:]
                for name in codes.get(code, []):
                    changes.setdefault(name, []).append((time, words[0][0]))
    found = {name for names in codes.values() for name in names}
    missing = ports - found
    if missing:
        sys.exit(f"{vcd_file}: ports not traced in {scope}: {', '.join(sorted(missing))}")
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--module", default="edinal_srs")
    parser.add_argument("--scope", required=True)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    ports = port_names(args.rtl, args.module)
    before = port_changes(args.before, args.scope, ports)
    after = port_changes(args.after, args.scope, ports)

    differ = 0
    for name in sorted(ports):
        first = before.get(name, [])
        second = after.get(name, [])
        if first != second:
            differ += 1
            for (t1, v1), (t2, v2) in zip(first, second):
                if (t1, v1) != (t2, v2):
                    print(f"DIFFER {name}: at {t1} {v1} before, at {t2} {v2} after")
                    break
            else:
                print(f"DIFFER {name}: {len(first)} changes before, {len(second)} after")
    events = sum(len(v) for v in before.values())
    print(f"port_trace_diff: {len(ports)} ports, {events} changes, {differ} ports differ")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
