"""Worst setup and hold slack of a finished level, against the pending list.

Negative slack fails unless signoff/pending has a row for LEVEL:slack. A report
without both figures fails too.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the finishing stage's timing report")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"FAIL {args.level}: {error}")

    figures = {}
    for side in ("max", "min"):
        found = re.search(rf"^worst slack {side} (\S+)$", text, re.M)
        if not found:
            sys.exit(f"FAIL {args.level}: no 'worst slack {side}' line in {args.report}")
        try:
            figures[side] = float(found.group(1))
        except ValueError:
            sys.exit(f"FAIL {args.level}: unreadable slack '{found.group(1)}' in {args.report}")

    with open(args.pending) as file:
        listed = any(line.split()[:1] == [f"{args.level}:slack"] for line in file)

    print(f"{args.level}: setup {figures['max']:.2f} ps, hold {figures['min']:.2f} ps")
    negative = [side for side, value in figures.items() if value < 0]
    if negative and not listed:
        sys.exit(f"FAIL {args.level}: negative slack ({', '.join(negative)}) that signoff/pending does not list")
    if negative:
        print(f"negative slack, listed in signoff/pending as {args.level}:slack")


if __name__ == "__main__":
    main()
