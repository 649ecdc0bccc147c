#!/usr/bin/env python3
"""Bad copies of a partition SPEF for the flat timing check: a net left out, a load on a missing pin."""
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Split into the header and one block per net
    blocks = [[]]
    with open(args.spef) as source:
        for line in source:
            if line.startswith("*D_NET"):
                blocks.append([])
            blocks[-1].append(line)
            if line.startswith("*END"):
                blocks.append([])

    # The first net that a cell drives and a cell loads
    target = None
    load = None
    for index, block in enumerate(blocks):
        if not block or not block[0].startswith("*D_NET"):
            continue
        driven = any(re.match(r"\*I \S+ O ", line) for line in block)
        loads = [re.match(r"\*I (\S+):(\S+) I ", line) for line in block]
        loads = [match for match in loads if match]
        if driven and loads:
            target = index
            load = (loads[0].group(1), loads[0].group(2))
            break
    if target is None:
        raise SystemExit(f"{args.spef}: no net with a driving and a loading cell found")

    with open(args.out / "dropped.spef", "w") as dropped, open(args.out / "renamed.spef", "w") as renamed:
        for index, block in enumerate(blocks):
            text = "".join(block)
            if index == target:
                renamed.write(text.replace(f"{load[0]}:{load[1]}", f"{load[0]}:NO_SUCH_PIN"))
                continue
            dropped.write(text)
            renamed.write(text)
    name = blocks[target][0].split()[1]
    print(f"{args.out}: dropped and renamed net {name} (load {load[0]}:{load[1]})")


if __name__ == "__main__":
    main()
