"""Minimum metal area of the merged top, with the lanes drawn.

The sign-off's DRC of the top takes a lane that passed its own run as a
black box and counts no marker inside its outline. Its copy of the lane
keeps some of the lane's via cells near the lane's edges while it drops the
lane's wires under them, and the kit's deck marks their Metal3 pads under
the minimum area there, uncounted. This check runs the kit's minimum-area
rules (M1.d to M5.d) on the whole merged GDS: it merges each metal layer's
drawn shapes over every level of the hierarchy, lanes and kit cells
included, and

  - fails on any merged polygon under the layer's minimum area,
  - fails when the GDS can't be read, has no such top cell, or holds no
    shape on a layer.

Usage: python min_area.py --gds GDS --top CELL
"""

import argparse
import sys
import time

import klayout.db as db

# layer, datatype and minimum area in um2 of the kit's rules M1.d to M5.d
RULES = [
    ("Metal1", 8, 0, 0.09),
    ("Metal2", 10, 0, 0.144),
    ("Metal3", 30, 0, 0.144),
    ("Metal4", 50, 0, 0.144),
    ("Metal5", 67, 0, 0.144),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"min-area: FAIL, {args.gds} can't be read: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"min-area: FAIL, no cell {args.top} in {args.gds}")
        return 1
    print(f"min-area: {args.gds}, top {args.top}")

    failed = False
    for name, number, datatype, minimum in RULES:
        start = time.time()
        layer = layout.find_layer(number, datatype)
        if layer is None:
            print(f"min-area: FAIL, {name} ({number}/{datatype}) holds no shape")
            failed = True
            continue

        # merge over the whole hierarchy, then measure each polygon
        region = db.Region(top.begin_shapes_rec(layer))
        region.merged_semantics = True
        region.threads = args.threads
        merged = region.merged()
        if merged.is_empty():
            print(f"min-area: FAIL, {name} ({number}/{datatype}) holds no shape")
            failed = True
            continue
        small = merged.with_area(0, int(round(minimum / layout.dbu / layout.dbu)), False)
        status = "pass" if small.is_empty() else "FAIL"
        print(f"  {name:<7} {merged.count():>9} polygons, {small.count():>4} under {minimum} um2"
              f"  {status} ({time.time() - start:.0f} s)")
        for polygon in list(small.each())[:5]:
            box = polygon.bbox().to_dtype(layout.dbu)
            print(f"    at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}),"
                  f" {polygon.area() * layout.dbu * layout.dbu:.4f} um2")
        failed = failed or not small.is_empty()

    if failed:
        print("min-area: FAIL")
        return 1
    print("min-area: PASS, no metal polygon under the kit's minimum area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
