#!/usr/bin/env python3
# ============================================================================
# gds_abstract_bank.py  --  top GDS with the bank as an abstract
# ============================================================================
#
# $PYTHON_EXE tests/cases/gds_abstract_bank.py TOP.gds OUT.gds
#
# The slice_bank cell of a real top GDS keeps only its boundary, as when the
# merge takes the abstract in place of the bank's layout. Its four
# placements stay as they are.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
bank = layout.cell("slice_bank")
if bank is None:
    sys.exit(f"{sys.argv[1]}: no cell slice_bank")

outline = bank.bbox()
bank.prune_subcells()
bank.clear_shapes()
bank.shapes(layout.layer(189, 4)).insert(outline)
layout.write(sys.argv[2])
