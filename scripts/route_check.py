#!/usr/bin/env python3
# Route check

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def unparsed(path, number, line):
    raise ReportError(f"{path} line {number} is not understood: {line.strip()!r}")


def key_part(text):
    return re.sub(r"[^a-z0-9]+", "_", text.lower()).strip("_")


# The router's DRC report holds one block for each violation: its type,
# the nets or cells involved, and the box with its layer. A clean route
# leaves the file empty, so the router's own count in the summary is what
# tells an empty report from a truncated one.
DRC_TYPE = re.compile(r"violation type: (\S.*)")
DRC_SOURCES = re.compile(r"\tsrcs:(.*)")
DRC_COMMENT = re.compile(r"\tcomment: .*")
DRC_BOX = re.compile(rf"\tbbox = \( ?({NUMBER}), ({NUMBER}) ?\) - \( ?({NUMBER}), ({NUMBER}) ?\) on Layer (\S+)")


def read_drc(path):
    violations = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        if match := DRC_TYPE.fullmatch(line):
            if current is not None:
                raise ReportError(f"{path} line {number}: the violation above has no box")
            current = {"type": match.group(1).strip(), "sources": ""}
        elif current is not None and (match := DRC_SOURCES.fullmatch(line)):
            current["sources"] = match.group(1).strip()
        elif current is not None and DRC_COMMENT.fullmatch(line):
            continue
        elif current is not None and (match := DRC_BOX.fullmatch(line)):
            current["box"] = tuple(float(match.group(index)) for index in range(1, 5))
            current["layer"] = match.group(5)
            violations.append(current)
            current = None
        else:
            unparsed(path, number, line)
    if current is not None:
        raise ReportError(f"{path} ends inside a violation")
    return violations


# The antenna report lists each violating net with each of its gate pins
# and, for each layer, the ratios found, each followed by its required
# ratio, which is marked where it is broken. A clean design leaves the
# file empty.
ANTENNA_NET = re.compile(r"Net: (\S+)")
ANTENNA_PIN = re.compile(r"  Pin: +(\S+)(?: \((\S+)\))?")
ANTENNA_LAYER = re.compile(r"    Layer: (\S+)")
ANTENNA_RATIO = re.compile(rf"      (Partial|Cumulative) area ratio: +({NUMBER})")
ANTENNA_REQUIRED = re.compile(rf"      Required ratio: +({NUMBER}) \(([A-Za-z ]+)\) ?(\(VIOLATED\))?")


def read_antenna(path):
    nets = {}
    net = pin = layer = ratio = None
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        if match := ANTENNA_NET.fullmatch(line):
            net = match.group(1)
            if net in nets:
                raise ReportError(f"{path} line {number} lists net {net} again")
            nets[net] = []
            pin = layer = ratio = None
        elif net and (match := ANTENNA_PIN.fullmatch(line)):
            pin = match.group(1)
            layer = ratio = None
        elif pin and (match := ANTENNA_LAYER.fullmatch(line)):
            layer = match.group(1)
            ratio = None
        elif layer and (match := ANTENNA_RATIO.fullmatch(line)):
            ratio = float(match.group(2))
        elif ratio is not None and (match := ANTENNA_REQUIRED.fullmatch(line)):
            if match.group(3):
                nets[net].append(f"{pin} on {layer}, {match.group(2).lower()} ratio {ratio:g} over {float(match.group(1)):g}")
            ratio = None
        else:
            unparsed(path, number, line)
    for name, broken in nets.items():
        if not broken:
            raise ReportError(f"{path} lists net {name} without a violated ratio")
    return nets


# The route stage's own summary of the opens, which ends with the count of
# nets that it checked.
OPENS_LINES = {
    "router": re.compile(r"router violations (\d+)"),
    "antenna": re.compile(r"antenna violations (\d+)"),
    "unrouted": re.compile(r"unrouted net (\S+)"),
    "supply": re.compile(r"unconnected supply pin (\S+)"),
    "grid": re.compile(r"supply grid (\S+) (connected|open)"),
    "routed": re.compile(r"design routed (yes|no)"),
    "checked": re.compile(r"nets checked (\d+)"),
}


def read_opens(path):
    summary = {"unrouted": [], "supply": [], "grid": {}}
    lines = read_lines(path)
    for number, line in enumerate(lines, 1):
        for kind, pattern in OPENS_LINES.items():
            if match := pattern.fullmatch(line):
                break
        else:
            unparsed(path, number, line)
        if kind in ("unrouted", "supply"):
            summary[kind].append(match.group(1))
        elif kind == "grid":
            summary["grid"][match.group(1)] = match.group(2)
        elif kind in summary:
            raise ReportError(f"{path} line {number} repeats '{kind}'")
        else:
            summary[kind] = match.group(1)
    for kind in ("router", "antenna", "routed", "checked"):
        if kind not in summary:
            raise ReportError(f"{path} has no '{OPENS_LINES[kind].pattern.split(' (')[0]}' line")
    if not lines or not OPENS_LINES["checked"].fullmatch(lines[-1]):
        raise ReportError(f"{path} does not end with the count of nets checked")
    for net in ("VDD", "VSS"):
        if net not in summary["grid"]:
            raise ReportError(f"{path} has no connection check of {net}")
    return summary


def read_pending(path):
    keys = []
    for line in read_lines(path):
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0] and words[0].startswith("route."):
            keys.append(words[0])
    return keys


def key_pattern(key):
    return re.compile(".*".join(re.escape(part) for part in key.split("*")))


class Level:
    def __init__(self, name, pending, source):
        self.name = name
        self.source = source
        self.pending = [(key, key_pattern(key)) for key in pending if key.startswith(f"route.{name}.")]
        self.used = set()
        self.failed = 0
        self.open = 0

    def item(self, key, text):
        key = f"route.{self.name}.{key}"
        listed = [pending for pending, pattern in self.pending if pattern.fullmatch(key)]
        if listed:
            self.used.update(listed)
            self.open += 1
            print(f"route-check: {self.name}: OPEN {text} ({listed[0]} in {self.source})", flush=True)
        else:
            self.failed += 1
            print(f"route-check: {self.name}: FAIL {text} ({key})", flush=True)

    def error(self, text):
        self.failed += 1
        print(f"route-check: {self.name}: FAIL {text}", flush=True)


def check_level(level, folder, drc_path, antenna_path, opens_path):
    drc_path = drc_path or folder / "route_drc.rpt"
    antenna_path = antenna_path or folder / "route_antenna.rpt"
    opens_path = opens_path or folder / "route_opens.rpt"
    print(f"route-check: {level.name}: reading {drc_path}, {antenna_path} and {opens_path}", flush=True)
    try:
        violations = read_drc(drc_path)
        nets = read_antenna(antenna_path)
        summary = read_opens(opens_path)
    except ReportError as error:
        level.error(str(error))
        return

    # hold each report to the router's own count
    if len(violations) != int(summary["router"]):
        level.error(f"{drc_path} lists {len(violations)} violations, the router counted {summary['router']}")
    if len(nets) != int(summary["antenna"]):
        level.error(f"{antenna_path} lists {len(nets)} nets, the antenna check counted {summary['antenna']}")

    for violation in violations:
        x1, y1, x2, y2 = violation["box"]
        sources = f", {violation['sources']}" if violation["sources"] else ""
        level.item(f"drc.{key_part(violation['type'])}.{key_part(violation['layer'])}",
                   f"router violation {violation['type']} on {violation['layer']} at "
                   f"({x1:g}, {y1:g}) to ({x2:g}, {y2:g}){sources}")
    for net, broken in nets.items():
        level.item(f"antenna.{net}", f"antenna violation on net {net}: {'; '.join(broken)}")
    for net in summary["unrouted"]:
        level.item(f"unrouted.{net}", f"net {net} has pins in two places or more and no wire")
    for pin in summary["supply"]:
        level.item(f"supply.{pin}", f"supply pin {pin} is on no net")
    for net, state in sorted(summary["grid"].items()):
        if state != "connected":
            level.item(f"grid.{net}", f"the {net} grid has shapes or pins that are not connected")
    if summary["routed"] != "yes":
        level.item("routed", "the router reports the design as not wholly routed")

    for key, _ in level.pending:
        if key not in level.used:
            level.error(f"{key} in {level.source} matches nothing that fails, so take it out")
    print(f"route-check: {level.name}: {len(violations)} router violations, {len(nets)} antenna violations, "
          f"{len(summary['unrouted'])} unrouted of {summary['checked']} nets, "
          f"{len(summary['supply'])} supply pins on no net, grids {', '.join(f'{net} {state}' for net, state in sorted(summary['grid'].items()))}",
          flush=True)


def main():
    parser = argparse.ArgumentParser(description="Fail on the routed design's violations and opens.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FOLDER", help="a level and the folder of its route stage")
    parser.add_argument("--drc", help="the router's DRC report, in place of FOLDER/route_drc.rpt")
    parser.add_argument("--antenna", help="the antenna report, in place of FOLDER/route_antenna.rpt")
    parser.add_argument("--opens", help="the route stage's summary, in place of FOLDER/route_opens.rpt")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
    except ReportError as error:
        print(f"route-check: FAIL {error}", flush=True)
        return 1

    failed = 0
    for argument in args.levels:
        name, separator, folder = argument.partition("=")
        if not separator or not name or not folder:
            parser.error(f"{argument} is not LEVEL=FOLDER")
        level = Level(name, pending, args.pending)
        check_level(level, Path(folder), args.drc, args.antenna, args.opens)
        failed += level.failed
        status = "FAIL" if level.failed else "OPEN" if level.open else "PASS"
        print(f"route-check: {name}: {status}, {level.failed} failed, {level.open} open in {args.pending}", flush=True)
    print(f"route-check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
