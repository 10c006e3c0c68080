"""Manufacturing-grid check of a GDS outside the kit's memory layouts.

The sign-off's DRC of the merged top reads the kit's SRAM layouts nested
in each lane as drawn shapes, while it takes them as the kit's black boxes
at the lane and where the top places one itself. Some of the kit's SRAM
sub-cells hold Metal1 pin shapes off the 5 nm grid, so the top's run
counts those markers. This check stands in for the grid rules on the rest
of the GDS: it reads every layer of the design, hierarchically, and
  - fails on any vertex off the grid in a shape outside the kit's SRAM
    cells (every cell that an RM_IHPSG13_* cell holds is left out,
    whatever the depth at which that SRAM cell stands),
  - counts the off-grid vertices inside the kit's SRAM cells, by layer,
    so that they can be held against the sign-off's markers, and
  - fails when the GDS can't be read, has no such top cell, or holds no
    shape at all.

Usage: python offgrid.py --gds GDS --top CELL [--grid UM] [--kit PATTERN]
"""

import argparse
import sys

import klayout.db as db


def off_grid(layout, top, layer, grid, kit, inside):
    """Off-grid vertices of one layer, inside or outside the kit's cells."""
    shapes = db.RecursiveShapeIterator(layout, top, layer)
    if inside:
        # only what the kit's cells hold
        shapes.unselect_all_cells()
        shapes.select_cells(kit)
    else:
        shapes.unselect_cells(kit)
    region = db.Region(shapes)
    markers = region.grid_check(grid, grid)
    return region.count(), markers.count(), markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--grid", type=float, default=0.005, help="manufacturing grid, um")
    parser.add_argument("--kit", default="RM_IHPSG13_*", help="cells left out, with all they hold")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"offgrid: FAIL, can't read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        sys.exit(f"offgrid: FAIL, no cell {args.top} in {args.gds}")
    top = layout.cell(args.top)
    grid = int(round(args.grid / layout.dbu))
    if grid < 1:
        sys.exit(f"offgrid: FAIL, a grid of {args.grid} um is below the database unit")

    total_shapes = 0
    failed = 0
    kit_markers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes, outside, markers = off_grid(layout, top, index, grid, args.kit, False)
        _, inside, _ = off_grid(layout, top, index, grid, args.kit, True)
        total_shapes += shapes
        kit_markers += inside
        name = f"{info.layer}/{info.datatype}"
        if outside:
            failed += outside
            first = next(iter(markers.each())).first.p1
            print(f"offgrid: layer {name}: {outside} vertices off the grid outside the kit's SRAM cells, "
                  f"first at ({first.x * layout.dbu:.4f}, {first.y * layout.dbu:.4f})")
        if inside:
            print(f"offgrid: layer {name}: {inside} vertices off the grid inside the kit's SRAM cells (not counted)")
    if total_shapes == 0:
        sys.exit(f"offgrid: FAIL, {args.gds} holds no shape outside the kit's SRAM cells")
    if failed:
        sys.exit(f"offgrid: FAIL, {failed} vertices off the {args.grid} um grid outside the kit's SRAM cells")
    print(f"offgrid: PASS, {total_shapes} shapes outside the kit's SRAM cells on the {args.grid} um grid; "
          f"{kit_markers} vertices off it inside them")


if __name__ == "__main__":
    main()
