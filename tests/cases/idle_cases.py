"""Idle power on small report sets: each bad one must fail for its own cause, and the good one pass."""

import argparse
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

FIGURES = {"load_start_ns": 115, "load_end_ns": 565, "idle_start_ns": 714, "idle_end_ns": 1164}

# Standard-cell power by group (W) of each reading in the good set: a whole die at 10%
GOOD = {
    "u_channel_0_load": (0.008, 0.006, 0.006),
    "u_channel_0_idle": (0.0005, 0.0002, 0.0013),
    "top_load": (0.004, 0.004, 0.002),
    "top_idle": (0.0002, 0.0001, 0.0007),
}
MACRO = 0.003


def write_set(folder, power=GOOD, figures=FIGURES, unannotated=0, macro_listed=MACRO, unknown=2738, drop=None):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    with open(f"{folder}/bench.log", "w") as file:
        file.write("test workload, seed 1\n")
        file.writelines(f"FIGURE {name} {value}\n" for name, value in figures.items())
    manifest = {"corner": "TT", "run": "test=workload",
                "top": {"level": "liard_ord", "netlist": "top.v", "wires": "extract"},
                "partition": {"level": "ord_channel", "netlist": "channel.v", "wires": "extract",
                              "copies": ["u_channel_0"]},
                "unknown_nets": {"top": {"load": [0, 94665], "idle": [0, 94665]},
                                 "u_channel_0": {"load": [unknown, 92930], "idle": [unknown, 92930]}}}
    with open(f"{folder}/manifest.json", "w") as file:
        json.dump(manifest, file)
    for name, (sequential, combinational, clock) in power.items():
        macro = 0.0 if name.startswith("top") else MACRO
        groups = {"Sequential": {"total": sequential}, "Combinational": {"total": combinational},
                  "Clock": {"total": clock}, "Macro": {"total": macro}, "Pad": {"total": 0.0}}
        macros = [] if name.startswith("top") else [{"name": "u_pc_0.u_macro", "total": macro_listed}]
        with open(f"{folder}/{name}.groups.json", "w") as file:
            json.dump(groups, file)
        with open(f"{folder}/{name}.macros.json", "w") as file:
            json.dump(macros, file)
        with open(f"{folder}/{name}.annotation.rpt", "w") as file:
            file.write(f"saif        382284\nunannotated {unannotated:5d}\n")
    if drop:
        os.remove(f"{folder}/{drop}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", default="15")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    over = dict(GOOD, u_channel_0_idle=(0.002, 0.001, 0.003))
    short = {name: value for name, value in FIGURES.items() if name != "idle_end_ns"}
    cases = [
        ("good", dict(), 0, "PASS idle/load power of the whole die's standard cells: 10.0%"),
        ("over_limit", dict(power=over), 1, "FAIL idle/load power of the whole die's standard cells: 23.3%"),
        ("missing_figure", dict(figures=short), 1, "lacks FIGURE idle_end_ns"),
        ("missing_report", dict(drop="u_channel_0_idle.groups.json"), 1, "missing report"),
        ("unannotated", dict(unannotated=120), 1, "120 pins without activity of their own"),
        ("macro_mismatch", dict(macro_listed=0.001), 1, "Macro group 0.003 W, listed macros 0.001 W"),
        ("unknown_nets", dict(unknown=40586), 1, "u_channel_0: 40586 of 92930 nets unknown (X) through the load"),
    ]
    passed = 0
    for name, options, status, expected in cases:
        folder = os.path.join(args.out, f"idle_{name}")
        write_set(folder, **options)
        command = [sys.executable, "scripts/idle_power.py", "--from-reports", "--out", folder, "--limit", args.limit]
        passed += check(name, command, status, expected, folder)

    # A run whose inputs are missing stops before any tool starts
    folder = os.path.join(args.out, "idle_missing_input")
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, "scripts/idle_power.py", "--out", folder, "--design", "designs/liard_ord.json",
               "--partition-netlist", "tests/cases/idle_absent.v", "--partition-db", "tests/cases/idle_absent.odb",
               "--top-netlist", "tests/cases/idle_absent.v", "--top-db", "tests/cases/idle_absent.odb",
               "--cell-models", folder, "--simulate", "false", "--layout", "false"]
    passed += check("missing_input", command, 1, "missing or empty input tests/cases/idle_absent.v", folder)

    total = len(cases) + 1
    print(f"{passed} passed, {total - passed} failed")
    sys.exit(0 if passed == total else 1)


def check(name, command, status, expected, folder):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(folder, "check.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    line = verdict[-1] if verdict else "(no verdict)"
    good = result.returncode == status and expected in line
    print(f"{'ok  ' if good else 'BAD '} idle_{name}: exit {result.returncode}, {line}")
    if not good:
        print(f"     expected exit {status} with '{expected}'")
    return good


if __name__ == "__main__":
    main()
