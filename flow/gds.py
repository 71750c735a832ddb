"""Stream a routed DEF to GDS with KLayout, merging the layouts of its cells, memories and blocks."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="kit layouts of cells and memories")
    parser.add_argument("--block-gds", nargs="*", default=[], help="layouts of hardened blocks")
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the technology's layer map; LEF paths are given in full, so the DEF's folder does not matter
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), options.lefdef_config.map_file)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # The DEF reader draws cells from their LEF; clear them for the real layouts, keeping via cells
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # A block's own layout replaces the cells of the same name, its copies of kit cells and vias included
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.block_gds:
        layout.read(path, block_options)

    # Only the design's tree is written, and every cell in it must have a layout
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    # No time stamps, so that a rebuild of the same layout gives the same file and checksum
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    output.write(args.out, save_options)
    print(f"wrote {args.out}: {output.cells()} cells, {errors} without layout")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
