"""Write a GDS that breaks the antenna rule: one transistor gate whose poly is
joined, through a contact, to a Metal1 plate of 400 um2 and no diode. The
gate is 0.13 x 1.0 um, so the plate's ratio is about 3,000, against the
kit's limit of 200. The stricter antenna check must fail on it.

Usage: python make_case.py OUT.gds
"""

import sys

import klayout.db as db


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layers = {name: layout.layer(number, 0) for name, number in
              (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8))}

    def box(name, x1, y1, x2, y2):
        top.shapes(layers[name]).insert(db.DBox(x1, y1, x2, y2))

    # one transistor: 1.0 um wide active crossed by 0.13 um of poly
    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.435, -0.5, 0.565, 2.0)
    # poly pad with a contact, clear of the active
    box("GatPoly", 0.3, 1.5, 0.7, 2.0)
    box("Cont", 0.41, 1.66, 0.59, 1.84)
    # a long Metal1 wire on the contact and nothing else
    box("Metal1", 0.3, 1.55, 200.3, 3.55)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
