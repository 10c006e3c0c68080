"""Supply current at each tap"""

import argparse
import csv
import sys
import tomllib
from pathlib import Path


def inside(tap, layer, x, y, half):
    return layer == tap[0] and abs(x - tap[1]) <= half and abs(y - tap[2]) <= half


def tap_currents(path, taps, half):
    # Sum every resistor that leaves a tap square. The tap holds the net's
    # extreme voltage, so all such current flows out, and the report's
    # unsigned figures can be added as they stand.
    totals = [0.0] * len(taps)
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            if row[0] != "TopMetal2" and row[3] != "TopMetal2":
                continue
            first = (row[0], float(row[1]), float(row[2]))
            second = (row[3], float(row[4]), float(row[5]))
            for index, tap in enumerate(taps):
                if inside(tap, *first, half) != inside(tap, *second, half):
                    totals[index] += float(row[6])
    return totals


def main():
    parser = argparse.ArgumentParser(description="Current at each supply tap from the sign-off's drop reports")
    parser.add_argument("--config", default="signoff/tcf_top.common.toml")
    parser.add_argument("--reports", default="build/signoff/tcf_top/ir")
    parser.add_argument("--width", type=float, default=17.5, help="tap square side in um")
    parser.add_argument("--out", help="CSV to write")
    args = parser.parse_args()

    # read the taps
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]

    # add up each net
    rows = []
    for net, taps in sources.items():
        report = Path(args.reports) / f"{net}.current.csv"
        print(f"tap currents: reading {report}", flush=True)
        if not report.exists():
            sys.exit(f"tap currents: FAIL, {report} is missing")
        totals = tap_currents(report, taps, args.width / 2)
        for tap, amps in zip(taps, totals):
            rows.append((net, tap[0], tap[1], tap[2], amps * 1000))
            print(f"tap currents: {net} at ({tap[1]}, {tap[2]}) {amps * 1000:.2f} mA")
        print(f"tap currents: {net} total {sum(totals) * 1000:.2f} mA")
        if min(totals) <= 0:
            sys.exit(f"tap currents: FAIL, a tap of {net} carries no current")

    # write the table
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "layer", "x_um", "y_um", "current_ma"])
            for net, layer, x, y, milliamps in rows:
                writer.writerow([net, layer, x, y, f"{milliamps:.2f}"])
        print(f"tap currents: wrote {args.out}")


if __name__ == "__main__":
    main()
