"""Supply feed points of the top's grid, as bump pads on its M9 straps.

Each supply has a bump every PITCH um in x and y, in the same rows, VSS's half a pitch
along the row from VDD's, so that both reach the die's edges alike. A bump is a square pad of PAD um over the nearest strap of its net, and feeds
that strap at points STEP um apart along the pad. Writes the [power] sources lines of the
top's sign-off configuration.
"""

import argparse
import re
import sys


def straps(def_path, layer):
    """x of each vertical strap on the layer, by net, in um, and the die's size."""
    found = {}
    net = None
    die = None
    units = None
    in_special = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if shape and net:
                    x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
                    if x0 == x1:
                        found.setdefault(net, []).append(x0)
    if units is None or die is None:
        sys.exit(f"{def_path}: no units or die area")
    return {name: sorted(x / units for x in xs) for name, xs in found.items()}, [size / units for size in die]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    args = parser.parse_args()

    by_net, (width, height) = straps(args.def_path, args.layer)
    for name in ("VDD", "VSS"):
        if not by_net.get(name):
            sys.exit(f"{args.def_path}: no {args.layer} straps of {name}")

    print(f"# Bump pads on the {args.layer} straps: scripts/bump_sources.py --def {args.def_path}"
          f" --pitch {args.pitch:g} --pad {args.pad:g}")
    for index, name in enumerate(("VDD", "VSS")):
        points = []
        y = args.pitch / 2
        while y < height:
            x = args.pitch / 2 * (1 + index)
            while x < width:
                strap = min(by_net[name], key=lambda position: abs(position - x))
                if abs(strap - x) <= args.pitch / 2:
                    steps = int(args.pad / args.step)
                    for k in range(steps + 1):
                        point_y = y - args.pad / 2 + k * args.step
                        if 0 < point_y < height:
                            points.append(f'["{args.layer}", {strap:.3f}, {point_y:.3f}]')
                x += args.pitch
            y += args.pitch
        print(f"sources.{name} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
