"""Stream the routed DEF to GDS with the platform's layer map and merge the cell layouts."""

import os
import sys

import klayout.db as db


def main():
    def_file, gds_file, *lef_files = sys.argv[1:]
    platform = os.environ["PLATFORM_DIR"]
    top = os.environ["TOP"]
    cell_gds = sorted(
        os.path.join(platform, "gds", name)
        for name in os.listdir(os.path.join(platform, "gds"))
        if name.startswith("asap7sc7p5t_28_") and name.endswith(".gds")
    )

    # DEF with every LEF named by its full path, since the technology file's own
    # LEF paths count from the DEF's folder and a miss only warns.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    if not layout.has_cell(top):
        sys.exit(f"merge_gds: {def_file} has no cell {top}")

    # Cells that the kit draws get their own layout. The LEF shapes of those cells are
    # cleared first, or the GDS would add to them. The fakeram macros have no layout in
    # the platform and keep their LEF pins.
    drawn = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in layout.cell(top).called_cells()}
    kept = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
    for name in used & drawn:
        layout.cell(name).clear()
    for path in cell_gds:
        layout.read(path)

    missing = [
        name
        for name in used & drawn
        if layout.cell(name).is_empty() and not name.startswith(("FILLER", "TAPCELL"))
    ]
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[:5]}")

    # Only the design's own tree is written, so unused library cells stay out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    result.write(gds_file)
    print(f"merge_gds: {gds_file} written, {len(used)} cells used, LEF views kept for {kept}")


if __name__ == "__main__":
    main()
