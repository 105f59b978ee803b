# ============================================================================
# merge_gds.py
# Routed DEF and cell GDS merged into one stream
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {layout.cell(index).name for index in range(layout.cells())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    layout = db.Layout()
    layout.read(args.def_file, technology.load_layout_options)
    top = layout.cell(args.top)

    # Via cells
    # The reader names the DEF's via cells after the vias, and a hardened
    # block's GDS holds via cells of the same names from its own DEF. Read on
    # top of each other, the two would merge and redraw the block, so the
    # top's own via cells take the design's name as a prefix.
    merged_names = set()
    for path in args.gds:
        merged_names |= cell_names(path)

    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            if cell.name in merged_names:
                cell.name = f"{args.top}_{cell.name}"
        else:
            cell.clear()

    # Kit cells in several streams
    # A hardened block's GDS carries its own copy of every kit cell that it
    # uses. Read over the kit's copy, the two would add up and draw each shape
    # twice, so a later stream replaces a cell of the same name.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, options)

    # Only the top's tree is written
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"error: {cell.name} has no layout in the merged GDS files")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is not placed in {args.top}")
            errors += 1

    renamed = sum(1 for cell in result.each_cell() if cell.name.startswith(f"{args.top}_VIA_"))
    print(f"{args.out}: {result.cells()} cells, {renamed} via cells of {args.top} renamed")
    if errors:
        sys.exit(1)
    result.write(args.out)


if __name__ == "__main__":
    main()
