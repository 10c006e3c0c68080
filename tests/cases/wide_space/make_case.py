"""Writes a GDS that the wide-line space check must reject.

Its top cell wide_space_case holds five pairs of TopMetal2 lines, each
pair side by side:

  - two 10 um lines, 2 um apart over 4,000 um, which break the rule,
  - a 2 um line 3 um beside a 10 um line over 4,000 um, which break it too,
  - two 10 um lines, 5 um apart over 4,000 um: the rule's space,
  - two 10 um lines, 2 um apart over 50 um: a run not over 50 um,
  - two 5 um lines, 2 um apart over 4,000 um: neither wider than 5 um.

One line of the first pair sits in a child cell, as the lanes' shapes do.
The check must fail on the first two pairs alone: 2 places closer than
5.0 um.

Usage: python make_case.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_space_case")
topmetal2 = layout.layer(134, 0)
shapes = top.shapes(topmetal2)

# the breaking pair, one line in a child cell
child = layout.create_cell("rail_case")
child.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 4000.0, 10.0))
top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(0.0, 0.0)))
shapes.insert(db.DBox(0.0, 12.0, 4000.0, 22.0))

# a narrow line beside a wide one
shapes.insert(db.DBox(0.0, 50.0, 4000.0, 60.0))
shapes.insert(db.DBox(0.0, 63.0, 4000.0, 65.0))

# the rule's space
shapes.insert(db.DBox(0.0, 100.0, 4000.0, 110.0))
shapes.insert(db.DBox(0.0, 115.0, 4000.0, 125.0))

# a run of 50 um
shapes.insert(db.DBox(0.0, 200.0, 50.0, 210.0))
shapes.insert(db.DBox(0.0, 212.0, 50.0, 222.0))

# lines of 5 um
shapes.insert(db.DBox(0.0, 300.0, 4000.0, 305.0))
shapes.insert(db.DBox(0.0, 307.0, 4000.0, 312.0))
layout.write(sys.argv[1])
