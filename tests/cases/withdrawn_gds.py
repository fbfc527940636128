#!/usr/bin/env python3
"""Writes a bad input for the withdrawn-shape check: a top cell that places a withdrawn macro, the 256x64 unless
another shape is given after the output file."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
macro = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "fakeram_256x64")
macro.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 33440, 43200))
top = layout.create_cell("withdrawn_store")
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(5000, 5000))))
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]} with cells {', '.join(cell.name for cell in layout.each_cell())}")
