#!/usr/bin/env python3
# ----------------------------------------------------------------
# antenna_case.py : writes the failure case of the strict antenna check
# ----------------------------------------------------------------
# Two gates of 0.13 um2 in the kit's layers, each behind a long wire:
#   plain_metal1     a Metal1 wire of 50 um2 and no diode: a ratio of about 385, which every antenna deck reports
#   late_diode       a Metal2 wire of 75 um2, with a diode that only Metal3 joins: the kit's deck counts the diode
#                    for the whole net and passes it; the strict copy reports it on Metal2 and above
# Usage: klayout -b -r tests/cases/antenna_case.py -rd out=OUT.gds
import pya as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
index = {name: layout.layer(*numbers) for name, numbers in LAYERS.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(index[layer]).insert(db.DBox(x1, y1, x2, y2))


def gate(y):
    # A transistor without contacts on its source and drain, its poly led out to a pad with one contact
    box("Activ", 0.0, y, 2.0, y + 1.0)
    box("GatPoly", 0.9, y - 0.5, 1.03, y + 1.5)
    box("GatPoly", 0.8, y + 1.5, 1.13, y + 2.0)
    box("Cont", 0.885, y + 1.67, 1.045, y + 1.83)


def via_stack(x, y, upper):
    # A landing on Metal1 and, up to 'upper', the vias and pads above it
    box("Metal1", x, y, x + 0.5, y + 0.5)
    box("Via1", x + 0.16, y + 0.16, x + 0.35, y + 0.35)
    box("Metal2", x, y, x + 0.5, y + 0.5)
    if upper == "Metal3":
        box("Via2", x + 0.16, y + 0.16, x + 0.35, y + 0.35)
        box("Metal3", x, y, x + 0.5, y + 0.5)


# plain_metal1
gate(0.0)
box("Metal1", 0.8, 1.5, 100.8, 2.0)

# late_diode
gate(20.0)
box("Metal1", 0.8, 21.5, 1.3, 22.0)
box("Via1", 0.96, 21.66, 1.15, 21.85)
box("Metal2", 0.8, 21.5, 150.8, 22.0)
via_stack(150.3, 21.5, "Metal3")
box("Metal3", 150.3, 21.5, 150.8, 30.0)
via_stack(150.3, 29.5, "Metal3")
box("Metal1", 150.3, 29.5, 150.8, 31.5)
box("Activ", 150.0, 30.5, 151.2, 31.7)
box("Cont", 150.47, 30.9, 150.63, 31.06)

layout.write(out)  # noqa: F821, set by klayout's -rd
