#!/usr/bin/env python3
"""Hand-off views of the top"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
SUPPLY_LAYER = "TopMetal2"
FILL = 22
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_keepout():
    text = (ROOT / "flow" / "tcf_top" / "setup.tcl").read_text()
    return [float(value) for value in re.search(r"set keepout \{([^}]*)\}", text).group(1).split()]


def read_taps(sources):
    with open(sources, "rb") as stream:
        power = tomllib.load(stream)["power"]["sources"]
    return {net: [(x, y) for layer, x, y in points if layer == SUPPLY_LAYER] for net, points in power.items()}


def rect_text(box):
    return "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


def parse_rects(block):
    """[(layer, box)] of the LAYER and RECT statements of a LEF block."""
    rects = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, [float(value) for value in words[1:5]]))
    return rects


def pin_blocks(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, flags=re.S | re.M)}


def subtract(die, boxes):
    """Rectangles covering the die less the union of the boxes, as horizontal bands."""
    edges = sorted({die[1], die[3]} | {y for box in boxes for y in (box[1], box[3]) if die[1] < y < die[3]})
    pieces = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= middle <= box[3])
        x = die[0]
        for left, right in spans:
            if left > x:
                pieces.append([x, low, left, high])
            x = max(x, right)
        if x < die[2]:
            pieces.append([x, low, die[2], high])
    return pieces


def covers(boxes, area):
    return not subtract(area, [box for box in boxes if box[0] < area[2] and box[2] > area[0]
                               and box[1] < area[3] and box[3] > area[1]])


def edit_lef(arguments):
    text = Path(arguments.input).read_text()
    die = [0.0, 0.0] + [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()]
    taps = read_taps(arguments.sources)
    keepout = read_keepout()
    pins = pin_blocks(text)

    # add a port at each tap on its edge strap
    straps = []
    for net in SUPPLIES:
        block = pins[net]
        rects = [box for layer, box in parse_rects(block) if layer == SUPPLY_LAYER]
        straps += rects
        ports = []
        for x, y in taps[net]:
            strap = [box for box in rects if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not strap:
                sys.exit(f"handoff: no {SUPPLY_LAYER} strap of {net} under the tap at ({x}, {y})")
            half = (strap[0][3] - strap[0][1]) / 2
            box = [round(x - half, 3), strap[0][1], round(x + half, 3), strap[0][3]]
            ports.append(f"    PORT\n      LAYER {SUPPLY_LAYER} ;\n        {rect_text(box)}\n    END\n")
        edited = block.replace(f"  END {net}\n", "".join(ports) + f"  END {net}\n")
        text = text.replace(block, edited)
        print(f"handoff: {net} has {len(rects)} {SUPPLY_LAYER} straps and {len(ports)} tap ports")

    # Open TopMetal2 over the supply straps, where the chip's rails land, and
    # keep the keep-out blocked on every layer below it.
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, flags=re.S)
    layers = {}
    for layer, box in parse_rects(match.group(1)):
        layers.setdefault(layer, []).append(box)
    for layer, _ in METALS[:-1]:
        if layer in layers and not covers(layers[layer], keepout):
            layers[layer].append(keepout)
        layers.setdefault(layer, [keepout])
    layers[SUPPLY_LAYER] = subtract(die, straps)
    lines = []
    for layer, _ in METALS:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     {rect_text(box)}" for box in layers[layer]]
    text = text.replace(match.group(0), "\n  OBS\n" + "\n".join(lines) + "\n  END\n")
    Path(arguments.output).write_text(text)
    print(f"handoff: wrote {arguments.output}, {len(layers[SUPPLY_LAYER])} {SUPPLY_LAYER} obstructions "
          f"between the straps, keep-out {keepout} blocked below {SUPPLY_LAYER}")


def edit_liberty(arguments):
    text = Path(arguments.input).read_text()
    related = '\n      related_power_pin : "VDD";\n      related_ground_pin : "VSS";'
    text, count = re.subn(r'(\n      direction : (?:input|output|inout);)', r'\1' + related.replace('\\', r'\\'), text)
    Path(arguments.output).write_text(text)
    print(f"handoff: wrote {arguments.output}, {count} pins related to VDD and VSS")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"handoff-views: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def check_gds(report, path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    lane = layout.cell("tcf_lane")
    count = 0
    if lane is not None:
        count = sum(1 for instance in top.each_inst() if instance.cell_index == lane.cell_index()
                    for _ in range(instance.size()))
    report.check("gds lanes", count == 4, f"{count} instances of tcf_lane in {top.name}")
    missing = []
    for name, number in METALS:
        index = layout.find_layer(number, FILL)
        shapes = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))
        if not shapes:
            missing.append(name)
    report.check("gds fill", not missing, f"fill on every metal layer" if not missing
                 else f"no fill on {', '.join(missing)}")


def check_lef(report, path, sources):
    text = Path(path).read_text()
    die = [0.0, 0.0] + [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()]
    pins = pin_blocks(text)
    sides = {}
    for name, block in pins.items():
        if name in SUPPLIES:
            continue
        for _, box in parse_rects(block):
            side = "south" if box[1] <= die[1] else "north" if box[3] >= die[3] else "inside or east or west"
            sides.setdefault(side, []).append(name)
    wrong = sides.get("inside or east or west", [])
    report.check("lef pin edges", not wrong,
                 f"{len(sides.get('north', []))} pin shapes on the north edge, {len(sides.get('south', []))} on "
                 f"the south" + (f", {len(wrong)} elsewhere ({', '.join(wrong[:5])})" if wrong else ""))

    obstructions = {}
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, flags=re.S)
    for layer, box in parse_rects(match.group(1) if match else ""):
        obstructions.setdefault(layer, []).append(box)
    for net, use in SUPPLIES.items():
        block = pins.get(net, "")
        ports = block.count("PORT")
        points = read_taps(sources)[net]
        rects = [box for layer, box in parse_rects(block) if layer == SUPPLY_LAYER]
        landed = [point for point in points
                  if any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in rects)
                  and not any(box[0] < point[0] < box[2] and box[1] < point[1] < box[3]
                              for box in obstructions.get(SUPPLY_LAYER, []))]
        report.check(f"lef {net}", f"USE {use}" in block and ports >= len(points) + 1 and len(landed) == len(points),
                     f"{ports} ports, {len(landed)} of {len(points)} taps on open {SUPPLY_LAYER}")
    keepout = read_keepout()
    open_layers = [layer for layer, _ in METALS[:-1] if not covers(obstructions.get(layer, []), keepout)]
    report.check("lef keep-out", not open_layers, f"{keepout} blocked on every layer below {SUPPLY_LAYER}"
                 if not open_layers else f"open on {', '.join(open_layers)}")


def check_liberty(report, path):
    text = Path(path).read_text()
    supplies = re.findall(r'pg_pin\("(\w+)"\)\s*\{\s*pg_type : (\w+);', text)
    pins = len(re.findall(r"\n\s*direction : ", text))
    related = len(re.findall(r"related_power_pin : \"VDD\";\s*related_ground_pin : \"VSS\";", text))
    report.check(f"liberty {Path(path).name}",
                 ("VDD", "primary_power") in supplies and ("VSS", "primary_ground") in supplies and related == pins,
                 f"pg_pin {', '.join(name for name, _ in supplies)}, {related} of {pins} pins related to them")


def check_views(arguments):
    report = Report()
    if arguments.gds:
        check_gds(report, arguments.gds)
    if arguments.lef:
        check_lef(report, arguments.lef, arguments.sources)
    for path in arguments.lib:
        check_liberty(report, path)
    if report.failed:
        print(f"handoff-views: FAIL, {report.failed} checks failed")
        return 1
    print("handoff-views: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="add the tap ports and the obstructions to the abstract")
    lef.add_argument("input")
    lef.add_argument("output")
    lef.add_argument("--sources", default=str(ROOT / "signoff" / "tcf_top.common.toml"))
    liberty = commands.add_parser("liberty", help="relate every pin of a timing view to its supplies")
    liberty.add_argument("input")
    liberty.add_argument("output")
    check = commands.add_parser("check", help="check the views")
    check.add_argument("--gds")
    check.add_argument("--lef")
    check.add_argument("--lib", nargs="*", default=[])
    check.add_argument("--sources", default=str(ROOT / "signoff" / "tcf_top.common.toml"))
    arguments = parser.parse_args()
    if arguments.command == "lef":
        edit_lef(arguments)
    elif arguments.command == "liberty":
        edit_liberty(arguments)
    else:
        return check_views(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
