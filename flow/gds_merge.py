#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts, by KLayout."""

import argparse
import re
import sys

import klayout.db as db


def block_masters(lef_files):
    """Names of the LEF macros of class BLOCK."""
    names = set()
    for lef in lef_files:
        macro = None
        with open(lef) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and macro:
                    names.add(macro)
    return names


def block_points(def_file, masters):
    """(master, x, y) in um of each placed instance of the masters, from the DEF."""
    points = []
    units = None
    with open(def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in masters:
                points.append((found.group(2), int(found.group(3)) / units, int(found.group(4)) / units))
    return points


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

    # Hardened blocks placed mirrored came in at their DEF point, mirrored about it,
    # because their LEF cell had no extent when the DEF was read. Each block instance
    # moves so that its box starts at its DEF point, as DEF places every orientation.
    blocks = block_masters(args.lef)
    points = block_points(args.def_file, blocks)
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if name not in blocks or name not in in_gds:
            continue
        box = instance.dbbox()
        origin = instance.dcplx_trans.disp
        candidates = [(x, y) for master, x, y in points if master == name]
        if not candidates or box.empty():
            print(f"block {name} has no DEF point or no extent", file=sys.stderr)
            return 1
        x, y = min(candidates, key=lambda point: min(
            abs(point[0] - origin.x) + abs(point[1] - origin.y),
            abs(point[0] - box.left) + abs(point[1] - box.bottom)))
        shift = db.DVector(x - box.left, y - box.bottom)
        if shift.length() > 0.0005:
            instance.dcplx_trans = db.DCplxTrans(shift) * instance.dcplx_trans
            print(f"block {name} at {x:.3f} {y:.3f}: moved by {shift.x:.3f} {shift.y:.3f} to its DEF box")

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
