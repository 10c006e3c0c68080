#!/usr/bin/env python3
# GDS stream of a routed level

import argparse
import os
import re
import sys
import time

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, with the layouts of its cells and blocks merged in.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with its fill")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then the LEF of every cell and block")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks; the first that holds a cell gives it")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()
    start = time.time()

    # read the DEF with the kit's layer map
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")
    print(f"stream: read {args.def_file}, {layout.cells()} cells, {time.time() - start:.0f} s")

    # Empty the cells that the LEF views drew and mark them as ghosts, so
    # that the first layout to hold each one fills it.
    masters = macro_names(args.lef)
    emptied = 0
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
            cell.ghost_cell = True
            emptied += 1
    print(f"stream: {emptied} cells to take from layouts")

    # Merge the layouts. A cell that is already there is kept, so a block's
    # own copies of the standard cells and macros give way to the kit's.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)
        print(f"stream: merged {path}")

    # every cell under the top must now have a layout
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.name in masters and cell.is_empty()):
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    renamed = [layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name]
    if renamed:
        print(f"stream: warning: {len(renamed)} cells were renamed, such as {', '.join(renamed[:5])}")

    # write the top cell and all below it
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # Leave the date out of the headers, so that the same layout streams to the same bytes.
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream: wrote {args.out}, {len(top.called_cells()) + 1} cells, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
