"""The stricter antenna check on a GDS.

The kit's antenna deck counts a net as protected when any diffusion joins
it, also the drain of the cell that drives it, even where only a higher
metal joins that drain. A lane's abstract carries no antenna values, so
only a check on the merged GDS sees the gates inside the lanes, and only
one that leaves those drains out sees them unprotected. This script writes
such a copy of the kit's deck into the output folder, with three changes:
a net counts as protected on a layer only by a diffusion that the metal up
to that layer already joins, and never as protected by a diode flag. It
runs the copy with KLayout and reads its report.

A marker of a rule without a ratio fails. Another fails when its ratio is
over 1.1 times the rule's limit (220 against Metal's 200, which the
sign-off's notes let stand in this stricter count), or when its ratio
can't be read. A deck whose text no longer holds the lines that the copy
changes, a failed run or an unreadable report also fail.

Usage: python antenna_strict.py --gds GDS --top CELL --out FOLDER [--threads N]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (text in the kit's deck, replacement): each must stand exactly once
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]

# the ratio that each cumulative rule reads, by the layer in its name
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}

MARGIN = 1.1


def write_deck(pdk_root, out):
    source = os.path.join(pdk_root, DECK)
    with open(source) as stream:
        text = stream.read()
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna: the kit's deck holds '{old}' {count} times, not once; the copy can't be made")
        text = text.replace(old, new)
    # the copy lives elsewhere, so it must find the kit's rule tables where the deck stands
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if re.match(r"\s*script_dir\s*=", line)]
    if len(found) != 1:
        sys.exit(f"antenna: the kit's deck sets script_dir {len(found)} times, not once")
    lines[found[0]] = f"  script_dir = '{os.path.dirname(source)}'"
    deck = os.path.join(out, "strict.drc")
    with open(deck, "w") as stream:
        stream.write("\n".join(lines))
    return deck


def read_report(path):
    """Categories with their limits, and the items of each with their ratio or None."""
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description.strip().strip("'"))
        limits[name.strip("'")] = float(match.group(1)) if match else None
    items = []
    items_node = root.find("items")
    for item in (items_node if items_node is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
            if match:
                values[match.group(1)] = float(match.group(2))
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = values.get(CUMULATIVE.get(layer, ""))
        if ratio is None and values:
            ratio = max(values.values())
        items.append((category, ratio))
    return limits, items


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("antenna: PDK_ROOT is not set")
    # KLayout takes a relative path from the deck's folder
    arguments.out = os.path.abspath(arguments.out)
    arguments.gds = os.path.abspath(arguments.gds)
    os.makedirs(arguments.out, exist_ok=True)
    deck = write_deck(pdk_root, arguments.out)
    report = os.path.join(arguments.out, f"{arguments.top}.lyrdb")
    log = os.path.join(arguments.out, f"{arguments.top}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    print(f"antenna: stricter deck on {arguments.gds} ({arguments.top}), {arguments.threads} threads")
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        sys.exit(f"antenna: FAIL, the deck's run ended with status {status} and no report, see {log}")
    limits, items = read_report(report)
    if not limits:
        sys.exit(f"antenna: FAIL, the report {report} names no rule")

    failed = 0
    standing = 0
    by_rule = {}
    for category, ratio in items:
        limit = limits.get(category)
        if limit is None:
            # a rule without a ratio, such as a diode in the wrong well
            verdict = "fails"
            failed += 1
        elif ratio is None:
            verdict = "unread"
            failed += 1
        elif ratio <= limit * MARGIN:
            verdict = "stands"
            standing += 1
        else:
            verdict = "fails"
            failed += 1
        entry = by_rule.setdefault(category, [0, 0.0, limit, []])
        entry[0] += 1
        entry[1] = max(entry[1], ratio or 0.0)
        entry[3].append(verdict)
    for category in sorted(by_rule):
        count, worst, limit, verdicts = by_rule[category]
        print(f"  {category:18s} {count:5d} markers, worst ratio {worst:9.1f}, limit {limit}, "
              f"{verdicts.count('fails')} over {MARGIN:.1f} times it, {verdicts.count('unread')} unread")
    print(f"antenna: {len(items)} markers in {len(limits)} rules, {standing} within {MARGIN:.1f} times the limit")
    if failed:
        print(f"antenna: FAIL, {failed} markers over the margin or unread, see {report}")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
