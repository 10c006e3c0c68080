#!/usr/bin/env python3
# Floorplan check

import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
KIT_LEFS = [PLATFORM / "lef" / "sg13g2_stdcell.lef",
            PLATFORM / "lef" / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
            SRAM_KIT / "lef" / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
FILL = re.compile(r"sg13g2_(fill|decap)_")
SUPPLIES = ("VDD", "VSS")
BLOCKS = set()

# Figures that the flow sets, read from its scripts by load_flow()
FLOW = ROOT / "flow"
ROW_HEIGHT = None
FIFO_GAP = None

# Orientation of each macro of the lane stack from the south (DEF names).
# FS puts the pins on the north edge, N on the south edge.
LANE_STACK = [("T0", "FS"), ("T1", "N"), ("T2", "FS"), ("T3", "N"), ("T4", "FS"), ("record queue", "N")]
UTILIZATION_BAND = 8.0
SIDE_CHANNEL = (40.0, 46.0)
MAX_LANE_CHANNEL = 50.0
TOP_STRAP_SHARE = 10.0
BIST_REACH = 200.0
ZERO_SUPPRESS_SHARE = 90.0
# registers of each zero-suppress unit that take the packer's grant, and
# stand in the packer's block
ADMISSION_REGISTERS = ("admitted_state", "captured_drops", "pending_drops", "sample_word", "trailer_valid",
                       "trailer_word", "cluster_drop_event")

# top north edge
FIFO_WEST_REACH = 2.0
READOUT_REACH = 100.0
CLOCK_PIN_REACH = 50.0
TEST_PINS = ("test_mode", "scan_", "bist_")

# scan
CLOCK_CHAINS = 8
CHAIN_CLOCKS = ["clk"] * CLOCK_CHAINS + ["ring_clk"]
CHAIN_BALANCE = 10.0
LOCKUP_LATCH = "sg13g2_dllrq_1"
SYNCHRONIZER_FIRST_STAGES = re.compile(r"\.stage1(\[|\$|$)|\.release_stages\[0\]")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


# A miss that signoff/pending lists under its key (floorplan.LEVEL.ITEM) is
# reported as open and does not fail the run. A listed item that passes
# fails, so that its row is taken out.
class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0
        self.passed = 0
        self.open = 0

    def check(self, name, ok, detail):
        level, item = name.split(" ", 1)
        key = f"floorplan.{level}.{re.sub(r'[^a-z0-9]+', '_', item.lower()).strip('_')}"
        if key in self.pending and ok:
            print(f"FAIL {name}: {detail}; passes, so take {key} out of signoff/pending", flush=True)
            self.failed += 1
        elif key in self.pending:
            print(f"OPEN {name}: {detail} ({key} in signoff/pending)", flush=True)
            self.open += 1
        elif ok:
            print(f"PASS {name}: {detail}", flush=True)
            self.passed += 1
        else:
            print(f"FAIL {name}: {detail} ({key})", flush=True)
            self.failed += 1


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_lef_masters(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(v) / self.units for v in die]
        self.components = []
        self.unplaced = 0
        for statement in self.section(text, "COMPONENTS").split(";"):
            head = re.match(r"\s*- (\S+) (\S+)", statement)
            if not head:
                continue
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not placed:
                self.unplaced += 1
                continue
            status, x, y, orient = placed.groups()
            self.components.append({"name": head.group(1), "master": head.group(2), "status": status,
                                    "x": int(x) / self.units, "y": int(y) / self.units, "orient": orient})
        self.pins = {}
        for block in self.section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
            if layer and placed:
                self.pins[name] = {"layer": layer.group(1),
                                   "x": int(placed.group(1)) / self.units,
                                   "y": int(placed.group(2)) / self.units}
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.blockages = []
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 self.section(text, "BLOCKAGES")):
            layer = match.group(2) or "placement"
            box = [int(v) / self.units for v in match.groups()[2:]]
            self.blockages.append((layer, box))
        self.masters = {c["name"]: c["master"] for c in self.components}
        self.nets = {}
        self.net_of = {}
        for statement in self.section(text, "NETS").split(";"):
            head = re.match(r"\s*- (\S+)", statement)
            if not head:
                continue
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
            self.nets[head.group(1)] = connections
            for connection in connections:
                self.net_of[connection] = head.group(1)
        self.stripes = []
        for net_block in self.section(text, "SPECIALNETS").split("\n    - ")[1:]:
            net = net_block.split()[0]
            for match in re.finditer(r"(\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net_block):
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.stripes.append({"net": net, "layer": layer, "width": int(width) / self.units,
                                     "x1": int(x1) / self.units, "y1": int(y1) / self.units,
                                     "x2": int(x2) / self.units, "y2": int(y2) / self.units})

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


class FlowSettingError(Exception):
    pass


# Read one number that a flow script sets on a line of its own.
def flow_number(path, name):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise FlowSettingError(f"cannot read {path}: {error.strerror}")
    values = re.findall(rf"^\s*set {name} (\S+)\s*$", text, re.M)
    if len(values) != 1:
        raise FlowSettingError(f"{len(values)} lines set {name} in {path}, wanted one")
    try:
        return float(values[0])
    except ValueError:
        raise FlowSettingError(f"{name} in {path} is '{values[0]}', not a number")


def load_flow(folder):
    global FLOW, ROW_HEIGHT, FIFO_GAP
    FLOW = Path(folder)
    ROW_HEIGHT = flow_number(FLOW / "common.tcl", "row_height")
    FIFO_GAP = flow_number(FLOW / "tcf_top" / "floorplan.tcl", "fifo_gap")


def read_settings(level):
    settings = {}
    try:
        text = (FLOW / level / "setup.tcl").read_text()
    except OSError as error:
        raise FlowSettingError(f"cannot read {FLOW / level / 'setup.tcl'}: {error.strerror}")
    for line in text.splitlines():
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            value = match.group(2).strip("{}").split()
            try:
                settings[match.group(1)] = [float(v) for v in value] if len(value) != 1 else float(value[0])
            except ValueError:
                settings[match.group(1)] = match.group(2)
    return settings


def read_limits(level):
    with open(ROOT / "signoff" / f"{level}.limits.toml", "rb") as stream:
        return tomllib.load(stream)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# Cell area over the core less the macros and their halos, which is the
# area of the rows. Fill and decap cells and blocks do not count.
def utilization(layout, sizes):
    area = 0.0
    for component in layout.components:
        if FILL.match(component["master"]) or component["master"] in BLOCKS:
            continue
        width, height = sizes[component["master"]]
        area += width * height
    rows = sum((right - left) * ROW_HEIGHT for left, _, right in layout.rows)
    return 100.0 * area / rows if rows else 0.0


# Special wires end where their path ends; only their width spreads sideways.
def stripe_box(stripe):
    half = stripe["width"] / 2
    across_x = half if stripe["x1"] == stripe["x2"] else 0.0
    across_y = half if stripe["y1"] == stripe["y2"] else 0.0
    return [min(stripe["x1"], stripe["x2"]) - across_x, min(stripe["y1"], stripe["y2"]) - across_y,
            max(stripe["x1"], stripe["x2"]) + across_x, max(stripe["y1"], stripe["y2"]) + across_y]


def edge_of(pin, die):
    distances = {"south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"]),
                 "west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"])}
    return min(distances, key=distances.get)


def lane_pin_edge(name):
    if name.startswith("adc_"):
        return "south"
    if name.startswith(("ring_in", "scan_in")):
        return "west"
    if name.startswith(("ring_out", "scan_out")):
        return "east"
    return "north"


def check_common(report, level, layout, settings, limits, sizes):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(f"{level} outline", abs(width - settings["die_width"]) < 0.01
                 and abs(height - settings["die_height"]) < 0.01,
                 f"{width:.2f} x {height:.2f} um, flow setting {settings['die_width']:.2f} x {settings['die_height']:.2f}")
    unknown = sorted({c["master"] for c in layout.components if c["master"] not in sizes})
    report.check(f"{level} masters", not unknown, f"{len(layout.components)} instances"
                 + (f", no view of {', '.join(unknown[:5])}" if unknown else ""))
    report.check(f"{level} placement", layout.unplaced == 0, f"{layout.unplaced} instances not placed")

    plain = [c["name"] for c in layout.components if c["master"] in PLAIN_FLOPS and not c["name"].startswith("spare_")]
    scan = sum(1 for c in layout.components if c["master"] in SCAN_FLOPS)
    # spare flops stay plain, outside the chains
    report.check(f"{level} scan flops", not plain and scan > 0,
                 f"{scan} mux-D scan flops, {len(plain)} plain flops" + (f" ({plain[0]} first)" if plain else ""))

    top_layer = limits["routing"]["top_layer"]
    report.check(f"{level} top routing layer", settings.get("top_layer") == top_layer,
                 f"flow routes to {settings.get('top_layer')}, specification {top_layer}")
    allowed = LAYERS[LAYERS.index(settings["bottom_layer"]):LAYERS.index(top_layer) + 1]
    signals = {n: p for n, p in layout.pins.items() if n not in SUPPLIES}
    wrong = [n for n, p in signals.items() if p["layer"] not in allowed]
    report.check(f"{level} pin layers", not wrong, f"{len(signals)} signal pins on {', '.join(sorted({p['layer'] for p in signals.values()}))}"
                 + (f", {wrong[0]} outside {allowed[0]} to {allowed[-1]}" if wrong else ""))
    supply_layer = limits["routing"]["top_supply_layer"]
    supplies = {n: p["layer"] for n, p in layout.pins.items() if n in SUPPLIES}
    report.check(f"{level} supply pins", sorted(supplies) == sorted(SUPPLIES)
                 and set(supplies.values()) == {supply_layer},
                 f"{', '.join(f'{n} on {l}' for n, l in sorted(supplies.items())) or 'none'}, specification {supply_layer}")

    blocks = [box_of(c, sizes) for c in layout.components if c["master"] in BLOCKS]
    clashes = sum(1 for i, a in enumerate(blocks) for b in blocks[i + 1:] if overlaps(a, b))
    outside = sum(1 for b in blocks if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] + 1e-6 or b[3] > die[3] + 1e-6)
    report.check(f"{level} macros legal", clashes == 0 and outside == 0,
                 f"{len(blocks)} macros, {clashes} overlaps, {outside} outside the die")


def check_lane(report, layout, sizes):
    settings = read_settings("tcf_lane")
    limits = read_limits("tcf_lane")
    check_common(report, "tcf_lane", layout, settings, limits, sizes)
    die = layout.die

    used = utilization(layout, sizes)
    target = settings["target_utilization"]
    report.check("tcf_lane utilization", abs(used - target) <= UTILIZATION_BAND,
                 f"{used:.1f}% of the rows (cells over the core less macros and halos), "
                 f"target {target:.0f} +/- {UTILIZATION_BAND:.0f}")

    templates = sorted((c for c in layout.components if c["master"] == settings["template_master"]),
                       key=lambda c: c["y"])
    queues = [c for c in layout.components if c["master"] == settings["queue_master"]]
    stack = templates + queues
    report.check("tcf_lane macro count", len(templates) == 5 and len(queues) == 1,
                 f"{len(templates)} template macros, {len(queues)} record queue")
    if len(stack) == len(LANE_STACK):
        order = [int(re.search(r"(\d+)", c["name"]).group(1)) if re.search(r"\d+", c["name"]) else -1
                 for c in templates]
        report.check("tcf_lane stack order", order == sorted(order) and queues[0]["y"] > templates[-1]["y"],
                     f"slots {order} from the south, record queue north of them")
        for (label, orient), component in zip(LANE_STACK, stack):
            box = box_of(component, sizes)
            west, east = box[0] - die[0], die[2] - box[2]
            pins = "north" if orient == "FS" else "south"
            report.check(f"tcf_lane {label} orientation", component["orient"] == orient,
                         f"{component['name']} {component['orient']}, wanted {orient} (pins {pins})")
            if label != "record queue":
                report.check(f"tcf_lane {label} side channels",
                             all(SIDE_CHANNEL[0] <= c <= SIDE_CHANNEL[1] for c in (west, east)),
                             f"{west:.2f} and {east:.2f} um, wanted {SIDE_CHANNEL[0]:.0f} to {SIDE_CHANNEL[1]:.0f}")
        for index in range(len(templates) - 1):
            below, above = box_of(templates[index], sizes), box_of(templates[index + 1], sizes)
            facing = templates[index]["orient"] == "FS" and templates[index + 1]["orient"] == "N"
            if facing:
                report.check(f"tcf_lane strip T{index}/T{index + 1}", above[1] - below[3] >= 50.0,
                             f"{above[1] - below[3]:.2f} um of logic between facing pin edges")

        check_bist_strips(report, layout, sizes, stack)

    layout.scan_lengths = check_scan(report, "tcf_lane", layout)

    wrong = [f"{n} on {edge_of(p, die)}" for n, p in layout.pins.items()
             if n not in SUPPLIES and edge_of(p, die) != lane_pin_edge(n)]
    report.check("tcf_lane pin sides", not wrong and len(layout.pins) > 0,
                 f"{len(layout.pins)} pins" + (f", {len(wrong)} on the wrong edge ({wrong[0]})" if wrong else ""))
    clock = layout.pins.get("clk")
    if clock:
        centre = (die[0] + die[2]) / 2
        report.check("tcf_lane clock pin", edge_of(clock, die) == "north" and abs(clock["x"] - centre) < 10.0,
                     f"clk at x = {clock['x']:.2f}, lane centre {centre:.2f}")
    return settings


# Each macro's BIST strip (its registers but the sticky fail flag, which is
# the one bit that goes back north) lies beside its macro, far from the
# north edge where a single compare for all macros would stand.
def check_bist_strips(report, layout, sizes, stack):
    for index, component in enumerate(stack):
        box = box_of(component, sizes)
        unit = component["name"].replace("\\", "").rsplit(".", 2)[0]
        strip = [c for c in layout.components
                 if c["name"].replace("\\", "").startswith(unit + ".u_bist_strip.")
                 and not c["name"].replace("\\", "").split(".u_bist_strip.")[1].startswith("fail")]
        distance = [max(box[1] - c["y"], c["y"] - box[3], 0.0) for c in strip]
        label = "record queue" if index == len(stack) - 1 else f"T{index}"
        report.check(f"tcf_lane {label} BIST strip", strip and max(distance) <= BIST_REACH,
                     f"{len(strip)} registers of {unit}.u_bist_strip, farthest "
                     f"{max(distance) if strip else 0:.1f} um from the macro, at most {BIST_REACH:.0f}")


# Follow a clock pin up through clock gates, buffers and inverters to its port.
def clock_root(layout, inst, pin):
    net = layout.net_of.get((inst, pin))
    for _ in range(64):
        if net is None:
            return None
        connections = layout.nets.get(net, [])
        ports = [name for owner, name in connections if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [(owner, name) for owner, name in connections if owner != "PIN" and name in OUTPUT_PINS]
        if not drivers:
            return None
        owner = drivers[0][0]
        net = layout.net_of.get((owner, "CLK")) or layout.net_of.get((owner, "A"))
    return None


def tied_high(layout, inst, pin):
    net = layout.net_of.get((inst, pin))
    return any(name == "L_HI" for _, name in layout.nets.get(net, []))


# The next scan element behind a net, through the repairs' buffers, delay cells and
# inverters: a scan flop's SCD, a lockup latch's D, a lane's scan_in or the
# scan_out port.
def scan_successors(layout, net):
    found = []
    queue = [(net, 0)]
    visited = set()
    while queue:
        net, inversions = queue.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for owner, pin in layout.nets.get(net, []):
            master = layout.masters.get(owner, "")
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append((owner, pin, inversions))
            elif (master in SCAN_FLOPS and pin == "SCD") or (master == LOCKUP_LATCH and pin == "D") \
                    or (master in BLOCKS and pin.startswith("scan_in")):
                found.append((owner, pin, inversions))
            elif re.match(r"sg13g2_(buf|dlygate|dlyb)", master) and pin == "A":
                queue.append((layout.net_of.get((owner, "X")), inversions))
            elif re.match(r"sg13g2_inv_", master) and pin == "A":
                queue.append((layout.net_of.get((owner, "Y")), inversions + 1))
    return found


# Walk chain bit from scan_in[bit] to scan_out[bit]. Returns the elements in
# order (flops, latches and lanes by name) and an error, or None.
def trace_chain(layout, bit):
    elements = []
    inversions = 0
    net = layout.net_of.get(("PIN", f"scan_in[{bit}]"))
    while True:
        successors = scan_successors(layout, net)
        where = f"after {plain_name(elements[-1])}" if elements else f"at scan_in[{bit}]"
        if not successors:
            return elements, f"ends open {where}"
        if len(successors) > 1:
            return elements, f"forks {where}"
        owner, pin, inverted = successors[0]
        inversions += inverted
        if owner == "PIN":
            if pin != f"scan_out[{bit}]":
                return elements, f"reaches {pin}"
            if inversions % 2:
                return elements, "inverts"
            return elements, None
        if owner in elements:
            return elements, f"loops at {owner}"
        elements.append(owner)
        if layout.masters[owner] in BLOCKS:
            if pin != f"scan_in[{bit}]":
                return elements, f"enters {owner} at {pin}"
            net = layout.net_of.get((owner, f"scan_out[{bit}]"))
        else:
            net = layout.net_of.get((owner, "Q"))


def plain_name(name):
    return name.replace("\\", "")


def is_first_stage(name):
    return bool(SYNCHRONIZER_FIRST_STAGES.search(plain_name(name)))


# Split a chain into segments of flops between latches and lanes.
def segments_of(layout, elements):
    segments = [[]]
    for element in elements:
        if layout.masters[element] in SCAN_FLOPS:
            segments[-1].append(element)
        else:
            segments.append([])
    return [segment for segment in segments if segment]


# Hold a level's chains to the scan targets: nine chains, every scan flop in
# exactly one, each on its clock, the eight clk chains balanced, no chain end
# on a synchronizer's first stage, spares in none, and a lockup latch where a
# chain leaves the level. At the top a chain's length counts its lanes too.
def check_scan(report, level, layout, lane_lengths=None):
    chains = {bit: trace_chain(layout, bit) for bit in range(len(CHAIN_CLOCKS))}
    errors = [f"chain {bit} {error}" for bit, (_, error) in chains.items() if error]
    members = [e for elements, _ in chains.values() for e in elements if layout.masters[e] in SCAN_FLOPS]
    flops = {c["name"] for c in layout.components if c["master"] in SCAN_FLOPS}
    left = sorted(flops - set(members))
    twice = len(members) - len(set(members))
    wrong_clock = []
    for bit, (elements, _) in chains.items():
        for element in elements:
            if layout.masters[element] in SCAN_FLOPS and clock_root(layout, element, "CLK") != CHAIN_CLOCKS[bit]:
                wrong_clock.append(f"{plain_name(element)} in chain {bit}")
    report.check(f"{level} scan chains", not errors and not left and not twice and not wrong_clock,
                 f"{len(chains)} chains through {len(set(members))} of {len(flops)} scan flops"
                 + "".join(f", {error}" for error in errors)
                 + (f", {len(left)} in no chain ({plain_name(left[0])})" if left else "")
                 + (f", {twice} in two chains" if twice else "")
                 + (f", {len(wrong_clock)} on another clock ({wrong_clock[0]})" if wrong_clock else ""))

    lengths = {}
    for bit, (elements, _) in chains.items():
        length = sum(1 for e in elements if layout.masters[e] in SCAN_FLOPS)
        lanes = [e for e in elements if layout.masters[e] in BLOCKS]
        if lanes and lane_lengths is None:
            length = None
        elif lanes:
            length += len(lanes) * lane_lengths.get(bit, 0)
        lengths[bit] = length
    whole = [bit for bit in range(CLOCK_CHAINS) if not chains[bit][1]]
    clock_lengths = [lengths[bit] for bit in whole]
    broken = [str(bit) for bit in range(CLOCK_CHAINS) if chains[bit][1]]
    if None in clock_lengths:
        report.check(f"{level} scan balance", False, "no lane layout to count the lanes' segments (give --lane)")
    elif len(clock_lengths) < 2:
        report.check(f"{level} scan balance", False, f"{len(clock_lengths)} whole clk chains to compare")
    else:
        spread = 100.0 * (max(clock_lengths) - min(clock_lengths)) / max(max(clock_lengths), 1)
        report.check(f"{level} scan balance", spread <= CHAIN_BALANCE and not broken,
                     f"clk chains {min(clock_lengths)} to {max(clock_lengths)} flops, {spread:.1f}% apart, "
                     f"at most {CHAIN_BALANCE:.0f}%, ring_clk chain {lengths[CLOCK_CHAINS]}"
                     + (f", chains {', '.join(broken)} broken" if broken else ""))

    ends = []
    for bit, (elements, _) in chains.items():
        for segment in segments_of(layout, elements):
            ends += [f"chain {bit} at {plain_name(e)}" for e in {segment[0], segment[-1]} if is_first_stage(e)]
    spares = [e for e in members if plain_name(e).startswith("spare_")]
    report.check(f"{level} scan chain ends", not ends and not spares,
                 f"no chain starts or ends on a synchronizer's first stage, no spare in a chain" if not ends and not spares
                 else ", ".join(ends[:1] + [f"spare {plain_name(e)} in a chain" for e in spares[:1]]))

    # A chain leaves a lane through a latch at scan_out, and leaves the top
    # through a latch in front of the first lane.
    missing = []
    latches = []
    for bit, (elements, error) in chains.items():
        if error:
            continue
        exits = [index for index, e in enumerate(elements) if layout.masters[e] in BLOCKS][:1]
        if level == "tcf_lane":
            exits = [len(elements)]
        for index in exits:
            if index == 0 or not any(layout.masters[e] in SCAN_FLOPS for e in elements[:index]):
                continue
            latch = elements[index - 1]
            if layout.masters[latch] != LOCKUP_LATCH:
                missing.append(f"chain {bit} leaves through {plain_name(latch)}")
            elif clock_root(layout, latch, "GATE_N") != CHAIN_CLOCKS[bit] or not tied_high(layout, latch, "RESET_B"):
                missing.append(f"chain {bit} latch {plain_name(latch)} not on {CHAIN_CLOCKS[bit]} with RESET_B high")
            else:
                latches.append(latch)
    report.check(f"{level} lockup latches", not missing,
                 f"{len(latches)} {LOCKUP_LATCH} where the chains leave {level}" + (f", {missing[0]}" if missing else ""))
    return lengths


def check_top(report, layout, sizes, lane_layout):
    settings = read_settings("tcf_top")
    limits = read_limits("tcf_top")
    check_common(report, "tcf_top", layout, settings, limits, sizes)
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("tcf_top aspect ratio", abs(width / height - 2.0) < 0.01, f"{width / height:.3f}, wanted 2:1")

    lanes = sorted((c for c in layout.components if c["master"] == "tcf_lane"), key=lambda c: c["x"])
    report.check("tcf_top lane count", len(lanes) == 4, f"{len(lanes)} lanes")
    boxes = [box_of(c, sizes) for c in lanes]
    if lanes:
        first = boxes[0]
        report.check("tcf_top lane origin", abs(first[0] - settings["lane_x"]) < 0.01
                     and all(abs(b[1] - settings["lane_y"]) < 0.01 for b in boxes),
                     f"west lane at ({first[0]:.2f}, {first[1]:.2f}), all at y = {settings['lane_y']:.2f}")
        channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
        report.check("tcf_top lane channels", all(0 < c <= MAX_LANE_CHANNEL for c in channels),
                     f"{', '.join(f'{c:.2f}' for c in channels)} um, at most {MAX_LANE_CHANNEL:.0f}")
        order = [c["name"] for c in lanes]
        report.check("tcf_top lane order", order == [f"u_lane{i}" for i in range(len(lanes))],
                     f"west to east {', '.join(order)}")

    # Each zero-suppress unit lies in the north strip above its own lane, but
    # for its registers that take the grant.
    admission = []
    for index, box in enumerate(boxes):
        prefix = f"g_zero_suppress[{index}].u_zero_suppress."
        cells = [c for c in layout.components if c["name"].replace("\\", "").startswith(prefix)]
        takers = [c for c in cells if c["name"].replace("\\", "")[len(prefix):].startswith(ADMISSION_REGISTERS)]
        admission.extend(takers)
        cells = [c for c in cells if c not in takers]
        above = [c for c in cells if box[0] <= c["x"] <= box[2] and c["y"] >= settings["north_strip"]]
        share = 100.0 * len(above) / len(cells) if cells else 0.0
        report.check(f"tcf_top zero-suppress {index} above its lane", cells and share >= ZERO_SUPPRESS_SHARE,
                     f"{len(above)} of {len(cells)} cells of {prefix[:-1]} over {lanes[index]['name']} "
                     f"in the north strip, at least {ZERO_SUPPRESS_SHARE:.0f}%")

    keepout = settings["keepout"]
    inside = [c["name"] for c in layout.components if c["master"] in sizes and overlaps(box_of(c, sizes), keepout)]
    report.check("tcf_top keep-out cells", not inside, f"{len(inside)} instances in {keepout}"
                 + (f" ({inside[0]} first)" if inside else ""))
    rows = [r for r in layout.rows if overlaps([r[0], r[1], r[2], r[1] + ROW_HEIGHT], keepout)]
    report.check("tcf_top keep-out rows", not rows, f"{len(rows)} rows reach it")
    covered = {layer for layer, box in layout.blockages
               if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    needed = {"placement"} | set(LAYERS[:LAYERS.index("TopMetal2")])
    report.check("tcf_top keep-out blockages", needed <= covered,
                 "placement and " + ", ".join(LAYERS[:-1]) + " blocked" if needed <= covered
                 else f"missing {', '.join(sorted(needed - covered))}")
    wires = [s for s in layout.stripes if s["layer"] != "TopMetal2" and overlaps(stripe_box(s), keepout)]
    report.check("tcf_top keep-out wiring", not wires, f"{len(wires)} supply shapes below TopMetal2 in it"
                 + (f" (first on {wires[0]['layer']})" if wires else ""))

    # The readout FIFO stands in the north-west corner over the first two
    # lanes, in the core's last rows, with its pins south toward the logic.
    fifos = sorted((c for c in layout.components if c["master"] == settings["fifo_master"]), key=lambda c: c["x"])
    fifo_east = None
    if len(fifos) == 2 and len(boxes) >= 2:
        fifo_boxes = [box_of(c, sizes) for c in fifos]
        fifo_east = fifo_boxes[1][2]
        gap = fifo_boxes[1][0] - fifo_boxes[0][2]
        core_top = die[3] - settings["core_margin"]
        rows_top = settings["core_margin"] + math.floor((core_top - settings["core_margin"]) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
        faults = []
        if abs(fifo_boxes[0][0] - settings["lane_x"]) > FIFO_WEST_REACH:
            faults.append(f"west end at x = {fifo_boxes[0][0]:.2f}, lanes from {settings['lane_x']:.2f}")
        if not boxes[1][0] < fifo_east <= boxes[1][2]:
            faults.append(f"east end at x = {fifo_east:.2f}, not over {lanes[1]['name']}")
        if abs(gap - FIFO_GAP) > 0.01:
            faults.append(f"{gap:.2f} um apart, wanted {FIFO_GAP:.2f}")
        for component, box in zip(fifos, fifo_boxes):
            name = plain_name(component["name"])
            if box[1] < settings["north_strip"] or not rows_top - ROW_HEIGHT < box[3] <= rows_top + 1e-6:
                faults.append(f"{name} from y = {box[1]:.2f} to {box[3]:.2f}, last row {rows_top - ROW_HEIGHT:.2f} to {rows_top:.2f}")
            if component["orient"] != "N":
                faults.append(f"{name} {component['orient']}, wanted N (pins south)")
        report.check("tcf_top readout FIFO", not faults,
                     ", ".join(faults) if faults else
                     f"x = {fifo_boxes[0][0]:.2f} to {fifo_east:.2f} over {lanes[0]['name']} and {lanes[1]['name']}, "
                     f"{gap:.2f} um apart, tops in the last row ({rows_top - ROW_HEIGHT:.2f} to {rows_top:.2f}), both N (pins south)")
    else:
        report.check("tcf_top readout FIFO", False, f"{len(fifos)} FIFO macros over {len(boxes)} lanes, wanted 2 over 4")

    # ADC pins go south and the rest north: readout just east of the FIFO,
    # clock and reset over the middle of the lane row, ring and test pins in
    # the east part.
    lane_middle = (boxes[0][0] + boxes[-1][2]) / 2 if boxes else None
    east_part = boxes[-1][0] if boxes else None
    groups = {"readout": [], "clock": [], "ring and test": []}
    wrong = []
    for name, pin in sorted(layout.pins.items()):
        if name in SUPPLIES:
            continue
        edge = edge_of(pin, die)
        wanted = "south" if name.startswith("adc_") else "north"
        if edge != wanted:
            wrong.append(f"{name} on {edge}")
        elif name.startswith("rd_"):
            groups["readout"].append(pin["x"])
            if fifo_east is None or not 0.0 < pin["x"] - fifo_east <= READOUT_REACH:
                wrong.append(f"{name} at x = {pin['x']:.2f}, not within {READOUT_REACH:.0f} um east of the FIFO")
        elif name in ("clk", "rst_n"):
            groups["clock"].append(pin["x"])
            if lane_middle is None or abs(pin["x"] - lane_middle) > CLOCK_PIN_REACH:
                wrong.append(f"{name} at x = {pin['x']:.2f}, not within {CLOCK_PIN_REACH:.0f} um of the lane row's middle")
        elif name.startswith(("ring_",) + TEST_PINS):
            groups["ring and test"].append(pin["x"])
            if east_part is None or pin["x"] < east_part:
                wrong.append(f"{name} at x = {pin['x']:.2f}, not in the east part")
    missing = [f"no {group} pins" for group, places in groups.items() if not places]
    if wrong or missing:
        detail = ", ".join([f"{len(wrong)} misplaced ({wrong[0]})"] if wrong else missing)
    else:
        detail = (f"readout x = {min(groups['readout']):.2f} to {max(groups['readout']):.2f} east of the FIFO's end "
                  f"at {fifo_east:.2f}, clk and rst_n within {CLOCK_PIN_REACH:.0f} um of {lane_middle:.2f}, "
                  f"ring and test from x = {min(groups['ring and test']):.2f}, east of {east_part:.2f}")
    report.check("tcf_top pin sides", not wrong and not missing, f"{len(layout.pins)} pins, {detail}")

    # The units' registers that take the grant stand east of the FIFO, in
    # the packer's block.
    west = [c["name"] for c in admission if fifo_east is None or c["x"] < fifo_east]
    report.check("tcf_top admission registers with the packer", admission and not west,
                 f"{len(admission) - len(west)} of {len(admission)} registers that take the grant east of "
                 f"x = {fifo_east if fifo_east is not None else 0:.2f}" + (f" ({west[0]} first)" if west else ""))

    if lane_layout and lanes:
        misses = []
        for index in range(len(lanes)):
            for bit in range(80):
                top_pin = layout.pins.get(f"adc_sample[{80 * index + bit}]")
                lane_pin = lane_layout.pins.get(f"adc_sample[{bit}]")
                if not top_pin or not lane_pin:
                    misses.append(f"adc_sample[{80 * index + bit}] missing")
                elif abs(top_pin["x"] - (boxes[index][0] + lane_pin["x"])) > 0.5:
                    misses.append(f"adc_sample[{80 * index + bit}] at x = {top_pin['x']:.2f}")
        report.check("tcf_top ADC pins under lane pins", not misses,
                     f"320 pins within 0.5 um of their lane pin" if not misses else f"{len(misses)} off ({misses[0]})")

    shares = []
    for box in boxes:
        lane_width = box[2] - box[0]
        for net in ("VDD", "VSS"):
            total = sum(s["width"] for s in layout.stripes if s["net"] == net and s["layer"] == "TopMetal1"
                        and s["x1"] == s["x2"] and box[0] < s["x1"] < box[2]
                        and min(s["y1"], s["y2"]) < box[3] and max(s["y1"], s["y2"]) > box[1])
            shares.append(100.0 * total / lane_width)
    report.check("tcf_top TopMetal1 over lanes", shares and min(shares) >= TOP_STRAP_SHARE,
                 f"least {min(shares) if shares else 0:.1f}% of a lane's width for one net, at least {TOP_STRAP_SHARE:.0f}%")

    check_scan(report, "tcf_top", layout, lane_layout.scan_lengths if lane_layout else None)


def main():
    parser = argparse.ArgumentParser(description="Hold placed layouts to the floorplan and scan targets.")
    parser.add_argument("--lane", help="placed DEF of tcf_lane")
    parser.add_argument("--top", help="placed DEF of tcf_top")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (the lane abstract)")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"), help="list of open items")
    parser.add_argument("--flow", default=str(FLOW), help="folder of the flow's scripts, which set the row height and FIFO gap")
    args = parser.parse_args()
    if not args.lane and not args.top:
        parser.error("give --lane, --top or both")
    try:
        load_flow(args.flow)
    except FlowSettingError as error:
        print(f"FAIL flow settings: {error}", flush=True)
        return 1
    print(f"flow settings: row height {ROW_HEIGHT:.2f} um, FIFO gap {FIFO_GAP:.2f} um, from {FLOW}", flush=True)

    lefs = KIT_LEFS + [Path(p) for p in args.lef]
    lane_lef = ROOT / "build" / "tcf_lane" / "tcf_lane.lef"
    if args.top and not args.lef and lane_lef.exists():
        lefs.append(lane_lef)
    sizes, blocks = read_lef_masters(lefs)
    BLOCKS.update(blocks)
    report = Report(read_pending(Path(args.pending)))

    lane_layout = None
    try:
        if args.lane:
            print(f"checking {args.lane}", flush=True)
            lane_layout = Def(args.lane)
            check_lane(report, lane_layout, sizes)
        if args.top:
            print(f"checking {args.top}", flush=True)
            check_top(report, Def(args.top), sizes, lane_layout)
    except FlowSettingError as error:
        print(f"FAIL flow settings: {error}", flush=True)
        return 1

    print(f"{report.open} open in signoff/pending")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
