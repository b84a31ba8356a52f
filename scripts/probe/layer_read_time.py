#!/usr/bin/env python3
"""Time taken to read one layer of a merged GDS into a flat region, with the placed cells left out.

A probe of why reading the merged top is slow, not a check. It reads the layer of the top cell's
own shapes as a recursive shape iterator does with every standard cell, SRAM and partition cell
unselected, once as the GDS stands and once with the SRAM and partition instances deleted from
the top cell in memory. Run with the klayout module's Python:

    $PYTHON_EXE scripts/probe/layer_read_time.py build/prach_top/final/final.gds prach_top 8 0
"""

import sys
import time

import klayout.db as db


def read_time(layout, top, layer, unselected):
    start = time.time()
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_cells(unselected)
    region = db.Region()
    region.insert(shapes)
    return region.count(), time.time() - start


def main():
    path, name, number, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    layer = layout.layer(number, datatype)
    macros = [cell for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_") or cell.name == "prach_ant"]
    unselected = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("sg13g2_")]
    unselected += [cell.cell_index() for cell in macros]
    count, seconds = read_time(layout, top, layer, unselected)
    print(f"as streamed: {count} shapes of layer {number}/{datatype} in {seconds:.1f} s")
    placed = [instance for instance in top.each_inst() if instance.cell.name in {cell.name for cell in macros}]
    for instance in placed:
        instance.delete()
    count, seconds = read_time(layout, top, layer, unselected)
    print(f"without the {len(placed)} SRAM and partition instances: {count} shapes in {seconds:.1f} s")
    if not placed:
        sys.exit("FAIL layer_read_time: no SRAM or partition instance in the top cell")


main()
