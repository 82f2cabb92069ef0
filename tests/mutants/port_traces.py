#!/usr/bin/env python3
# ============================================================================
# port_traces.py    top port traces of mutants against the unmutated RTL
# ============================================================================

import argparse
import collections
import concurrent.futures
import filecmp
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

SCOPE = "trace_top.bench.dut"
TRACE_DIFF = "scripts/port_trace_diff.py"

# Bench verdicts, as tb/edinal_srs_tb.sv prints them
VERDICT = re.compile(r"^BENCH (PASS|FAIL too many failures, run stopped|FAIL \d+ failed checks in test \S+)$")
BENCH_LINE = re.compile(r"^BENCH ")
CHECK_LINE = re.compile(r"^BENCH FAIL cycle \d+: ")

# Lines of scripts/port_trace_diff.py
SUMMARY = re.compile(r"^port_trace_diff: (\d+) ports, (\d+) changes, (\d+) ports differ$")
DIFFER = re.compile(r"^DIFFER (\w+): (?:at (\d+) (\S+) before, at (\d+) (\S+) after|(\d+) changes before, (\d+) after)$")

# Trace words
TEXT_BLOCKS = {"$date", "$version", "$timescale", "$comment"}
HEADER_WORDS = {"$scope", "$upscope", "$var"}
DUMP_WORDS = {"$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"}
SCALAR = re.compile(r"^[01xzXZ](\S+)$")
VECTOR = re.compile(r"^[bB][01xzXZ]+$")
REAL = re.compile(r"^[rR]\S+$")
STAMP = re.compile(r"^#(\d+)$")


class Unusable(Exception):
    pass


# ----------------------------------------------------------------------------
# Copies of the RTL, one a variant
# ----------------------------------------------------------------------------
def list_files(path):
    entries = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            entry = line.strip()
            if not entry:
                continue
            if not os.path.isfile(entry):
                raise Unusable(f"{path}:{number}: not a file: {entry}")
            entries.append(entry)
    return entries


def remap(entries, rtl, tb, variant_rtl, variant_tb):
    mapped, counts = [], collections.Counter()
    for entry in entries:
        for folder, copy in ((rtl, variant_rtl), (tb, variant_tb)):
            if entry.startswith(folder + "/"):
                entry = os.path.join(copy, entry[len(folder) + 1:])
                counts[folder] += 1
                break
        mapped.append(entry)
    if not counts[rtl] or not counts[tb]:
        raise Unusable(f"the file list names nothing under {rtl}/ or {tb}/")
    return mapped


def patched_files(diff):
    names = re.findall(r"^\+\+\+ b/(\S+)", open(diff).read(), re.M)
    if not names or any(not name.startswith("rtl/") for name in names):
        raise Unusable(f"{diff}: edits no RTL file, or a file outside rtl/")
    return names


def prepare(args, variants):
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    bench = os.path.join(args.work, "tb")
    shutil.copytree(args.tb, bench)
    entries = list_files(args.files)
    for variant in variants:
        folder = os.path.join(args.work, variant)
        shutil.copytree(args.rtl, os.path.join(folder, "rtl"))
        if variant != "unmutated":
            diff = os.path.join(args.diffs, variant + ".diff")
            if not os.path.isfile(diff):
                raise Unusable(f"{diff} is missing")
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward",
                                     "--no-backup-if-mismatch", "-d", folder, "-i", os.path.abspath(diff)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                raise Unusable(f"{diff} does not apply to {args.rtl}: {result.stdout.strip()}")
            for name in patched_files(diff):
                if filecmp.cmp(os.path.join(args.rtl, name[4:]), os.path.join(folder, name), shallow=False):
                    raise Unusable(f"{diff} leaves {name} as it was")
        with open(os.path.join(folder, "files.f"), "w") as listing:
            for entry in remap(entries, args.rtl, args.tb, os.path.join(folder, "rtl"), bench):
                listing.write(entry + "\n")


# ----------------------------------------------------------------------------
# Trace read in full
# ----------------------------------------------------------------------------
def read_trace(path):
    codes, problems = set(), []
    end, changes, header_done, in_text = None, 0, False, False
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            words = line.split()
            if not words:
                continue
            if in_text:
                in_text = words[-1] != "$end"
                continue
            head = words[0]
            if head in TEXT_BLOCKS:
                in_text = words[-1] != "$end"
            elif head in HEADER_WORDS:
                if head == "$var":
                    if len(words) < 6 or words[-1] != "$end":
                        problems.append(number)
                    else:
                        codes.add(words[3])
            elif head == "$enddefinitions":
                header_done = True
            elif head in DUMP_WORDS:
                pass
            elif not header_done:
                problems.append(number)
            elif STAMP.match(head) and len(words) == 1:
                stamp = int(head[1:])
                if end is not None and stamp < end:
                    problems.append(number)
                end = stamp
            elif len(words) == 1 and SCALAR.match(head):
                changes += 1
                if SCALAR.match(head).group(1) not in codes:
                    problems.append(number)
            elif len(words) == 2 and (VECTOR.match(head) or REAL.match(head)):
                changes += 1
                if words[1] not in codes:
                    problems.append(number)
            else:
                problems.append(number)
    if in_text or not header_done or end is None:
        raise Unusable("trace ends before its first time stamp")
    if problems:
        raise Unusable(f"trace has {len(problems)} unread lines, first line {problems[0]}")
    return end, changes


# ----------------------------------------------------------------------------
# One bench run of one variant
# ----------------------------------------------------------------------------
def plusargs(run):
    return ["+" + part for part in run.split(",")]


def command(template, files, run, trace):
    words = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            words += plusargs(run)
        else:
            words.append(word.replace("{files}", files).replace("{trace}", trace))
    return words


def simulate(args, variant, run):
    folder = os.path.join(args.work, "traces", variant)
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, run + ".vcd")
    log = os.path.join(folder, run + ".log")
    side = {"variant": variant, "run": run, "trace": trace, "log": log}
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            side["exit"] = subprocess.run(command(args.simulate, os.path.join(args.work, variant, "files.f"), run, trace),
                                          stdout=output, stderr=subprocess.STDOUT,
                                          timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        side["problem"] = f"timed out after {args.timeout} s"
    except OSError as error:
        side["problem"] = f"did not start: {error}"
    side["seconds"] = time.monotonic() - start
    if "problem" not in side:
        judge(args, side)
    return side


def judge(args, side):
    lines = open(side["log"], errors="replace").read().splitlines()
    bench = [line for line in lines if BENCH_LINE.match(line) and not CHECK_LINE.match(line)]
    errors = [line for line in lines if args.errors.search(line)]
    fired = collections.Counter(match.group(1) for match in map(args.fired.search, errors) if match)
    side["assertions"] = fired
    side["other_errors"] = len(errors) - sum(fired.values())
    if len(bench) != 1 or not VERDICT.match(bench[0]):
        side["problem"] = f"no single bench verdict ({len(bench)} verdict lines), exit {side['exit']}"
        return
    side["bench"] = bench[0][len("BENCH "):]
    passed = side["bench"] == "PASS"

    # A failed bench adds an error line of its own, which names no assertion.
    if side["exit"] not in (0, 1):
        side["problem"] = f"exit {side['exit']}"
    elif side["exit"] == 0 and (errors or not passed):
        side["problem"] = f"exit 0 with bench {side['bench']} and {len(errors)} error lines"
    elif side["exit"] == 1 and passed and not errors:
        side["problem"] = "exit 1 with bench PASS and no error line"
    elif passed and side["other_errors"]:
        side["problem"] = f"{side['other_errors']} error lines that no assertion reports"
    if "problem" in side:
        return
    if not os.path.isfile(side["trace"]) or os.path.getsize(side["trace"]) == 0:
        side["problem"] = "no trace"
        return
    try:
        side["end"], side["changes"] = read_trace(side["trace"])
    except (Unusable, OSError, UnicodeDecodeError) as error:
        side["problem"] = str(error)


def describe(side):
    if "exit" not in side:
        return f"{side['problem']}, {side['seconds']:.1f} s"
    text = f"bench {side.get('bench', 'none')}, exit {side['exit']}, {side['seconds']:.1f} s"
    if side.get("assertions"):
        text += ", assertions " + ", ".join(f"{name} x{count}" for name, count in sorted(side["assertions"].items()))
    if side.get("other_errors"):
        text += f", other error lines x{side['other_errors']}"
    if "problem" in side:
        text += f"; {side['problem']}"
    return text


# ----------------------------------------------------------------------------
# Comparison of a mutant's trace with the unmutated one
# ----------------------------------------------------------------------------
def shorten(value):
    if len(value) > 1 and set(value) <= set("01"):
        value = "h" + format(int(value, 2), "x")
    return value if len(value) <= 14 else value[:14] + "..."


def compare(args, reference, side):
    if "problem" in reference:
        return "failed", "unmutated run unusable"
    if reference["exit"] != 0 or reference["bench"] != "PASS":
        return "failed", "unmutated run did not pass"
    if "problem" in side:
        return "failed", "mutant run unusable"
    result = subprocess.run([sys.executable, TRACE_DIFF, "--rtl", args.ports, "--scope", SCOPE,
                             reference["trace"], side["trace"]], capture_output=True, text=True)
    record = os.path.join(args.work, "compare", f"{side['variant']}.{side['run']}.txt")
    with open(record, "w") as output:
        output.write(result.stdout + result.stderr + f"exit {result.returncode}\n")
    lines = (result.stdout + result.stderr).splitlines()
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    differ = [DIFFER.match(line) for line in lines if DIFFER.match(line)]
    if len(summaries) != 1 or len(summaries) + len(differ) != len(lines):
        return "failed", f"comparison not read, exit {result.returncode}: {' | '.join(lines)[:200]}"
    counted = int(summaries[0].group(3))
    if result.returncode == 0 and counted == 0 and not differ:
        if reference["end"] != side["end"]:
            return "failed", f"ports equal, but the traces end at {reference['end']} and {side['end']} ps"
        return "equal", f"{summaries[0].group(1)} ports, {summaries[0].group(2)} changes"
    if result.returncode == 1 and counted == len(differ) > 0:
        timed = [match for match in differ if match.group(2)]
        if timed:
            first = min(timed, key=lambda match: min(int(match.group(2)), int(match.group(4))))
            detail = (f"first {first.group(1)} at {first.group(2)} ps, unmutated {shorten(first.group(3))}, "
                      f"mutant {shorten(first.group(5))} at {first.group(4)} ps")
        else:
            first = differ[0]
            detail = f"first {first.group(1)}, {first.group(6)} changes unmutated, {first.group(7)} mutant"
        return "differ", f"{counted} ports differ, {detail}"
    return "failed", f"comparison exit {result.returncode} with {counted} ports counted and {len(differ)} listed"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--tb", required=True)
    parser.add_argument("--diffs", required=True)
    parser.add_argument("--mutants", nargs="+", type=int, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--expect", choices=("equal", "differ"), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--errors", required=True)
    parser.add_argument("--fired", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.rtl, args.tb = os.path.normpath(args.rtl), os.path.normpath(args.tb)
    args.ports = os.path.join(args.work, "unmutated", "rtl", "edinal_srs.sv")
    if not args.errors.strip() or not args.fired.strip():
        print(f"port_traces {args.revision}: no error pattern of the simulator's logs")
        return 1
    args.errors, args.fired = re.compile(args.errors), re.compile(args.fired)
    if args.fired.groups != 1:
        print(f"port_traces {args.revision}: the assertion pattern must name one group")
        return 1
    for name in ("{files}", "{plusargs}", "{trace}"):
        if name not in args.simulate:
            print(f"port_traces {args.revision}: the simulate command has no {name}")
            return 1

    mutants = [f"mutant_{number}" for number in args.mutants]
    try:
        prepare(args, ["unmutated"] + mutants)
    except (Unusable, OSError) as error:
        print(f"port_traces {args.revision}: {error}")
        return 1
    os.makedirs(os.path.join(args.work, "compare"))

    start = time.monotonic()
    jobs = [(variant, run) for variant in ["unmutated"] + mutants for run in args.runs]
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        sides = dict(zip(jobs, pool.map(simulate, [args] * len(jobs), *zip(*jobs))))
        pairs = [(sides["unmutated", run], sides[mutant, run]) for mutant in mutants for run in args.runs]
        verdicts = list(pool.map(compare, [args] * len(pairs), *zip(*pairs)))

    status = 0
    output = open(os.path.join(args.work, "results.txt"), "w")

    def show(text):
        print(text)
        output.write(text + "\n")

    width = max(len(run) for run in args.runs)
    show(f"== {args.revision} unmutated")
    for run in args.runs:
        reference = sides["unmutated", run]
        show(f"unmutated {run:{width}s} {describe(reference)}")
        if "problem" in reference or reference["exit"] != 0 or reference["bench"] != "PASS":
            status = 1

    table = collections.OrderedDict((mutant, collections.Counter()) for mutant in mutants)
    rows = iter(verdicts)
    for mutant in mutants:
        show(f"== {args.revision} {mutant}")
        for run in args.runs:
            verdict, detail = next(rows)
            table[mutant][verdict] += 1
            show(f"{mutant} {run:{width}s} {verdict:6s} {describe(sides[mutant, run])}; {detail}")

    show(f"== {args.revision} summary, {len(args.runs)} runs, traces expected to {args.expect}")
    show(f"{'mutant':12s} {'equal':>6s} {'differ':>6s} {'failed':>6s}")
    for mutant, counts in table.items():
        show(f"{mutant:12s} {counts['equal']:6d} {counts['differ']:6d} {counts['failed']:6d}")
        if counts[args.expect] != len(args.runs):
            status = 1
    show(f"port_traces {args.revision}: {'PASS' if status == 0 else 'FAIL'}, "
         f"{len(jobs)} bench runs in {time.monotonic() - start:.0f} s")
    output.close()
    return status


if __name__ == "__main__":
    sys.exit(main())
