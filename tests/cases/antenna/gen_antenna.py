#!/usr/bin/env python3
"""Writes antenna.gds: three equal gates on 100 um2 of Metal1 each (ratio 500).

The first has no diode, the second a diode joined on Metal1 and the third a diode joined only through Metal2.
The kit's antenna deck reports the first gate alone; a reading that counts a diode only from the metal that
joins it must report the first and the third.
Layers are IHP SG13G2's drawing layers: Activ 1, GatPoly 5, Cont 6, Metal1 8, Metal2 10, Via1 19.
"""
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate_on_wire(cell, layout, x, diode):
    # transistor with a 0.2 um2 gate, its poly contacted above the active area
    box(cell, layout, ACTIV, x, 0.0, x + 2.0, 1.0)
    box(cell, layout, GATPOLY, x + 0.9, -0.3, x + 1.1, 2.0)
    box(cell, layout, GATPOLY, x + 0.7, 2.0, x + 1.3, 2.6)
    box(cell, layout, CONT, x + 0.92, 2.22, x + 1.08, 2.38)

    # 0.5 x 200 um of Metal1 from the contact
    box(cell, layout, METAL1, x + 0.7, 2.1, x + 1.3, 2.5)
    box(cell, layout, METAL1, x + 0.75, 2.5, x + 1.25, 202.5)

    if diode == "metal1":
        box(cell, layout, ACTIV, x + 2.0, 100.0, x + 3.0, 101.0)
        box(cell, layout, CONT, x + 2.42, 100.42, x + 2.58, 100.58)
        box(cell, layout, METAL1, x + 1.25, 100.3, x + 2.7, 100.7)

    # diode on its own Metal1 island, bridged to the wire on Metal2
    if diode == "metal2":
        box(cell, layout, ACTIV, x + 4.0, 100.0, x + 5.0, 101.0)
        box(cell, layout, CONT, x + 4.42, 100.42, x + 4.58, 100.58)
        box(cell, layout, METAL1, x + 4.2, 100.2, x + 4.8, 100.8)
        box(cell, layout, VIA1, x + 4.41, 100.41, x + 4.59, 100.59)
        box(cell, layout, VIA1, x + 0.91, 100.41, x + 1.09, 100.59)
        box(cell, layout, METAL2, x + 0.8, 100.3, x + 4.9, 100.7)


def main():
    layout = db.Layout()
    layout.dbu = 0.005
    top = layout.create_cell("antenna_case")
    gate_on_wire(top, layout, 0.0, diode=None)
    gate_on_wire(top, layout, 20.0, diode="metal1")
    gate_on_wire(top, layout, 40.0, diode="metal2")
    layout.write(sys.argv[1] if len(sys.argv) > 1 else "antenna.gds")


if __name__ == "__main__":
    main()
