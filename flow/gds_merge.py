#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts, by KLayout."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file with cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Design from the DEF, with the LEFs named here rather than those of the technology
    # file, whose paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that the design uses and a GDS holds are emptied and marked as ghosts, so
    # that the first GDS with a cell of that name fills it and later ones leave it alone.
    # Vias and cells that no GDS holds keep what the DEF and LEF gave them.
    in_gds = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        in_gds.update(cell.name for cell in library.each_cell())
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in in_gds:
            cell.clear()
            cell.ghost_cell = True

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        layout.read(gds, gds_options)

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every used cell must now have a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        if cell.is_ghost_cell() or cell.name not in in_gds:
            if allowed is not None and allowed.fullmatch(cell.name):
                cell.ghost_cell = False
                continue
            missing.append(cell.name)
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    layout.write(args.output)
    print(f"{args.output}: top cell {top.name}, {len(list(top.called_cells()))} cells under it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
