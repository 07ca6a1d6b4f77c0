#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", default="moonstone_tl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF list is relative to the DEF's folder, so the LEFs are given in full
    # here. A DEF read without its via definitions loses every signal via with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cell abstracts from the LEF are emptied and filled from the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty, as allowed")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
    if errors:
        sys.exit(f"gds: {errors} cells without layout")

    merged.write(args.out)
    print(f"gds: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
