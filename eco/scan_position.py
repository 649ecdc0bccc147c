"""Chain and position of the first of the change's flops in a laid-out netlist's scan chains."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
from scan_chain_fault import Netlist  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flops", required=True, help="names of the new cells, one a line")
    return parser.parse_args()


def main():
    args = parse_args()
    with open(args.flops) as file:
        new_cells = {line.strip() for line in file if line.strip()}
    with open(args.netlist) as file:
        text = file.read()
    netlist = Netlist(text)
    found = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
    if not found:
        sys.exit(f"{args.netlist} has no scan_in bus")

    # The last flop of a chain can't be skipped, since nothing follows it
    for chain in range(int(found.group(1)) + 1):
        flops = netlist.chain(chain)
        for position, flop in enumerate(flops[:-1]):
            if flop.lstrip("\\") in new_cells:
                print(chain, position, flop.lstrip("\\"))
                return
    sys.exit("no new flop on any chain")


if __name__ == "__main__":
    main()
