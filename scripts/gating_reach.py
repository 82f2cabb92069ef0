#!/usr/bin/env python3
# ============================================================================
# gating_reach.py    power that clock gating can reach, from a sign-off run
# ============================================================================
"""Clock-pin energies from Liberty, and the power that gating could stop.

  gating_reach.py --groups GROUPS.json --hold HOLD.json --log RUN_LOG
                  --netlist LEVEL=TRIAL_NETLIST... --seq-lib LIB --sram-lib LIB...
                  [--slew PS] [--period NS] [--json FILE]

GROUPS.json comes from power_groups.py --json (the top with its partitions),
HOLD.json from hold_share.py table --json, RUN_LOG is the bench run with
scripts/access_monitor.sv and the hold monitor (its ACCESS lines), and each
TRIAL_NETLIST the clock-gated trial synthesis of a partition.

Energies are read from Liberty at TT at one input slew (--slew, 20 ps by
default), adding the VDD and VSS tables of each internal_power group as the
sign-off power engine does. A flip-flop's clock pin is taken in the state
that a held register has (D equal to Q, SE low); a clock gate's in both
states of its enable. The SRAMs' clock pin draws the same energy on every
edge, with ce_in high or low: their views are typical only, so every SRAM
figure is an estimate.

The reach, at the run's clock:
  SRAM       clock-pin power on the cycles with ce_in low, per instance
  registers  clock-pin power of each gated flip-flop on the cycles in which
             its gate's bits kept their value (hold_share.py's measure,
             an upper bound of the enable's off share)
  clock      the power of the clock tree's leaf cells, shared by their
             sinks (power_groups.py), for the gated flip-flops on their held
             cycles and the SRAMs on their idle cycles
and the cost of the gates themselves, and the least flip-flops per gate
for which a gate pays for its own clock pin.
Exit status 0, or 2 when an input cannot be read.
"""

import argparse
import importlib.util
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

VOLTS = 0.7
ACCESS = re.compile(r"^ACCESS (\S+) (\S+) cycles (\d+) ce (\d+) we (\d+)$")


class ReachError(Exception):
    pass


def load_hold_share():
    path = Path(__file__).with_name("hold_share.py")
    spec = importlib.util.spec_from_file_location("hold_share", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def block(text, start):
    """The text of the {...} group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ReachError("unbalanced Liberty group")


def cell_text(text, cell):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not match:
        raise ReachError(f"no cell {cell} in Liberty")
    return block(text, match.end())


def pin_text(cell, pin):
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), cell)
    if not match:
        raise ReachError(f"no pin {pin}")
    return block(cell, match.end())


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table_value(group, slew, load):
    """A rise_power/fall_power table at one slew (and load, for 2-D tables)."""
    values_match = re.search(r"values\s*\((.*?)\)\s*;?\s*$", group, re.S)
    values = numbers(values_match.group(1).replace("\\", ""))
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", group)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", group)
    if len(set(values)) == 1:
        return values[0]
    if not index_1:
        raise ReachError("a power table without its own index_1 and with unequal values")
    first = numbers(index_1.group(1))
    second = numbers(index_2.group(1)) if index_2 else None
    if second is None:
        return interpolate(first, values, slew)
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


def interpolate(axis, values, x):
    if x <= axis[0]:
        low = 0
    elif x >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= x)
    x0, x1 = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def holds(when, state):
    if not when:
        return True
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                        lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else str(bool(state[m.group(1)])),
                        expression)
    return eval(expression)


def pin_energy(pin, state, slew, load=0.0, related=None):
    """Rise and fall energy of a pin's internal_power groups whose when holds."""
    rise = fall = 0.0
    for match in re.finditer(r"internal_power\s*\(\s*\)", pin):
        group = block(pin, match.end())
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
        related_pin = re.search(r"related_pin\s*:\s*\"?(\w+)", group)
        if related and (not related_pin or related_pin.group(1) != related):
            continue
        if not holds(when.group(1) if when else "", state):
            continue
        for kind in ("rise_power", "fall_power"):
            found = re.search(kind + r"\s*\([^)]*\)\s*\{", group)
            if found:
                value = table_value(block(group, found.start()), slew, load)
                if kind == "rise_power":
                    rise += value
                else:
                    fall += value
    return rise, fall


def energies(seq_lib, sram_libs, slew):
    """Energies per edge in fJ, and pin capacitances in fF."""
    text = Path(seq_lib).read_text()
    found = {}
    for cell in ("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"):
        body = cell_text(text, cell)
        clock = pin_text(body, "CLK")
        held = []
        changed = []
        for d in (0, 1):
            for si in (0, 1):
                # QN is the inverse of Q: held means Q == D, so QN == !D
                held.append(pin_energy(clock, {"D": d, "QN": 1 - d, "SE": 0, "SI": si}, slew))
                changed.append(pin_energy(clock, {"D": d, "QN": d, "SE": 0, "SI": si}, slew))
        capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", clock).group(1))
        found[cell] = {
            "held_rise": sum(e[0] for e in held) / len(held), "held_fall": sum(e[1] for e in held) / len(held),
            "load_rise": sum(e[0] for e in changed) / len(changed), "load_fall": sum(e[1] for e in changed) / len(changed),
            "clk_ff": capacitance,
        }
    body = cell_text(text, "ICGx2_ASAP7_75t_R")
    clock = pin_text(body, "CLK")
    gclk = pin_text(body, "GCLK")
    on = pin_energy(clock, {"ENA": 1, "SE": 0, "GCLK": 0}, slew)
    off = pin_energy(clock, {"ENA": 0, "SE": 0, "GCLK": 0}, slew)
    out = pin_energy(gclk, {"ENA": 1, "SE": 0}, slew, load=11.52, related="CLK")
    found["ICGx2_ASAP7_75t_R"] = {
        "on_rise": on[0], "on_fall": on[1], "off_rise": off[0], "off_fall": off[1],
        "gclk_rise": out[0], "gclk_fall": out[1],
        "clk_ff": float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", clock).group(1)),
    }
    for path in sram_libs:
        text = Path(path).read_text()
        name = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        clock = pin_text(block(text, re.search(r"\bcell\s*\(", text).end()), "clk")
        rise, fall = pin_energy(clock, {}, slew / 1000.0)  # ns
        # the memories' views state energy in pJ and capacitance in pF
        found[name] = {"edge_rise": rise * 1e3, "edge_fall": fall * 1e3,
                       "clk_ff": float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", clock).group(1)) * 1e3}
    return found


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def read_access(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if match := ACCESS.match(line.strip()):
            instance = match.group(1).rsplit(".u_access", 1)[0]
            rows.append((instance, match.group(2), *(int(value) for value in match.groups()[2:])))
    if not rows:
        raise ReachError(f"{path}: no ACCESS line")
    return rows


def base(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=TRIAL_NETLIST")
    parser.add_argument("--seq-lib", required=True)
    parser.add_argument("--sram-lib", action="append", required=True)
    parser.add_argument("--slew", type=float, default=20.0, help="ps")
    parser.add_argument("--period", type=float, default=1.0, help="ns")
    parser.add_argument("--json")
    args = parser.parse_args()
    try:
        return reach(args)
    except (ReachError, OSError, ValueError, KeyError) as error:
        print(f"gating_reach: {error}", file=sys.stderr)
        return 2


def reach(args):
    hold_share = load_hold_share()
    lib = energies(args.seq_lib, args.sram_lib, args.slew)
    groups = json.loads(Path(args.groups).read_text())
    hold = json.loads(Path(args.hold).read_text())
    access = read_access(args.log)
    ghz = 1.0 / args.period
    vv = VOLTS * VOLTS
    out = {"liberty": lib}

    # -- energies per edge
    print(f"== Liberty at TT, RVT, {args.slew:g} ps slew, VDD and VSS tables added; fJ per edge, fF")
    print(f"{'cell, clock pin':34s} {'rise':>7s} {'fall':>7s} {'cycle':>7s} {'pin cap':>8s}")
    for cell in ("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"):
        e = lib[cell]
        print(f"{cell + ', held (D = Q)':34s} {e['held_rise']:7.3f} {e['held_fall']:7.3f} "
              f"{e['held_rise'] + e['held_fall']:7.3f} {e['clk_ff']:8.3f}")
        print(f"{cell + ', loading':34s} {e['load_rise']:7.3f} {e['load_fall']:7.3f} "
              f"{e['load_rise'] + e['load_fall']:7.3f}")
    e = lib["ICGx2_ASAP7_75t_R"]
    print(f"{'ICGx2_ASAP7_75t_R, enable on':34s} {e['on_rise']:7.3f} {e['on_fall']:7.3f} "
          f"{e['on_rise'] + e['on_fall']:7.3f} {e['clk_ff']:8.3f}")
    print(f"{'ICGx2_ASAP7_75t_R, enable off':34s} {e['off_rise']:7.3f} {e['off_fall']:7.3f} "
          f"{e['off_rise'] + e['off_fall']:7.3f}")
    print(f"{'ICGx2_ASAP7_75t_R, GCLK out, on':34s} {e['gclk_rise']:7.3f} {e['gclk_fall']:7.3f} "
          f"{e['gclk_rise'] + e['gclk_fall']:7.3f}   (11.52 fF load)")
    for name in sorted(k for k in lib if k.startswith("fakeram")):
        e = lib[name]
        print(f"{name + ', any edge':34s} {e['edge_rise']:7.0f} {e['edge_fall']:7.0f} "
              f"{e['edge_rise'] + e['edge_fall']:7.0f} {e['clk_ff']:8.1f}   (estimate: typical-only view)")

    # -- least flip-flops per gate
    icg = lib["ICGx2_ASAP7_75t_R"]
    icg_on = icg["on_rise"] + icg["on_fall"]
    icg_off = icg["off_rise"] + icg["off_fall"]
    icg_out = icg["gclk_rise"] + icg["gclk_fall"]
    print("\n== least flip-flops per gate: the gate's clock pin against the flip-flops' on held cycles")
    print("pins alone: N >= (h E_off + (1-h) E_on) / (h E_ff);  with caps: the gate's CLK pin cap and GCLK")
    print("output on enabled cycles added to its cost, each flip-flop's CLK pin cap to its saving")
    print(f"{'held share h':>12s} {'DFFHQNx1 pins':>14s} {'SDFHx1 pins':>12s} {'DFFHQNx1 caps':>14s} {'SDFHx1 caps':>12s}")
    least = {}
    for h in (1.0, 0.95, 0.9, 0.75, 0.5, 0.25):
        row = []
        for with_caps in (False, True):
            for cell in ("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"):
                f = lib[cell]
                saving = h * (f["held_rise"] + f["held_fall"] + (f["clk_ff"] * vv if with_caps else 0.0))
                cost = h * icg_off + (1 - h) * icg_on
                if with_caps:
                    cost += icg["clk_ff"] * vv + (1 - h) * icg_out
                row.append(cost / saving)
        least[h] = row
        print(f"{h:12.2f} {row[0]:14.2f} {row[1]:12.2f} {row[2]:14.2f} {row[3]:12.2f}")
    out["least_flops_per_gate"] = least

    # -- SRAMs
    print("\n== SRAM clock pin on idle cycles (estimate: typical-only views)")
    print(f"{'instance':52s} {'ce':>6s} {'we':>6s} {'clock pin':>9s} {'idle':>8s}  (share of cycles, mW)")
    sram_reach = defaultdict(float)
    sram_rows = []
    for instance, macro, cycles, ce, we in access:
        e = lib[macro]
        pin_mw = (e["edge_rise"] + e["edge_fall"]) * ghz * 1e-3
        idle = pin_mw * (1 - ce / cycles)
        level = "srs_tracker" if "u_tracker" in instance else "srs_slice"
        sram_reach[level] += idle
        sram_rows.append({"instance": instance, "macro": macro, "cycles": cycles, "ce": ce / cycles,
                          "we": we / cycles, "clock_pin_mw": pin_mw, "idle_mw": idle})
        print(f"{instance:52s} {ce / cycles:6.1%} {we / cycles:6.1%} {pin_mw:9.3f} {idle:8.3f}")
    out["sram"] = sram_rows

    # -- registers and clock leaves
    print("\n== gated registers: clock pin on held cycles, and the clock tree's leaves below them")
    flop = lib["SDFHx1_ASAP7_75t_R"]
    flop_mw = (flop["held_rise"] + flop["held_fall"]) * ghz * 1e-3
    parts = groups["parts"]
    levels = {}
    for item in args.netlist:
        level, _, path = item.partition("=")
        _, _, gates = hold_share.read_netlist(path)
        shares = hold[level]["gate_share"]
        per_sink = {base(name): mw for name, mw in parts[level]["clock_per_sink"].items()}
        pins = leaves = cost = 0.0
        bits = 0
        missing = 0
        for gate, members in gates.items():
            h = shares[gate]
            for register, bit in members:
                bits += 1
                pins += h * flop_mw
                name = f"{register}[{bit}]"
                if name not in per_sink and register in per_sink:
                    name = register
                if name in per_sink:
                    leaves += h * per_sink[name]
                else:
                    missing += 1
            cost += (h * icg_off + (1 - h) * (icg_on + icg_out) + icg["clk_ff"] * vv) * ghz * 1e-3
        sram_leaves = sum(
            (1 - row["ce"]) * mw for row in sram_rows if (level == "srs_tracker") == ("u_tracker" in row["instance"])
            for name, mw in per_sink.items() if row["instance"].endswith("." + name))
        copies = 4 if level == "srs_slice" else 1
        sram_leaves /= copies
        # each SRAM's own gate, off on its idle cycles
        for row in sram_rows:
            if (level == "srs_tracker") == ("u_tracker" in row["instance"]):
                idle = 1 - row["ce"]
                cost += (idle * icg_off + (1 - idle) * (icg_on + icg_out) + icg["clk_ff"] * vv) * ghz * 1e-3 / copies
        levels[level] = {"gates": len(gates), "sram_gates": sum(
            1 for row in sram_rows if (level == "srs_tracker") == ("u_tracker" in row["instance"])) // copies, "bits": bits, "pins_mw": pins, "leaves_mw": leaves,
                         "sram_leaves_mw": sram_leaves, "gate_cost_mw": cost, "unmatched": missing,
                         "sram_mw": sram_reach[level] / copies}
    print("gate cost: each register gate and each SRAM's gate, its CLK pin by its enable's state, its GCLK")
    print("output on enabled cycles, and its CLK pin capacitance on the clock net above it")
    print(f"{'level':12s} {'gates':>6s} {'bits':>6s} {'reg pins':>9s} {'leaves':>8s} {'SRAM':>8s} "
          f"{'SRAM leaf':>9s} {'gate cost':>9s} {'net':>8s}  (mW per instance)")
    for level, r in levels.items():
        net = r["pins_mw"] + r["leaves_mw"] + r["sram_mw"] + r["sram_leaves_mw"] - r["gate_cost_mw"]
        r["net_mw"] = net
        print(f"{level:12s} {r['gates'] + r['sram_gates']:6d} {r['bits']:6d} {r['pins_mw']:9.3f} {r['leaves_mw']:8.3f} "
              f"{r['sram_mw']:8.3f} {r['sram_leaves_mw']:9.3f} {r['gate_cost_mw']:9.3f} {net:8.3f}"
              + (f"  ({r['unmatched']} flip-flops not found in the layout)" if r["unmatched"] else ""))
    block = {key: 4 * levels["srs_slice"][key] + levels["srs_tracker"][key]
             for key in ("pins_mw", "leaves_mw", "sram_mw", "sram_leaves_mw", "gate_cost_mw", "net_mw")}
    total = groups["block"]["total"]
    print(f"{'block':12s} {'':6s} {'':6s} {block['pins_mw']:9.3f} {block['leaves_mw']:8.3f} {block['sram_mw']:8.3f} "
          f"{block['sram_leaves_mw']:9.3f} {block['gate_cost_mw']:9.3f} {block['net_mw']:8.3f}  "
          f"(4 slices and the tracker)")
    print(f"block {total:.2f} mW less the net reach {block['net_mw']:.2f} mW: {total - block['net_mw']:.2f} mW")
    out["levels"] = levels
    out["block"] = block
    if args.json:
        Path(args.json).write_text(json.dumps(out, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
