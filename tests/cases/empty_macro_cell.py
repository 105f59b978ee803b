# ============================================================================
# empty_macro_cell.py
# Slice stand-in GDS with one empty SRAM cell
# ============================================================================

# Usage: python3 tests/cases/empty_macro_cell.py OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("hda_slice")
memory = layout.create_cell("fakeregfile_32x46")
top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(db.DVector(20.064, 21.336))))
layout.write(sys.argv[1])
