"""Writes the antenna check's test layout (generated; run by
tests/antenna_strict_selftest.sh, never committed as GDS).

Four gates, each of 1.0 x 0.5 um (0.5 um2) on n-diffusion, whose poly is
contacted beside the active area and joined up to a Metal3 wire of
200 x 1 um (ratio 400 on Metal3, against the limit of 200):

  bare      no diode: broken from Metal3 on.
  diode_m1  an n-diffusion diode of 1 x 1 um joined on Metal1: protected.
  diode_m4  the same diode joined only through Metal4 beyond the Metal3
            wire: broken on Metal3, as the kit's own deck does not report.
  short     the same gate with a 20 x 1 um Metal3 wire (ratio 40): clean.

Usage: python3 antenna_cases.py OUT.gds
"""

import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(layer, x0, y0, x1, y1):
        top.shapes(index[layer]).insert(db.DBox(x0, y0, x1, y1))

    def stack(x, y, upto):
        """Via stack of 0.19 um cuts on 0.5 um landings from Metal1 up to
        the named metal at (x, y)."""
        order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
        for layer in order[: order.index(upto) + 1]:
            half = 0.095 if layer.startswith("Via") else 0.25
            box(layer, x - half, y - half, x + half, y + half)

    def gate(x, wire_um, diode):
        # Active 1.0 um wide, poly 0.5 um across it: gate area 0.5 um2
        box("Activ", x, 0.0, x + 1.0, 2.0)
        box("GatPoly", x - 0.5, 0.75, x + 1.5, 1.25)
        # Poly contact west of the active area, joined up to Metal3
        box("GatPoly", x - 1.2, 0.6, x - 0.5, 1.4)
        box("Cont", x - 0.93, 0.92, x - 0.77, 1.08)
        stack(x - 0.85, 1.0, "Metal3")
        box("Metal3", x - 1.35, 1.0, x - 0.35, 1.0 + wire_um)
        if diode == "m1":
            box("Activ", x - 1.35, -3.0, x - 0.35, -2.0)
            box("Cont", x - 0.93, -2.58, x - 0.77, -2.42)
            box("Metal1", x - 1.1, -2.75, x - 0.6, 1.25)
        elif diode == "m4":
            box("Activ", x - 1.35, wire_um + 5.0, x - 0.35, wire_um + 6.0)
            box("Cont", x - 0.93, wire_um + 5.42, x - 0.77, wire_um + 5.58)
            stack(x - 0.85, wire_um + 5.5, "Metal4")
            stack(x - 0.85, wire_um + 0.5, "Metal4")
            box("Metal4", x - 1.1, wire_um + 0.25, x - 0.6, wire_um + 5.75)

    gate(0.0, 200.0, None)
    gate(10.0, 200.0, "m1")
    gate(20.0, 200.0, "m4")
    gate(30.0, 20.0, None)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
