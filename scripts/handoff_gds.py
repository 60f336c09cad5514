#!/usr/bin/env python3
# ==============================================================
# handoff_gds.py  Top cells of a GDS with their extents
# ==============================================================

# Usage: scripts/handoff_gds.py GDS
# Prints one line for each top cell, 'top NAME X0 Y0 X1 Y1' in um.
# Needs KLayout's Python module, as $PYTHON_EXE of the flow has it.

import sys

import klayout.db as db


def main(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not tops:
        sys.exit(f"handoff_gds: {path} has no top cell")
    for cell in tops:
        box = cell.dbbox()
        if box.empty():
            print(f"top {cell.name} empty")
        else:
            print(f"top {cell.name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_gds.py GDS")
    main(sys.argv[1])
