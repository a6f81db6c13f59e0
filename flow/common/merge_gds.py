import argparse
import re
import sys

import klayout.db as db


def read_options(technology_file, lef_files, via_prefix):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options.dup()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.paths_relative_to_cwd = True
    config.via_cellname_prefix = via_prefix
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # DESIGN
    # Via cells carry the design's name, so that the partition's own vias never merge with the top's.
    layout = db.Layout()
    layout.read(arguments.def_file, read_options(arguments.technology, arguments.lef, arguments.design + "_VIA_"))
    top = layout.cell(arguments.design)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.design} in {arguments.def_file}")

    # CELL VIEWS
    # Each cell placed from its LEF view is emptied and marked as a ghost, so that reading the
    # GDS files fills it once. A cell that one file has filled is skipped in the next.
    via_prefix = arguments.design + "_VIA_"
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
            cell.clear()
            cell.ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds_file in arguments.gds:
        layout.read(gds_file, options)

    # The SRAM models have no layout, so their cells stay empty as black boxes.
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    # OUTPUT
    # Only the design's own tree is written, with every cell kept as an instance. The file carries
    # no time stamps, so that the same inputs give the same bytes and a level's GDS keeps the
    # checksum under which its sign-off report was written.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.design).copy_tree(top)
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    output.write(arguments.output, save_options)
    print(f"merge_gds: {arguments.output} holds {output.cells()} cells")


if __name__ == "__main__":
    main()
