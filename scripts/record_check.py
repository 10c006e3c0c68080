#!/usr/bin/env python3
"""Record check"""

import argparse
import csv
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare the recorded figures of sign-off runs with their reports.")
    parser.add_argument("--record", default="runs/signoff.csv")
    parser.add_argument("reports", nargs="+", help="LEVEL=report.json")
    arguments = parser.parse_args()

    rows = {}
    with open(arguments.record) as stream:
        for row in csv.DictReader(stream):
            rows.setdefault(row["name"], {})[row["figure"]] = row["value"]

    failed = 0
    for entry in arguments.reports:
        level, path = entry.split("=", 1)
        figures = json.load(open(path))["figures"]
        recorded = rows.get(level, {})
        if not recorded:
            print(f"record: FAIL, {arguments.record} has no row of {level}")
            failed += 1
            continue

        # compare each recorded figure with the report, at the record's precision
        # compare each recorded figure with the report
        differ = []
        for figure, text in sorted(recorded.items()):
            if figure not in figures:
                differ.append(f"{figure} not in the report")
                continue
            # The record holds six significant digits.
            if not math.isclose(float(text), float(figures[figure]), rel_tol=1e-5, abs_tol=1e-9):
                differ.append(f"{figure} {text} against {figures[figure]}")
        if differ:
            print(f"record: FAIL, {level}: " + ", ".join(differ))
            failed += 1
        else:
            print(f"record: {level}, {len(recorded)} figures as in {path}")

    if failed:
        sys.exit(1)
    print("record: PASS")


if __name__ == "__main__":
    main()
