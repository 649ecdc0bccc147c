"""Share of SLVT cells in a level's netlist, and in the whole die where partitions are placed."""

import argparse
import collections
import json
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "CORE ANTENNACELL"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter"}
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_library(paths):
    """Cell name to LEF class, from the kit's cell LEFs."""
    classes = {}
    for path in paths:
        try:
            with open(path) as file:
                name = None
                for line in file:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        name = words[1]
                    elif words[:1] == ["CLASS"] and name:
                        classes[name] = " ".join(words[1:]).rstrip(" ;")
                        name = None
        except OSError as error:
            fail(f"cell library {path}: {error.strerror}")
    if not classes:
        fail("no cells in the cell libraries")
    return classes


def read_netlist(path):
    """Cell names used by each module of a Verilog netlist, with counts."""
    try:
        with open(path) as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"netlist {path} unreadable: {getattr(error, 'strerror', None) or error}")

    # Escaped names may hold any character, so they are set aside before splitting
    escaped = []
    text = re.sub(r"\\\S+", lambda found: escaped.append(found.group(0)) or f"\\{len(escaped) - 1} ", text)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)

    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*(?:#\s*\(.*?\)\s*)?(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        name = found.group(1)
        if name.startswith("\\"):
            name = escaped[int(name[1:])][1:]
        cells = collections.Counter()
        for statement in found.group(2).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"netlist {path}: unreadable statement in {name}: {statement[:60]}")
            cell = instance.group(1)
            if cell.startswith("\\"):
                cell = escaped[int(cell[1:])][1:]
            cells[cell] += 1
        modules[name] = cells
    if not modules:
        fail(f"netlist {path} holds no module")
    return modules


class Count:
    def __init__(self):
        self.flavours = collections.Counter({flavour: 0 for flavour in FLAVOURS.values()})
        self.physical = collections.Counter()
        self.macros = collections.Counter()

    def add(self, other, times=1):
        for counter, more in ((self.flavours, other.flavours), (self.physical, other.physical),
                              (self.macros, other.macros)):
            for name, number in more.items():
                counter[name] += number * times

    def cells(self):
        return sum(self.flavours.values())

    def share(self):
        return 100.0 * self.flavours["SLVT"] / self.cells()


def count_level(path, library, macros, partitions):
    """Counts of a netlist's own cells, with partition instances as macros, and its partitions' names and copies."""
    modules = read_netlist(path)
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"netlist {path}: {len(tops)} top modules ({' '.join(tops)})")

    count = Count()
    copies = collections.Counter()
    unknown = collections.Counter()

    def walk(module, times):
        for cell, number in modules[module].items():
            if cell in modules:
                walk(cell, times * number)
            elif cell in macros:
                count.macros[cell] += times * number
                if cell in partitions:
                    copies[cell] += times * number
            elif cell in library:
                tag = re.search(r"_75t_([A-Z]+)$", cell)
                if library[cell] in PHYSICAL_CLASSES:
                    count.physical[cell] += times * number
                elif tag and tag.group(1) in FLAVOURS:
                    count.flavours[FLAVOURS[tag.group(1)]] += times * number
                else:
                    unknown[cell] += times * number
            else:
                unknown[cell] += times * number

    walk(tops[0], 1)
    if unknown:
        names = ", ".join(f"{cell} ({number})" for cell, number in sorted(unknown.items())[:8])
        fail(f"netlist {path}: cells that are neither kit cells nor macros: {names}")
    if count.cells() == 0:
        fail(f"netlist {path}: no standard cells")
    return count, copies


def table(title, count):
    lines = [title, f"  {'flavour':<8} {'cells':>9} {'share':>7}"]
    for flavour, number in count.flavours.items():
        lines.append(f"  {flavour:<8} {number:>9} {100.0 * number / count.cells():>6.1f}%")
    lines.append(f"  {'total':<8} {count.cells():>9}")
    return lines


def left_out(count):
    physical = sum(count.physical.values())
    kinds = ", ".join(f"{name} {number}" for name, number in sorted(count.macros.items()))
    return [f"  left out: {physical} physical cells (fill, taps, decaps), "
            f"{sum(count.macros.values())} macros and partitions ({kinds or 'none'})"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design file, whose macros are left out")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a cell LEF of the kit")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST",
                        help="a partition's final netlist, counted once for each placed copy")
    parser.add_argument("--limit", type=float, default=32.0, help="most SLVT cells allowed, in percent")
    parser.add_argument("--out", help="file for the report")
    args = parser.parse_args()

    try:
        with open(args.design) as file:
            design = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"design file {args.design}: {error}")
    level = design.get("top", "?")
    macros = set(design.get("macros", []))
    library = read_library(args.lef)

    partitions = {}
    for entry in args.partition:
        name, _, path = entry.partition("=")
        if name not in macros or not path:
            fail(f"--partition {entry}: expected NAME=NETLIST with NAME among the design's macros")
        partitions[name] = path

    # A macro with a design file of its own is a partition, and the die's figure needs its netlist
    folder = os.path.dirname(args.design)
    for name in sorted(macros - set(partitions)):
        if os.path.exists(os.path.join(folder, f"{name}.json")):
            partitions[name] = None

    own, copies = count_level(args.netlist, library, macros, partitions)
    missing = sorted(name for name in copies if partitions[name] is None)
    if missing:
        fail(f"{args.netlist} places {' '.join(missing)}, whose netlist was not given (--partition NAME=NETLIST)")
    lines = table(f"{level}: own cells, {args.netlist}", own) + left_out(own)

    # The die's figure adds each placed partition copy's own cells.
    die = Count()
    die.add(own)
    for name, number in sorted(copies.items()):
        cells, _ = count_level(partitions[name], library, macros, {})
        die.add(cells, number)
        del die.macros[name]
        lines += [""] + table(f"{name}: own cells, {partitions[name]}", cells) + left_out(cells)
    if copies:
        placed = ", ".join(f"{number} x {name}" for name, number in sorted(copies.items()))
        lines += [""] + table(f"whole die: {level} with {placed}", die) + left_out(die)
        judged, scope = die, "whole die"
    else:
        judged, scope = own, f"{level}'s own cells"
    unused = sorted(name for name, path in partitions.items() if path and name not in copies)
    if unused:
        fail(f"partitions given but not placed in {args.netlist}: {' '.join(unused)}")

    share = judged.share()
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines += ["", f"{verdict} SLVT share, {scope}: {share:.1f}% against at most {args.limit:g}%"]
    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as file:
            file.write(report + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
