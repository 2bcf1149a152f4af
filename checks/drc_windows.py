"""Which 10 um windows of a layout the sign-off command's DRC draws have judged, and what the
others hold. It reports and judges nothing: the DRC verdict is the sign-off command's.

The command cuts the die into ceil(width / 10) by ceil(height / 10) equal windows and runs the
deck on a draw of them, writing each drawn window's shapes to drc/windowN.gds in its output
folder. A window is identified here by the median centre of the layers whose bounding box in
that file is at most 1.25 windows wide and high (the cut keeps whole shapes near the window).

Each window of the final GDS is then put in one class: 'cells' (a cell other than a via
touches it), 'wiring' (only wires and vias of the top cell touch it; the SRAMs are black
boxes with no layout) or 'empty' (nothing but shapes over half the die, such as the outline). Exit 1 when a draw folder has no window file or a window
cannot be placed, so that a missing input never reads as coverage.

usage: $PYTHON_EXE checks/drc_windows.py FINAL.gds TOP DRAW_FOLDER...
"""
import glob
import math
import sys

import klayout.db as db

WINDOW_UM = 10.0


def main(gds, top_name, folders):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"drc_windows: no cell {top_name} in {gds}")
    die = top.dbbox()
    nx, ny = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    wx, wy = die.width() / nx, die.height() / ny

    judged = {}
    for folder in folders:
        files = sorted(glob.glob(folder + "/drc/window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window files in {folder}/drc")
        for path in files:
            part = db.Layout()
            part.read(path)
            cell = part.top_cell()
            xs, ys = [], []
            for index in part.layer_indexes():
                box = cell.dbbox_per_layer(index)
                if box.empty() or box.width() > 1.25 * wx or box.height() > 1.25 * wy:
                    continue
                xs.append(box.center().x)
                ys.append(box.center().y)
            if not xs:
                sys.exit(f"drc_windows: cannot place {path}")
            xs.sort()
            ys.sort()
            i = min(nx - 1, int((xs[len(xs) // 2] - die.left) / wx))
            j = min(ny - 1, int((ys[len(ys) // 2] - die.bottom) / wy))
            judged.setdefault((i, j), set()).add(folder)
        print(f"{folder}: {len(files)} windows")

    classes = {}
    for i in range(nx):
        for j in range(ny):
            box = db.DBox(die.left + i * wx, die.bottom + j * wy, die.left + (i + 1) * wx, die.bottom + (j + 1) * wy)
            ibox = box.to_itype(layout.dbu)
            cells = wiring = 0
            for inst in top.each_touching_inst(ibox):
                if inst.cell.name.upper().startswith("VIA"):
                    wiring += 1
                else:
                    cells += 1
            for index in layout.layer_indexes():
                for shape in top.shapes(index).each_touching(ibox):
                    # a shape over half the die is an outline or a layer-wide box, not wiring
                    if shape.dbbox().width() < die.width() / 2 or shape.dbbox().height() < die.height() / 2:
                        wiring += 1
                        break
            classes[i, j] = "cells" if cells else "wiring" if wiring else "empty"

    print(f"die {die.width():.2f} by {die.height():.2f} um, {nx} by {ny} = {nx * ny} windows")
    for name in ("cells", "wiring", "empty"):
        total = sum(1 for c in classes.values() if c == name)
        seen = sum(1 for key, c in classes.items() if c == name and key in judged)
        print(f"{name:6} {total:4} windows, {seen:4} judged, {total - seen:4} not judged")
    print(f"judged {len(judged)} of {nx * ny} windows ({100.0 * len(judged) / (nx * ny):.1f}%)")
    print("map, top row first: # judged, . cells not judged, w wiring only not judged, blank empty")
    marks = {"cells": ".", "wiring": "w", "empty": " "}
    for j in reversed(range(ny)):
        print("".join("#" if (i, j) in judged else marks[classes[i, j]] for i in range(nx)))


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
