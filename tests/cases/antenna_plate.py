#!/usr/bin/env python3
"""Writes a GDS that breaks the antenna rule: one sg13g2_inv_1 whose input pin is joined by a
Metal1 plate of 200 um2, about 800 times its gate area, with no diode. A bad input for
scripts/measure/antenna_strict.py, which must fail on it.

    $PYTHON_EXE tests/cases/antenna_plate.py OUT.gds

The inverter is read from the kit's standard-cell GDS; the file written holds a copy of it.
"""

import os
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
METAL1 = (8, 0)


def main():
    out = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    library = db.Layout()
    library.read(kit)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("antenna_plate")
    inverter = layout.create_cell(CELL)
    inverter.copy_tree(library.cell(CELL))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    metal1 = layout.layer(*METAL1)
    # The plate, left of the cell, and a strip from it to the input pin A (label at 0.48, 1.68)
    top.shapes(metal1).insert(db.DBox(-100.5, 0.7, -0.5, 2.7))
    top.shapes(metal1).insert(db.DBox(-0.5, 1.58, 0.58, 1.78))
    layout.write(out)


if __name__ == "__main__":
    main()
