"""Static drop of a top's supply grid, with hardened blocks fed through their pins.

The sign-off's drop check feeds each hardened block's power into one node of
the top's grid. This check solves the grid with each block's current where
its own grid takes it, along its supply pins: a resistive solve of the top's
special wiring, read from its DEF, in which

  - every special wire is a chain of resistors between the points where
    vias, sources and loads meet it (sheet resistance times length over
    width), and every via is its cut's resistance over its number of cuts,
    with the values of the technology LEF;
  - a hardened block's supply pins (from its abstract) join that wiring as
    wires of their own, and its power, from its own sign-off report, is
    drawn evenly along them; the block's own drop, from the same report,
    is added to the worst drop at its pins, and the sum is held to the
    whole budget (--total-limit), while the top's grid alone is held to
    its share (--limit);
  - a standard cell draws its power, from the sign-off's power report of
    the top, from its supply rail (the Metal1 follow-pin at the edge of its
    row where that net runs), split between the rail's two nearest vias;
  - a macro draws its power evenly along its supply pins;
  - the sources are ideal, at the points given, on TopMetal2.

It fails on a drop over the limit, on a load that finds no wire, on power
that finds no instance, on a node that no source reaches, and on any input
that can't be read. It neglects the wires' lateral extent (each is a line
along its centre) and the signal wiring.

Usage: python ir_grid.py --def DEF --lef LEF... --power TSV --sources TOML
       --block NAME=REPORT_JSON... [--volts V] [--limit PCT] [--total-limit PCT]
       [--step UM]
"""

import argparse
import bisect
import collections
import json
import math
import re
import sys
import tomllib

import numpy
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg


def fail(text):
    sys.exit(f"ir-grid: FAIL, {text}")


# ---------------------------------------------------------------- LEF

class Lef:
    def __init__(self):
        self.sheet = {}       # routing layer: ohm per square
        self.cut = {}         # cut layer: ohm per cut
        self.size = {}        # macro: (width, height) in um
        self.pins = {}        # macro: {pin: [(layer, x1, y1, x2, y2)]}
        self.use = {}         # macro: {pin: USE}
        self.blocks = set()   # macros of CLASS BLOCK

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        layer = None
        kind = None
        macro = None
        pin = None
        pin_layer = None
        for line in text.split("\n"):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) >= 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer and macro is None:
                kind = words[1].rstrip(";")
            elif words[0] == "RESISTANCE" and layer and macro is None:
                if len(words) >= 3 and words[1] == "RPERSQ" and kind == "ROUTING":
                    self.sheet[layer] = float(words[2])
                elif kind == "CUT" and layer not in self.cut:
                    try:
                        self.cut[layer] = float(words[1])
                    except ValueError:
                        pass
            elif words[0] == "END" and len(words) == 2 and words[1] == layer and macro is None:
                layer = None
            elif words[0] == "MACRO":
                macro, pin = words[1], None
                self.pins[macro] = collections.defaultdict(list)
                self.use[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None:
                if words[1].rstrip(";") == "BLOCK":
                    self.blocks.add(macro)
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "USE":
                self.use[macro][pin] = words[1].rstrip(";")
            elif macro and pin and words[0] == "LAYER":
                pin_layer = words[1]
            elif macro and pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                self.pins[macro][pin].append((pin_layer, *numbers))
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == "PORT":
                    pass
                elif words[1] == macro:
                    macro = None


# ---------------------------------------------------------------- DEF

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, nets):
    """Special wires and vias of the nets, via definitions and components."""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    units = None
    vias = {}
    components = {}
    wiring = {net: {"wires": [], "vias": [], "pins": set()} for net in nets}
    section = None
    net = None
    statement = ""
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
            continue
        if section is None:
            for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                if stripped.startswith(name + " "):
                    section = name
                    statement = ""
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if section == "SPECIALNETS":
            # one path a line: ROUTED or NEW starts it
            if stripped.startswith("- "):
                net = stripped.split()[1]
                if net in wiring:
                    wiring[net]["pins"] = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", stripped))
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(.*)$", stripped)
            if match and net in wiring:
                layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
                rest = rest.rstrip(" ;")
                shape = re.search(r"\+ SHAPE (\S+)", rest)
                body = re.sub(r"\+ SHAPE \S+", "", rest).strip()
                points = []
                for found in POINT.finditer(body):
                    x, y = found.group(1), found.group(2)
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                tail = POINT.sub("", body).split()
                if tail:
                    if len(points) != 1 or len(tail) != 1:
                        fail(f"can't read the special wiring line '{stripped}'")
                    wiring[net]["vias"].append((tail[0], points[0]))
                elif len(points) == 2 and width > 0:
                    wiring[net]["wires"].append((layer, width, points[0], points[1],
                                                 shape.group(1) if shape else ""))
                else:
                    fail(f"can't read the special wiring line '{stripped}'")
            statement = ""
            continue
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "VIAS" and words and words[0] == "-":
            name = words[1]
            layers = rowcol = None
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers = words[index + 1:index + 4]
                if word == "ROWCOL":
                    rowcol = (int(words[index + 1]), int(words[index + 2]))
            if layers is None:
                # a fixed via: count its cut rectangles
                rects = re.findall(r"\+ RECT (\S+)", " ".join(words))
                fail(f"the via {name} has no LAYERS; fixed vias ({len(rects)} rectangles) are not read")
            vias[name] = (layers[0], layers[1], layers[2], (rowcol[0] * rowcol[1]) if rowcol else 1)
        elif section == "COMPONENTS" and words and words[0] == "-":
            name = words[1].replace("\\", "")
            master = words[2]
            found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", " ".join(words))
            if found:
                components[name] = (master, int(found.group(1)), int(found.group(2)), found.group(3))
    if units is None:
        fail(f"{path} has no UNITS")
    return units, vias, components, wiring


# ---------------------------------------------------------------- grid

class Grid:
    """Nodes (layer, x, y) in database units and resistors between them."""

    def __init__(self):
        self.index = {}
        self.edges = []   # (a, b, conductance)
        self.load = collections.defaultdict(float)
        self.wires = collections.defaultdict(list)   # layer: [wire]
        self.bins = collections.defaultdict(list)    # (layer, bx, by): [wire number]

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    BIN = 50000

    def add_wire(self, layer, width, a, b, sheet, owner=None):
        if a[0] != b[0] and a[1] != b[1]:
            fail(f"a {layer} wire from {a} to {b} is neither level nor upright")
        horizontal = a[1] == b[1]
        low, high = sorted((a[0], b[0])) if horizontal else sorted((a[1], b[1]))
        fixed = a[1] if horizontal else a[0]
        wire = {"layer": layer, "width": width, "horizontal": horizontal, "low": low, "high": high,
                "fixed": fixed, "sheet": sheet, "points": set(), "owner": owner}
        number = len(self.wires[layer])
        self.wires[layer].append(wire)
        half = width // 2
        x1, x2 = (low - half, high + half) if horizontal else (fixed - half, fixed + half)
        y1, y2 = (fixed - half, fixed + half) if horizontal else (low - half, high + half)
        wire["box"] = (x1, y1, x2, y2)
        for bx in range(x1 // self.BIN, x2 // self.BIN + 1):
            for by in range(y1 // self.BIN, y2 // self.BIN + 1):
                self.bins[(layer, bx, by)].append(number)
        return wire

    def wires_at(self, layer, x, y):
        found = []
        for number in self.bins.get((layer, x // self.BIN, y // self.BIN), ()):
            wire = self.wires[layer][number]
            x1, y1, x2, y2 = wire["box"]
            if x1 <= x <= x2 and y1 <= y <= y2:
                found.append(wire)
        return found

    def attach(self, layer, x, y):
        """A node at (x, y) on each wire of the layer there; None if there is none."""
        wires = self.wires_at(layer, x, y)
        if not wires:
            return None
        position = []
        for wire in wires:
            along = x if wire["horizontal"] else y
            along = min(max(along, wire["low"]), wire["high"])
            wire["points"].add(along)
            position.append((wire, along))
        node = self.node(layer, x, y)
        for wire, along in position:
            # the point's place on the wire's centre line is the same node
            key = self.on_wire(wire, along)
            if key != node:
                self.edges.append((node, key, 1e6))
        return node

    def on_wire(self, wire, along):
        if wire["horizontal"]:
            return self.node(wire["layer"], along, wire["fixed"])
        return self.node(wire["layer"], wire["fixed"], along)

    def close_wires(self, units):
        for layer, wires in self.wires.items():
            for wire in wires:
                points = sorted(wire["points"])
                wire["sorted"] = points
                for first, second in zip(points, points[1:]):
                    length = (second - first) / units
                    if length <= 0:
                        continue
                    ohms = wire["sheet"] * length / (wire["width"] / units)
                    self.edges.append((self.on_wire(wire, first), self.on_wire(wire, second), 1.0 / ohms))

    def draw(self, wire, along, amps):
        """A load at a place on a wire, split between its two nearest nodes."""
        points = wire["sorted"]
        if not points:
            return False
        place = bisect.bisect_left(points, along)
        if place == 0 or place == len(points):
            end = points[0] if place == 0 else points[-1]
            self.load[self.on_wire(wire, end)] += amps
            return True
        low, high = points[place - 1], points[place]
        share = (along - low) / (high - low)
        self.load[self.on_wire(wire, low)] += amps * (1 - share)
        self.load[self.on_wire(wire, high)] += amps * share
        return True


def orient(rect, size, origin, orientation):
    """A macro's LEF rectangle placed in the design, in database units."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation == "N":
        box = (x1, y1, x2, y2)
    elif orientation == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail(f"orientation {orientation} is not read")
    return box


def block_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    try:
        watts = report["checks"]["power"]["figures"]["power_mw"]["value"] / 1000.0
        drops = {}
        for item in report["checks"]["ir"]["items"]:
            found = re.match(r"drop/(\S+)$", item["name"])
            value = re.match(r"([0-9.]+) %", item["text"])
            if found and value:
                drops[found.group(1)] = float(value.group(1))
    except (KeyError, TypeError) as error:
        fail(f"{path} has no power or drop figure ({error})")
    return watts, drops


def solve(net, grid, sources, volts, units):
    count = len(grid.index)
    rows, cols, values = [], [], []
    for a, b, g in grid.edges:
        rows += [a, b, a, b]
        cols += [a, b, b, a]
        values += [g, g, -g, -g]
    matrix = scipy.sparse.csr_matrix((values, (rows, cols)), shape=(count, count))
    fixed = numpy.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    # every node must reach a source
    adjacency = scipy.sparse.csr_matrix((numpy.ones(len(grid.edges)),
                                         ([a for a, _, _ in grid.edges], [b for _, b, _ in grid.edges])),
                                        shape=(count, count))
    parts, label = scipy.sparse.csgraph.connected_components(adjacency, directed=False)
    fed = set(label[list(sources)])
    loads = numpy.zeros(count)
    for node, amps in grid.load.items():
        loads[node] = amps
    unfed = [node for node in range(count) if label[node] not in fed]
    unfed_load = sum(loads[node] for node in unfed)
    if unfed_load > 0:
        fail(f"{net}: {unfed_load * 1000:.3f} mA of load on {len(unfed)} nodes that no source reaches")
    keep = numpy.array([not fixed[node] and label[node] in fed for node in range(count)])
    free = numpy.nonzero(keep)[0]
    reduced = matrix[free][:, free].tocsc()
    drop = numpy.zeros(count)
    drop[free] = scipy.sparse.linalg.spsolve(reduced, loads[free])
    if not numpy.all(numpy.isfinite(drop)):
        fail(f"{net}: the solve did not converge")
    return drop


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="per-instance power, TSV with instance and total_w")
    parser.add_argument("--sources", required=True, help="a TOML with [power] sources")
    parser.add_argument("--block", nargs="*", default=[], help="MASTER=REPORT_JSON of each hardened block")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--limit", type=float, default=0.8, help="the top grid's share, percent of the supply")
    parser.add_argument("--total-limit", type=float, default=1.6,
                        help="the top's and a block's own drop together, percent of the supply")
    parser.add_argument("--step", type=float, default=20.0, help="um between a pin's load points")
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    units, vias, components, wiring = read_def(args.def_file, args.nets)
    try:
        sources = tomllib.load(open(args.sources, "rb"))["power"]["sources"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"can't read the sources from {args.sources}: {error}")
    blocks = {}
    for entry in args.block:
        master, _, path = entry.partition("=")
        blocks[master] = block_report(path)

    power = {}
    try:
        with open(args.power) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            name_column, total_column = header.index("instance"), header.index("total_w")
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                power[fields[name_column]] = float(fields[total_column])
    except (OSError, ValueError) as error:
        fail(f"can't read {args.power}: {error}")
    if not power:
        fail(f"{args.power} lists no instance")

    worst_overall = 0.0
    failed = []
    for net in args.nets:
        grid = Grid()
        if not wiring[net]["wires"]:
            fail(f"{net} has no special wires in {args.def_file}")
        for layer, width, a, b, shape in wiring[net]["wires"]:
            if layer not in lef.sheet:
                fail(f"no sheet resistance for {layer}")
            grid.add_wire(layer, width, a, b, lef.sheet[layer])
        # macros' and blocks' supply pins become wires of their own
        pin_wires = collections.defaultdict(list)
        for name, (master, x, y, orientation) in components.items():
            if master not in lef.blocks or master not in lef.size:
                continue
            size = lef.size[master]
            for pin, rects in lef.pins[master].items():
                if lef.use[master].get(pin) not in ("POWER", "GROUND") or pin not in wiring[net]["pins"]:
                    continue
                for layer, x1, y1, x2, y2 in rects:
                    if layer not in lef.sheet:
                        continue
                    box = orient((x1, y1, x2, y2), size, (x, y), orientation)
                    bx1, by1, bx2, by2 = [round(value * units) for value in box]
                    bx1, bx2, by1, by2 = bx1 + x, bx2 + x, by1 + y, by2 + y
                    if bx2 - bx1 >= by2 - by1:
                        width = by2 - by1
                        a, b = (bx1, (by1 + by2) // 2), (bx2, (by1 + by2) // 2)
                    else:
                        width = bx2 - bx1
                        a, b = ((bx1 + bx2) // 2, by1), ((bx1 + bx2) // 2, by2)
                    wire = grid.add_wire(layer, width, a, b, lef.sheet[layer], owner=name)
                    pin_wires[name].append(wire)
        # vias join the layers
        for name, (x, y) in wiring[net]["vias"]:
            if name not in vias:
                fail(f"the via {name} is not defined")
            bottom, cut, top, cuts = vias[name]
            if cut not in lef.cut:
                fail(f"no resistance for the cut layer {cut}")
            low = grid.attach(bottom, x, y)
            high = grid.attach(top, x, y)
            low = grid.node(bottom, x, y) if low is None else low
            high = grid.node(top, x, y) if high is None else high
            grid.edges.append((low, high, cuts / lef.cut[cut]))
        # sources
        feeds = set()
        for layer, sx, sy in sources.get(net, []):
            node = grid.attach(layer, round(sx * units), round(sy * units))
            if node is None:
                fail(f"{net}: no {layer} wire at the source ({sx}, {sy})")
            feeds.add(node)
        if not feeds:
            fail(f"{net}: no source")
        # load points along blocks' and macros' pins
        step = round(args.step * units)
        for name, wires in pin_wires.items():
            for wire in wires:
                along = wire["low"]
                while along <= wire["high"]:
                    wire["points"].add(along)
                    along += step
                wire["points"].add(wire["high"])
        # Metal1 follow-pins by row edge
        rails = collections.defaultdict(list)
        for wire in grid.wires.get("Metal1", []):
            if wire["horizontal"] and wire["owner"] is None:
                rails[wire["fixed"]].append(wire)
        grid.close_wires(units)

        # loads
        amps_total = 0.0
        missing = []
        unplaced = 0.0
        block_pins = {}
        for name, watts in power.items():
            if name not in components:
                if watts > 0:
                    missing.append(name)
                continue
            master, x, y, orientation = components[name]
            if master in blocks:
                watts = blocks[master][0]
            if watts <= 0:
                continue
            amps = watts / args.volts
            amps_total += amps
            if name in pin_wires:
                wires = pin_wires[name]
                length = sum(wire["high"] - wire["low"] for wire in wires)
                for wire in wires:
                    for first, second in zip(wire["sorted"], wire["sorted"][1:]):
                        share = amps * (second - first) / length
                        grid.load[grid.on_wire(wire, first)] += share / 2
                        grid.load[grid.on_wire(wire, second)] += share / 2
                if master in blocks:
                    block_pins[name] = [grid.on_wire(wire, along) for wire in wires for along in wire["sorted"]]
                continue
            if master not in lef.size:
                fail(f"no size for {master} ({name})")
            width, height = lef.size[master]
            centre = x + round(width * units / 2)
            placed = False
            for edge in (y, y + round(height * units)):
                for wire in rails.get(edge, []):
                    if wire["low"] <= centre <= wire["high"] and grid.draw(wire, centre, amps):
                        placed = True
                        break
                if placed:
                    break
            if not placed:
                unplaced += amps
                missing.append(name)
        if missing:
            fail(f"{net}: {len(missing)} instances with power find no place or rail, "
                 f"{unplaced * 1000:.3f} mA, first {missing[0]}")

        drop = solve(net, grid, feeds, args.volts, units)
        worst = float(drop.max())
        where = int(drop.argmax())
        node_of = {node: key for key, node in grid.index.items()}
        layer, x, y = node_of[where]
        percent = 100.0 * worst / args.volts
        print(f"ir-grid: {net}: {amps_total * 1000:.2f} mA drawn; worst on the top's grid "
              f"{worst * 1000:.2f} mV ({percent:.3f} %, at most {args.limit}) on {layer} at "
              f"({x / units:.2f}, {y / units:.2f})", flush=True)
        if percent > args.limit:
            failed.append(f"{net} {percent:.3f} % on the top's grid (at most {args.limit})")
        worst_overall = max(worst_overall, percent)
        for name, nodes in sorted(block_pins.items()):
            master = components[name][0]
            own = blocks[master][1].get(net)
            if own is None:
                fail(f"the report of {master} gives no drop for {net}")
            at_pins = 100.0 * float(drop[nodes].max()) / args.volts
            total = at_pins + own
            print(f"ir-grid: {net}: {name}: {at_pins:.3f} % at its pins + {own:.3f} % of its own = {total:.3f} % "
                  f"(at most {args.total_limit})")
            if total > args.total_limit:
                failed.append(f"{net} {total:.3f} % at {name} with its own drop (at most {args.total_limit})")
    if failed:
        fail("drop over the limit: " + ", ".join(failed))
    print(f"ir-grid: PASS, worst {worst_overall:.3f} % on the top's grid (at most {args.limit})")


if __name__ == "__main__":
    main()
