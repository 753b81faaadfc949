#!/usr/bin/env python3
# ============================================================================
# antenna_long_wire.py  --  GDS of two gates on long Metal2 wires
# ============================================================================
#
# $PYTHON_EXE tests/cases/antenna_long_wire.py OUT.gds
#
# Gate "open" has no diffusion on its net at all, so every deck flags it.
# Gate "late" reaches an n+ diffusion only through Metal3. The kit's deck
# counts that diffusion as its diode and passes it, the strict deck does not.
# Both Metal2 wires are 400 x 0.2 um on a 0.13 x 1.0 um gate (ratio 615).

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")

layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Metal2", 10),
           ("Via1", 19), ("Via2", 29), ("Metal3", 30))}


def box(layer, left, bottom, right, top_edge):
    top.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))


def square(layer, x, y, size):
    box(layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


# ---- one gate with a long Metal2 wire ----------------------------------------
# The transistor's own source and drain carry no contact, so they stay off
# the gate's net.
def gate_with_wire(y):
    box("Activ", 0.0, y, 0.8, y + 1.0)
    box("GatPoly", 0.335, y - 0.2, 0.465, y + 1.6)
    box("GatPoly", 0.2, y + 1.3, 0.6, y + 1.7)
    square("Cont", 0.4, y + 1.5, 0.16)
    box("Metal1", 0.25, y + 1.35, 0.55, y + 1.65)
    square("Via1", 0.4, y + 1.5, 0.19)
    box("Metal2", 0.3, y + 1.4, 400.3, y + 1.6)


# ---- gate "open" -------------------------------------------------------------
gate_with_wire(0.0)

# ---- gate "late" -------------------------------------------------------------
# A 1 x 1 um n+ diffusion with its own Metal2 stub, joined to the wire's
# far end on Metal3.
gate_with_wire(40.0)
box("Activ", 401.0, 40.0, 402.0, 41.0)
square("Cont", 401.5, 40.5, 0.16)
box("Metal1", 401.3, 40.3, 401.7, 40.7)
square("Via1", 401.5, 40.5, 0.19)
box("Metal2", 401.3, 40.3, 401.7, 41.6)
square("Via2", 400.0, 41.5, 0.19)
square("Via2", 401.5, 41.5, 0.19)
box("Metal3", 399.8, 41.3, 401.7, 41.7)

layout.write(sys.argv[1])
