"""Writes a GDS that the grid check must reject.

Its top cell offgrid_case holds a Metal1 box whose corners stand 2.5 nm
off the 5 nm grid, and a cell named as one of the kit's SRAMs holds
another, which the check leaves out. The check must fail on the first
alone: 4 vertices off the grid on layer 8/0, outside the kit's cells.

Usage: python make_case.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.0005
metal1 = layout.layer(8, 0)
top = layout.create_cell("offgrid_case")
top.shapes(metal1).insert(db.DBox(1.0025, 1.0025, 3.0025, 2.0025))
kit = layout.create_cell("RM_IHPSG13_1P_case")
kit.shapes(metal1).insert(db.DBox(0.0025, 0.0, 1.0025, 1.0))
top.insert(db.DCellInstArray(kit.cell_index(), db.DTrans(10.0, 10.0)))
layout.write(sys.argv[1])
