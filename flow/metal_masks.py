"""ECO report of the metal-only change: the cells and nets that the stage changed, and each GDS
layer that differs from the start layout, with the 10 um windows that hold the difference.

usage: $PYTHON_EXE flow/metal_masks.py START.gds FINAL.gds TOP STAGE_REPORT LAYER_PROPERTIES OUT
"""
import math
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*)$", name)
        if match:
            names[int(match.group(1)), int(match.group(2))] = match.group(3).strip()
    return names


def flat_region(layout, top, index):
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main(start_gds, final_gds, top_name, stage_report, properties, out_path):
    names = layer_names(properties)
    start = db.Layout()
    start.read(start_gds)
    final = db.Layout()
    final.read(final_gds)
    start_top = start.cell(top_name)
    final_top = final.cell(top_name)
    if start_top is None or final_top is None:
        sys.exit(f"metal_masks: no cell {top_name} in one of the layouts")
    if start.dbu != final.dbu:
        sys.exit("metal_masks: the layouts have different database units")

    die = final_top.dbbox()
    nx, ny = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)
    wx, wy = die.width() / nx, die.height() / ny

    # layers of either layout
    keys = set()
    for layout in (start, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    differing = []
    windows = set()
    for layer, datatype in sorted(keys):
        start_index = start.find_layer(layer, datatype)
        final_index = final.find_layer(layer, datatype)
        before = flat_region(start, start_top, start_index) if start_index is not None else db.Region()
        after = flat_region(final, final_top, final_index) if final_index is not None else db.Region()
        difference = before ^ after
        if difference.is_empty():
            continue
        differing.append((layer, datatype))
        box = difference.bbox()
        dbu = final.dbu
        for polygon in difference.each():
            area = polygon.bbox()
            for i in range(int((area.left * dbu - die.left) // wx), int((area.right * dbu - die.left) // wx) + 1):
                for j in range(int((area.bottom * dbu - die.bottom) // wy), int((area.top * dbu - die.bottom) // wy) + 1):
                    windows.add((min(i, nx - 1), min(j, ny - 1)))
        rows.append("  %3d/%-3d %-16s %5d shapes %9.4f um2 in (%.3f %.3f) - (%.3f %.3f) um" % (
            layer, datatype, names.get((layer, datatype), "unnamed"), difference.count(),
            difference.area() * dbu * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

    changes = [line.split("metal: ", 1)[-1] for line in open(stage_report).read().splitlines()
               if re.match(r"(rewired|nets routed again|.* taken,|dont_touch)", line)]
    if not any(line.startswith("rewired") for line in changes):
        sys.exit(f"metal_masks: {stage_report} lists no rewired cell")

    drawn = sorted({names[key].split()[0] for key in differing if names.get(key, "").endswith("drawing")},
                   key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    lines = ["ECO report of the metal-only change", "", "cells and nets changed:"]
    lines += ["  " + line for line in changes]
    lines += ["", f"layers that differ from the start ({start_gds} against {final_gds}):"]
    lines += rows if rows else ["  none"]
    lines += ["", "masks to make again (drawing layers that differ): " + (" ".join(drawn) if drawn else "none")]
    lines += ["", f"{nx} by {ny} windows of {wx:.3f} by {wy:.3f} um hold the difference, as (column, row) from the"
              " bottom left: " + " ".join(f"({i},{j})" for i, j in sorted(windows))]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    main(*sys.argv[1:])
