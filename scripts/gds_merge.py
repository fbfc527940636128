#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, with the cells' own layouts placed as instances."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--black-box", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    # Cells come in empty, to be filled from the GDS files below, so that each one is exactly its
    # library's layout. LEF geometry would add pin and blockage shapes that the library lacks.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")
    used = {layout.cell(index).name for index in top.each_child_cell()}

    # Cell layouts
    # A cell that the DEF already holds takes the GDS file's shapes; the rest of each file is dropped.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        layout.read(gds, merge)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every placed cell needs its layout, except the black boxes
    black_box = re.compile(args.black_box) if args.black_box else None
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not (black_box and black_box.fullmatch(name)))
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    boxes = sorted(name for name in used if black_box and black_box.fullmatch(name))
    for name in boxes:
        if not layout.cell(name).is_empty():
            sys.exit(f"gds_merge: {name} was to be a black box, but a GDS file holds its layout")

    layout.write(args.output)
    print(f"gds_merge: {args.output}: {len(used)} cells placed in {args.top}, black boxes {', '.join(boxes) or 'none'}")


if __name__ == "__main__":
    main()
