# ============================================================================
# check_floorplan.py    placed DEF against the floorplan and scan plan
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Plan per level
# ----------------------------------------------------------------------------
# Pin rules: (name prefixes, edge, layer). The first rule that matches a
# pin applies. Parts: prefix groups that follow each other along an edge,
# west to east on a south or north edge, south to north on a west or east
# edge.
PLAN = {
    "srs_slice": {
        "kind": "partition",
        "top_layer": "M6",
        "supply_layer": "M6",
        "memory": "fakeram_256x64",
        "memories": 4,
        "memory_place": "middle",
        "pins": [
            (("bin_tdata", "bin_tvalid"), "W", "M4"),
            (("",), "S", "M5"),
        ],
        "parts": ("S", [("pp_out", "dec_"), ("mg_", "tw_", "sb_"), ("res_",)]),
        "scan_chains": 2,
    },
    "srs_tracker": {
        "kind": "partition",
        "top_layer": "M6",
        "supply_layer": "M6",
        "memory": "fakeram7_64x256",
        "memories": 1,
        "memory_place": "west",
        "pins": [
            (("pp_in0", "pp_in1", "dec0_", "dec1_"), "S", "M5"),
            (("pp_in2", "pp_in3", "dec2_", "dec3_"), "N", "M5"),
            (("",), "E", "M4"),
        ],
        "parts": ("E", [("mg_",), ("tag_", "sb_", "rb_"), ("tw_",)]),
        "scan_chains": 2,
    },
    "edinal_srs": {
        "kind": "top",
        "top_layer": "M7",
        "supply_layer": "M9",
        "pins": [
            (("s_bin",), "W", "M4"),
            (("s_qry_", "m_chn_"), "E", "M4"),
            (("s_axil_",), "N", "M5"),
            (("scan_in", "scan_out"), "W", "M4"),
            (("clk", "axil_clk", "rst_n", "axil_rst_n", "scan_en"), "S", "M5"),
        ],
        "parts": None,
        "scan_chains": 12,
    },
}

MAX_CHANNEL_UM    = 12.0
STRIP_RANGE_UM    = (4.0, 6.5)
MIN_PIN_ROOM_UM   = 10.0
TOP_ASPECT_RANGE  = (1.6, 2.4)
LOGIC_UTIL_RANGE  = (45.0, 65.0)
LAYER_ORDER       = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Side of a pin edge after an orientation, for pins drawn on side W, E, S, N
TURN = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_config(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pin_sides: dict = field(default_factory=dict)


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        use = "SIGNAL"
        boxes = []
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1], "", 0.0, 0.0)
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, use, boxes = words[1], "SIGNAL", []
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "RECT" and pin is not None:
                boxes.append([float(value) for value in words[1:5]])
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                if use == "SIGNAL" and boxes:
                    master.pin_sides[pin] = pin_side(master, boxes)
                pin = None
    return masters


def pin_side(master, boxes):
    x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    distances = {"W": x, "E": master.width - x, "S": y, "N": master.height - y}
    return min(distances, key=distances.get)


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    core: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    special_layers: set = field(default_factory=set)
    nets: dict = field(default_factory=dict)
    regions: dict = field(default_factory=dict)
    routed: bool = False


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    return [part.strip() for part in text[start.end():end].split(";") if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    layout = Layout()
    layout.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = layout.units

    numbers = [int(value) for value in re.search(r"DIEAREA(.*?);", text).group(1).split()
               if value.lstrip("-").isdigit()]
    layout.die = tuple(value / scale for value in (min(numbers[0::2]), min(numbers[1::2]),
                                                   max(numbers[0::2]), max(numbers[1::2])))

    layout.rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
                   for x, y, count, step in
                   re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    for statement in statements(text, "REGIONS"):
        name = statement.split()[1]
        corners = [int(value) / scale for value in re.findall(r"-?\d+", statement.split(None, 2)[2])]
        layout.regions[name] = [tuple(corners[index:index + 4]) for index in range(0, len(corners) - 3, 4)]

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            layout.components[words[1]] = (words[2], int(placed.group(2)) / scale,
                                           int(placed.group(3)) / scale, placed.group(4),
                                           placed.group(1))
        else:
            layout.components[words[1]] = (words[2], None, None, None, "UNPLACED")

    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        layout.pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for statement in statements(text, "SPECIALNETS"):
        layout.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+) ", statement))

    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        layout.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        layout.routed = layout.routed or "+ ROUTED" in statement
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def check(self, ok, group, message):
        (self.notes if ok else self.failures).append(f"{group}: {message}")

    def note(self, group, message):
        self.notes.append(f"{group}: {message}")


def box_of(component, masters):
    master_name, x, y, orientation, _ = component
    master = masters[master_name]
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(layout, masters, settings, report, tolerance):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for master_name, *_ in layout.components.values():
        master = masters[master_name]
        if master.kind.startswith("BLOCK"):
            macros += master.width * master.height
        elif master.kind not in ("CORE SPACER", "CORE WELLTAP"):
            cells += master.width * master.height
    utilization = 100.0 * cells / (core_area - macros)
    stage = "routed" if layout.routed else "placed"
    name = "PARTITION_UTILIZATION" if layout.routed else "PARTITION_PLACED_UTILIZATION"
    target = settings.get(name)
    if target is None:
        if "PARTITION_UTILIZATION" in settings:
            report.check(False, "utilization", f"{name} is not set for a {stage} layout")
        else:
            report.note("utilization", f"{utilization:.1f}% of the core less macros")
        return
    target = float(target)
    report.check(abs(utilization - target) <= tolerance, "utilization",
                 f"{utilization:.1f}% of the core less macros, {stage} plan {target:.0f}% "
                 f"within {tolerance:.0f} point{'s' if tolerance != 1 else ''}")


def check_memories(layout, masters, plan, report):
    memories = {name: component for name, component in layout.components.items()
                if component[0] == plan["memory"]}
    report.check(len(memories) == plan["memories"], "macros",
                 f"{len(memories)} of {plan['memories']} {plan['memory']}")
    if not memories:
        return
    core = layout.core
    boxes = {name: box_of(component, masters) for name, component in memories.items()}
    for name, component in memories.items():
        orientation = component[3]
        sides = set(masters[component[0]].pin_sides.values())
        if orientation not in TURN or len(sides) != 1:
            report.check(False, "macros", f"{name} orientation {orientation} has no pin edge")
            continue
        side = TURN[orientation][sides.pop()]
        box = boxes[name]
        if side == "W":
            room = box[0] - max([core[0]] + [other[2] for other_name, other in boxes.items()
                                             if other_name != name and other[2] <= box[0] + 0.01
                                             and other[1] < box[3] and other[3] > box[1]])
        elif side == "E":
            room = min([core[2]] + [other[0] for other_name, other in boxes.items()
                                    if other_name != name and other[0] >= box[2] - 0.01
                                    and other[1] < box[3] and other[3] > box[1]]) - box[2]
        else:
            report.check(False, "macros", f"{name} has its pins on edge {side}")
            continue
        report.check(room >= MIN_PIN_ROOM_UM, "macros",
                     f"{name} {orientation}, pins {side} with {room:.1f} um of logic room")

    x0 = min(box[0] for box in boxes.values())
    x1 = max(box[2] for box in boxes.values())
    width = core[2] - core[0]
    centre = ((x0 + x1) / 2 - core[0]) / width
    if plan["memory_place"] == "middle":
        report.check(0.3 <= centre <= 0.7, "macros", f"memories centred at {centre:.2f} of the width")
    else:
        report.check(centre <= 0.4, "macros", f"memory centred at {centre:.2f} of the width")


def check_halos(layout, masters, settings, report):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    keepouts = [box_of(component, masters) for component in layout.components.values()
                if masters[component[0]].kind.startswith("BLOCK")]
    inside = []
    for name, component in layout.components.items():
        if masters[component[0]].kind.startswith("BLOCK") or component[1] is None:
            continue
        box = box_of(component, masters)
        for keepout in keepouts:
            if (box[0] < keepout[2] + halo_x - 0.001 and box[2] > keepout[0] - halo_x + 0.001
                    and box[1] < keepout[3] + halo_y - 0.001 and box[3] > keepout[1] - halo_y + 0.001):
                inside.append(name)
                break
    report.check(not inside, "halos",
                 f"{len(inside)} cells within {halo_x} x {halo_y} um of a macro"
                 + (f", such as {inside[0]}" if inside else ""))
    unplaced = [name for name, component in layout.components.items() if component[1] is None]
    report.check(not unplaced, "placement", f"{len(unplaced)} unplaced instances")


def pin_edge(pin, die):
    distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"],
                 "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(layout, plan, report):
    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        for prefixes, edge, layer in plan["pins"]:
            if any(name.startswith(prefix) for prefix in prefixes):
                found = pin_edge(pin, layout.die)
                if found != edge or pin["layer"] != layer:
                    wrong.append(f"{name} on {found} {pin['layer']}, plan {edge} {layer}")
                break
    report.check(not wrong, "pins", f"{len(wrong)} pins off their edge or layer"
                 + (f", such as {wrong[0]}" if wrong else ""))

    if plan["parts"]:
        edge, groups = plan["parts"]
        axis = "x" if edge in ("S", "N") else "y"
        spans = []
        for prefixes in groups:
            places = [pin[axis] for name, pin in layout.pins.items()
                      if pin[axis] is not None and any(name.startswith(prefix) for prefix in prefixes)]
            spans.append((min(places), max(places)) if places else None)
        ordered = all(a is not None and b is not None and a[1] < b[0]
                      for a, b in zip(spans, spans[1:]))
        direction = "west to east" if axis == "x" else "south to north"
        report.check(ordered, "pins", f"edge {edge} parts {direction}: "
                     + ", ".join("/".join(group) for group in groups))


def check_layers(layout, settings, plan, report):
    top_layer = settings.get("MAX_ROUTING_LAYER")
    report.check(top_layer == plan["top_layer"], "layers",
                 f"signal routing to {top_layer}, plan {plan['top_layer']}")
    supply_pins = {pin["layer"] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply_pins == {plan["supply_layer"]}, "layers",
                 f"supply pins on {', '.join(sorted(supply_pins)) or 'none'}, plan {plan['supply_layer']}")
    highest = max(layout.special_layers, key=LAYER_ORDER.index, default=None)
    report.check(highest == plan["supply_layer"], "layers",
                 f"grid up to {highest}, plan {plan['supply_layer']}")
    signal_layers = {pin["layer"] for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND")}
    too_high = [layer for layer in signal_layers
                if LAYER_ORDER.index(layer) > LAYER_ORDER.index(plan["top_layer"])]
    report.check(not too_high, "layers", f"signal pins on {', '.join(sorted(signal_layers))}")


def check_top(layout, masters, report):
    partitions = {name: component for name, component in layout.components.items()
                  if component[0] in ("srs_slice", "srs_tracker")}
    slices = sorted(name for name, component in partitions.items() if component[0] == "srs_slice")
    trackers = [name for name, component in partitions.items() if component[0] == "srs_tracker"]
    report.check(len(slices) == 4 and len(trackers) == 1, "partitions",
                 f"{len(slices)} slices and {len(trackers)} tracker")
    if len(slices) != 4 or len(trackers) != 1:
        return
    boxes = {name: box_of(component, masters) for name, component in partitions.items()}
    tracker = boxes[trackers[0]]

    # South to north: slice 0, slice 1, middle row, slice 2, slice 3
    rows = [boxes[slices[0]], boxes[slices[1]], tracker, boxes[slices[2]], boxes[slices[3]]]
    report.check(all(a[3] <= b[1] for a, b in zip(rows, rows[1:])), "partitions",
                 "rows south to north: " + ", ".join(slices[:2] + trackers + slices[2:]))
    channels = [b[1] - a[3] for a, b in zip(rows, rows[1:])]
    report.check(max(channels) <= MAX_CHANNEL_UM, "channels",
                 "between rows " + ", ".join(f"{channel:.1f}" for channel in channels)
                 + f" um, at most {MAX_CHANNEL_UM:.0f}")

    die = layout.die
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    report.check(TOP_ASPECT_RANGE[0] <= aspect <= TOP_ASPECT_RANGE[1], "outline",
                 f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f} times as tall as wide, "
                 f"plan {TOP_ASPECT_RANGE[0]:.1f} to {TOP_ASPECT_RANGE[1]:.1f}")

    strips = {"W": min(box[0] for box in boxes.values()) - die[0],
              "E": die[2] - max(boxes[name][2] for name in slices),
              "S": rows[0][1] - die[1], "N": die[3] - rows[-1][3]}
    report.check(all(STRIP_RANGE_UM[0] <= strip <= STRIP_RANGE_UM[1] for strip in strips.values()),
                 "channels", "port strips " + ", ".join(f"{edge} {strip:.1f}" for edge, strip in strips.items())
                 + f" um, plan {STRIP_RANGE_UM[0]:.0f} to {STRIP_RANGE_UM[1]:.1f}")

    # Pin edge of each slice toward the middle row
    for index, name in enumerate(slices):
        component = partitions[name]
        sides = [side for pin, side in masters[component[0]].pin_sides.items()
                 if not pin.startswith("bin_")]
        drawn = max(set(sides), key=sides.count)
        facing = TURN.get(component[3], {}).get(drawn)
        wanted = "N" if index < 2 else "S"
        report.check(facing == wanted, "partitions",
                     f"{name} {component[3]}, pins facing {facing}, plan {wanted}")
    report.check(tracker[0] - die[0] <= STRIP_RANGE_UM[1], "partitions",
                 f"{trackers[0]} on the west of the middle row")

    # Bin streams beside their slices
    astray = []
    for index, name in enumerate(slices):
        box = boxes[name]
        for pin_name, pin in layout.pins.items():
            if pin_name.startswith(f"s_bin{index}_") and pin["y"] is not None \
                    and not box[1] <= pin["y"] <= box[3]:
                astray.append(pin_name)
    report.check(not astray, "pins", f"{len(astray)} bin stream pins beside another slice")

    # Scan ports of chains 2k and 2k+1 beside slice k, in its channel toward
    # the middle row; those of the tracker and the top beside the middle row
    astray = []
    for pin_name, pin in layout.pins.items():
        match = re.match(r"scan_(?:in|out)\[(\d+)\]$", pin_name)
        if not match or pin["y"] is None:
            continue
        chain = int(match.group(1))
        if chain < 8:
            box = boxes[slices[chain // 2]]
            low, high = (box[1], box[3] + MAX_CHANNEL_UM) if chain < 4 else \
                        (box[1] - MAX_CHANNEL_UM, box[3])
        else:
            low, high = tracker[1] - MAX_CHANNEL_UM, tracker[3] + MAX_CHANNEL_UM
        if not low <= pin["y"] <= high:
            astray.append(pin_name)
    report.check(not astray, "pins", f"{len(astray)} scan pins away from their partition"
                 + (f", such as {astray[0]}" if astray else ""))

    check_logic(layout, masters, tracker, report)


def check_logic(layout, masters, tracker, report):
    # Top logic in the middle row east of the tracker: the fence there if the
    # layout has fences, else the whole row east of the tracker. Cells of the
    # other fences (the ingest beside the west edge) stand where planned.
    die = layout.die
    if layout.regions:
        fences = [(name, region[0]) for name, region in layout.regions.items()]
        east = [fence for fence in fences if fence[1][0] >= tracker[2] - 0.01]
        name, box = (east or fences)[0]
        where = f"fence {name}"
    else:
        box = (tracker[2], tracker[1], die[2], tracker[3])
        where = "middle row east of the tracker"
    report.check(box[0] >= tracker[2] and box[1] >= tracker[1] - 0.01 and box[3] <= tracker[3] + 0.01,
                 "logic", f"{where} at {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um, "
                 "in the middle row east of the tracker")

    # Buffers, inverters and taps may stand outside: port buffers in the
    # strips, repeaters in the channels
    outside = []
    area = 0.0
    for name, component in layout.components.items():
        master = masters[component[0]]
        if master.kind.startswith("BLOCK") or component[1] is None:
            continue
        inside = box[0] - 0.001 <= component[1] < box[2] and box[1] - 0.001 <= component[2] < box[3]
        fenced = any(other[0] - 0.001 <= component[1] < other[2] and other[1] - 0.001 <= component[2] < other[3]
                     for region in layout.regions.values() for other in region)
        if inside:
            area += master.width * master.height
        elif not fenced and master.kind == "CORE" and not master.name.startswith(("BUF", "INV")):
            outside.append(name)
    report.check(not outside, "logic", f"{len(outside)} logic cells outside it"
                 + (f", such as {outside[0]}" if outside else ""))
    utilization = 100.0 * area / ((box[2] - box[0]) * (box[3] - box[1]))
    report.check(LOGIC_UTIL_RANGE[0] <= utilization <= LOGIC_UTIL_RANGE[1], "logic",
                 f"{utilization:.1f}% of it used, plan {LOGIC_UTIL_RANGE[0]:.0f} to {LOGIC_UTIL_RANGE[1]:.0f}%")


def check_scan(layout, plan, report):
    plain = [name for name, component in layout.components.items()
             if re.match(r"DFF[HL]Q", component[0])]
    scan = {name for name, component in layout.components.items()
            if re.match(r"SDF[HL]", component[0])}
    report.check(not plain, "scan", f"{len(scan)} scan flops, {len(plain)} plain flops"
                 + (f" such as {plain[0]}" if plain else ""))

    # Nets by the output that drives them, and the pins that read each net
    output_net = {}
    driver = {}
    input_net = {}
    readers = defaultdict(list)
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            if instance != "PIN" and (pin in ("QN", "Q", "Y") or pin.startswith("scan_out")):
                output_net[(instance, pin)] = net
                driver[net] = (instance, pin)
            else:
                readers[net].append((instance, pin))
                input_net[(instance, pin)] = net

    # Driver of a net, behind buffers and inverters
    def source(net):
        for _ in range(64):
            instance, pin = driver.get(net, (None, None))
            if instance is None or not layout.components[instance][0].startswith(("BUF", "INV")):
                return instance, pin
            net = input_net.get((instance, "A"))
        return None, None

    # The swap leaves each SI reading its own flop until the chains are stitched
    looped = sum(1 for name in scan if source(input_net.get((name, "SI"))) == (name, "QN"))
    if scan and looped == len(scan):
        report.note("scan", "chains not stitched yet, each SI reads its own flop")
        return

    starts = [net for net, terminals in layout.nets.items()
              if any(instance == "PIN" and pin.startswith("scan_in") for instance, pin in terminals)]

    # Next chain input behind a net, through buffers and inverters
    def next_link(net, current):
        queue = [net]
        for _ in range(256):
            if not queue:
                break
            net = queue.pop(0)
            for instance, pin in readers.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        return pin, None
                    continue
                if pin == "SI" and instance != current:
                    return instance, (instance, "QN")
                if pin.startswith("scan_in["):
                    return instance, (instance, pin.replace("scan_in", "scan_out"))
                if pin == "A" and layout.components[instance][0].startswith(("BUF", "INV")):
                    queue.append(output_net.get((instance, "Y")))
        return None, None

    # Trace each chain from its scan_in port
    chains = []
    reached = set()
    for net in starts:
        end, current = None, None
        for _ in range(len(layout.components) + 1):
            current, output = next_link(net, current)
            if output is None:
                end = current
                break
            if output[1] == "QN":
                reached.add(current)
            net = output_net.get(output)
        chains.append(end)
    report.check(len(chains) == plan["scan_chains"] and all(chains), "scan",
                 f"{sum(1 for end in chains if end)} of {plan['scan_chains']} chains "
                 "run from scan_in to scan_out")
    report.check(reached == scan, "scan", f"{len(reached)} of {len(scan)} scan flops on a chain")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="utilization points allowed off the plan")
    args = parser.parse_args()

    settings = read_config(args.config)
    level = settings.get("DESIGN_NAME")
    if level not in PLAN:
        print(f"check_floorplan: no plan for {level}")
        return 2
    plan = PLAN[level]
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    missing = sorted({component[0] for component in layout.components.values()} - set(masters))
    if missing:
        print(f"check_floorplan: no LEF for {', '.join(missing)}")
        return 2

    # Core from the rows and the macros, since rows stop at macros that sit
    # flush with the core's edge
    row_height = min(master.height for master in masters.values() if master.kind.startswith("CORE"))
    boxes = [(x0, y, x1, y + row_height) for x0, y, x1 in layout.rows]
    boxes += [box_of(component, masters) for component in layout.components.values()
              if masters[component[0]].kind.startswith("BLOCK") and component[1] is not None]
    layout.core = tuple(pick(box[index] for box in boxes)
                        for index, pick in enumerate((min, min, max, max)))

    report = Report()
    check_utilization(layout, masters, settings, report, args.tolerance)
    if plan["kind"] == "partition":
        check_memories(layout, masters, plan, report)
    else:
        check_top(layout, masters, report)
    check_halos(layout, masters, settings, report)
    check_pins(layout, plan, report)
    check_layers(layout, settings, plan, report)
    check_scan(layout, plan, report)

    die = layout.die
    core = layout.core
    print(f"{level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    for line in report.notes:
        print(f"  ok    {line}")
    for line in report.failures:
        print(f"  FAIL  {line}")
    print(f"{level}: {len(report.notes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
