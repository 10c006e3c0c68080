"""Space beside wide TopMetal2 lines, on the merged top GDS.

The kit's rule TM2.bR asks 5.0 um of space between TopMetal2 lines where
at least one of them is wider than 5.0 um and the two run side by side for
more than 50.0 um. The sign-off's DRC of the top leaves this rule out, so
this check runs it on the whole merged GDS: it merges TopMetal2's drawn
shapes over every level of the hierarchy, keeps the parts of them that are
wider than 5.0 um (shrunk by half that width and grown back), and measures
the space from every TopMetal2 shape to those parts, counting only pairs of
edges whose parallel run is over 50.0 um. It

  - fails on any such pair closer than 5.0 um, and prints where,
  - fails when the GDS can't be read, has no such top cell, or holds no
    TopMetal2 shape.

The kit does not check the rule inside its inductor marker; the check
leaves out the area under that marker where the GDS has one.

Usage: python wide_space.py --gds GDS --top CELL
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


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
        print(f"wide-space: FAIL, {args.gds} can't be read: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"wide-space: FAIL, no cell {args.top} in {args.gds}")
        return 1
    print(f"wide-space: {args.gds}, top {args.top}")

    def region(number, datatype):
        layer = layout.find_layer(number, datatype)
        if layer is None:
            return db.Region()
        shapes = db.Region(top.begin_shapes_rec(layer))
        shapes.threads = args.threads
        return shapes.merged()

    metal = region(*TOPMETAL2)
    if metal.is_empty():
        print(f"wide-space: FAIL, TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) holds no shape")
        return 1
    inductor = region(*INDUCTOR)
    if not inductor.is_empty():
        metal = metal - inductor
    metal.threads = args.threads

    def um(value):
        return int(round(value / layout.dbu))

    half = um(WIDE / 2)
    wide = metal.sized(-half).sized(half)
    # pairs of edges closer than SPACE whose projection on each other is
    # over RUN; the bound is a database unit above RUN, as "more than". The
    # check is not shielded: a wide line's own edge, which both inputs hold,
    # must not hide the line beside it.
    markers = metal.separation_check(wide, um(SPACE), False, db.Metrics.Euclidian, None,
                                     um(RUN) + 1, None, False)
    # each gap is found from both of its sides; count it once
    places = markers.polygons().merged()
    count = places.count()
    status = "pass" if count == 0 else "FAIL"
    print(f"  TopMetal2 {metal.count():>7} polygons, {wide.count():>6} wider than {WIDE} um,"
          f" {count:>4} places closer than {SPACE} um over a run of more than {RUN} um  {status}")
    for place in list(places.each())[:10]:
        box = place.bbox().to_dtype(layout.dbu)
        print(f"    from ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}),"
              f" centre ({box.center().x:.2f}, {box.center().y:.2f}), {min(box.width(), box.height()):.2f} um apart")
    if count:
        print("wide-space: FAIL")
        return 1
    print(f"wide-space: PASS, no TopMetal2 line within {SPACE} um of a line wider than {WIDE} um"
          f" over a run of more than {RUN} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
