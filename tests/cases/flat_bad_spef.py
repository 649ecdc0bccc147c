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

    with open(args.spef) as source, \
            open(args.out / "dropped.spef", "w") as dropped, \
            open(args.out / "renamed.spef", "w") as renamed:
        state = "before"
        load = None
        for line in source:
            if state == "before" and line.startswith("*D_NET"):
                state = "first"
            if state == "first":
                if load is None:
                    match = re.match(r"\*I (\S+):(\S+) I ", line)
                    if match:
                        load = (match.group(1), match.group(2))
                if load is not None:
                    line_renamed = line.replace(f"{load[0]}:{load[1]}", f"{load[0]}:NO_SUCH_PIN")
                else:
                    line_renamed = line
                renamed.write(line_renamed)
                if line.startswith("*END"):
                    state = "after"
                continue
            dropped.write(line)
            renamed.write(line)

    if load is None:
        raise SystemExit(f"{args.spef}: no net with a load found")
    print(f"{args.out}: dropped and renamed the first net (load {load[0]}:{load[1]})")


if __name__ == "__main__":
    main()
