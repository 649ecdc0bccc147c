"""SLVT share on small netlists: each bad one must fail for its own cause, and the good ones pass."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Netlist, level, more options, exit status and the line expected
CASES = [
    ("slvt_absent.v", "ord_channel", [], 1, "unreadable: No such file"),
    ("slvt_empty.v", "ord_channel", [], 1, "holds no module"),
    ("slvt_unknown_cell.v", "ord_channel", [], 1, "neither kit cells nor macros: BUFx2_ASAP7_75t_XL"),
    ("slvt_over_limit.v", "ord_channel", [], 1, "FAIL SLVT share, ord_channel's own cells: 66.7%"),
    ("slvt_top_without_partition.v", "liard_ord", [], 1, "places ord_channel, whose netlist was not given"),
    ("slvt_under_limit.v", "ord_channel", [], 0, "PASS SLVT share, ord_channel's own cells: 25.0%"),
    ("slvt_top.v", "liard_ord", ["--partition", "ord_channel=tests/cases/slvt_under_limit.v"], 0,
     "PASS SLVT share, whole die: 30.0%"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", default="32")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    passed = 0
    for netlist, level, options, status, expected in CASES:
        command = [sys.executable, "scripts/slvt_share.py", "--design", f"designs/{level}.json",
                   "--netlist", f"tests/cases/{netlist}", "--limit", args.limit] + options
        for lef in args.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        with open(os.path.join(args.out, netlist + ".log"), "w") as file:
            file.write(result.stdout + result.stderr)
        verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
        line = verdict[-1] if verdict else "(no verdict)"
        good = result.returncode == status and expected in line
        passed += good
        print(f"{'ok  ' if good else 'BAD '} {netlist}: exit {result.returncode}, {line}")
        if not good:
            print(f"     expected exit {status} with '{expected}'")
    print(f"{passed} passed, {len(CASES) - passed} failed")
    sys.exit(0 if passed == len(CASES) else 1)


if __name__ == "__main__":
    main()
