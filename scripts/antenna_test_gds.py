#!/usr/bin/env python3
"""Small layouts on which the strict antenna check must pass or fail (antenna_test_gds.py CASE OUT.gds).

Each case is one gate of 0.5 x 0.13 um (0.065 um2) whose poly is joined through Metal1 and Via1 to a Metal2
plate of about 21.8 um2, a ratio of about 335 against the limit of 200, and one n diffusion of 1 um2:
  plain        no diffusion on the net: fails
  late_diode   the diffusion joins the net only on Metal3, after the plate: fails, though the kit's own
               deck takes the net as protected
  early_diode  the diffusion joins the gate on Metal1: passes
  standing     no diffusion, and a plate of 13.5 um2, a ratio of about 209: over the limit, within the
               allowance of 220, so it is listed and passes
The layer numbers are the kit's (Activ 1, GatPoly 5, Cont 6, Metal1 8, Metal2 10, Via1 19, Via2 29,
Metal3 30). The cell is named 'antenna_test'.
"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3 = 1, 5, 6, 8, 10, 19, 29, 30


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("plain", "late_diode", "early_diode", "standing"):
        sys.exit("usage: antenna_test_gds.py plain|late_diode|early_diode|standing OUT.gds")
    case = sys.argv[1]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_test")

    def box(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    # The gate, its contact on field poly, Metal1 and Via1 up to the plate
    box(ACTIV, 0.0, 0.0, 0.5, 1.0)
    box(GATPOLY, -0.3, 0.4, 0.8, 0.53)
    box(CONT, 0.62, 0.41, 0.74, 0.52)
    box(METAL1, 0.55, 0.35, 0.85, 0.6)
    box(VIA1, 0.6, 0.38, 0.79, 0.57)
    if case == "standing":
        box(METAL2, 0.55, 0.35, 4.0, 4.26)
    else:
        box(METAL2, 0.55, 0.35, 6.0, 4.35)

    if case in ("plain", "standing"):
        pass
    else:
        # The diffusion with its contact and Metal1
        box(ACTIV, 11.0, 0.0, 12.0, 1.0)
        box(CONT, 11.42, 0.42, 11.58, 0.58)
        box(METAL1, 11.3, 0.3, 11.7, 0.7)
        if case == "late_diode":
            # Up to Metal3 on both sides, joined there
            box(VIA1, 11.4, 0.4, 11.59, 0.59)
            box(METAL2, 11.3, 0.3, 11.7, 3.4)
            box(VIA2, 11.4, 3.0, 11.59, 3.19)
            box(VIA2, 5.0, 3.0, 5.19, 3.19)
            box(METAL3, 4.9, 2.9, 11.7, 3.3)
        else:
            # Metal1 from the gate's pad to the diffusion
            box(METAL1, 0.55, 0.35, 11.7, 0.6)

    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()
