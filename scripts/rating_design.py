#!/usr/bin/env python3
"""Rating design files"""

import argparse
import json
import sys
from pathlib import Path


def rated(source, period):
    """Return the design file with the core clock at another period."""
    design = json.loads(Path(source).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"rating: {source} has {len(clocks)} entries for clk, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check a design file of another rating.")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = rated(arguments.source, arguments.period)
    target = Path(arguments.target)
    if arguments.check:
        if not target.exists() or target.read_text() != text:
            print(f"rating: FAIL, {target} is not {arguments.source} at {arguments.period} ns (make ratings)")
            sys.exit(1)
        print(f"rating: {target} is {arguments.source} at {arguments.period} ns")
        return
    target.write_text(text)
    print(f"rating: wrote {target}, {arguments.source} at {arguments.period} ns")


if __name__ == "__main__":
    main()
