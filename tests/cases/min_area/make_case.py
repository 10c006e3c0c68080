"""Writes a GDS that the minimum-area check must reject.

Its top cell min_area_case holds a 2 um2 box on each metal layer and a
child cell, as a lane does, with a Metal3 wire under a via cell's Metal3
pad, which merge into one polygon that meets the rule. A second via cell
stands alone, so its 0.29 x 0.2 um pad (0.058 um2) is under the kit's
0.144 um2 on Metal3. The check must fail on that pad alone: 1 polygon
under 0.144 um2 on Metal3.

Usage: python make_case.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("min_area_case")
for number in (8, 10, 30, 50, 67):
    top.shapes(layout.layer(number, 0)).insert(db.DBox(0.0, 10.0 * number, 2.0, 10.0 * number + 1.0))

# place a via pad on a block's wire, and one alone
metal3 = layout.layer(30, 0)
via = layout.create_cell("VIA_Via2_case")
via.shapes(metal3).insert(db.DBox(-0.145, -0.1, 0.145, 0.1))
block = layout.create_cell("block_case")
block.shapes(metal3).insert(db.DBox(0.045, -0.1, 18.5, 0.1))
block.insert(db.DCellInstArray(via.cell_index(), db.DTrans(0.0, 0.0)))
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(20.0, 20.0)))
top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(50.0, 20.0)))
layout.write(sys.argv[1])
