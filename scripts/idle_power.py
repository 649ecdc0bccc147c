"""Standard-cell power with the clock running and no traffic, against full load, from the workload run."""

import argparse
import glob
import json
import os
import re
import resource
import subprocess
import sys
import time

import idle_saif

FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
WINDOWS = ("load", "idle")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
UNKNOWN_LIMIT = 10.0


class Failure(Exception):
    pass


def figures(path):
    """The two windows, in ns, from the bench's FIGURE lines."""
    try:
        with open(path) as file:
            found = dict(re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", file.read(), re.M))
    except OSError as error:
        raise Failure(f"bench log {path}: {error.strerror}")
    missing = [name for name in FIGURES if name not in found]
    if missing:
        raise Failure(f"bench log {path} lacks FIGURE {' '.join(missing)}")
    values = {name: int(found[name]) for name in FIGURES}
    if not values["load_start_ns"] < values["load_end_ns"] <= values["idle_start_ns"] < values["idle_end_ns"]:
        raise Failure(f"windows out of order in {path}: {values}")
    return {"load": (values["load_start_ns"], values["load_end_ns"]),
            "idle": (values["idle_start_ns"], values["idle_end_ns"])}


class Steps:
    """Commands of a run, each timed, with its log."""

    def __init__(self):
        self.times = []

    def run(self, label, command, log, shell=False, env=None):
        start = time.time()
        with open(log, "w") as file:
            status = subprocess.run(command, shell=shell, stdout=file, stderr=subprocess.STDOUT,
                                    env={**os.environ, **(env or {})}).returncode
        self.note(label, start)
        if status != 0:
            with open(log) as file:
                tail = file.readlines()[-15:]
            raise Failure(f"{label} exited with {status}, {log}:\n" + "".join(tail).rstrip())

    def note(self, label, start):
        self.times.append((label, time.time() - start))
        print(f"{label}: {self.times[-1][1]:.1f} s", flush=True)


def cell_models(folder, output):
    """Models of the L and SL cells, renamed from the kit's R models, which share their logic."""
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(folder, "empty.v")]
    blocks = []
    for path in sources:
        with open(path) as file:
            blocks += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", file.read(), re.M | re.S)
    if len(blocks) < 100:
        raise Failure(f"only {len(blocks)} cell models in {folder}")

    # The tables (UDPs) stay in the kit's file, which the run reads as well.
    with open(output, "w") as file:
        file.write("`timescale 1ns/10ps\n`celldefine\n")
        for tag in ("L", "SL"):
            for block in blocks:
                file.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", block) + "\n\n")
        file.write("`endcelldefine\n")
    return sources


def defined_modules(path):
    with open(path) as file:
        return set(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))


def file_list(design, netlists, libraries, output):
    """The bench with the netlists in place of the RTL modules that they implement."""
    replaced = set()
    for netlist in netlists:
        replaced |= defined_modules(netlist)
    sources = [path for path in design["files"] if not defined_modules(path) & replaced]
    with open(output, "w") as file:
        for library in libraries:
            file.write(f"-v {library}\n")
        for path in sources + design["bench"]["files"] + netlists:
            file.write(path + "\n")


def input_ports(netlist):
    with open(netlist) as file:
        text = file.read()
    ports = []
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def check_windows(nets, windows, durations, clocks, valid_inputs):
    """The clock runs through both windows, and no valid input is raised in the idle one."""
    for window in WINDOWS:
        start, end = windows[window]
        if abs(durations[window] - 1000 * (end - start)) > 1000:
            raise Failure(f"{window} activity spans {durations[window]} ps, the window {1000 * (end - start)} ps")
        for clock in clocks:
            expected = 2 * durations[window] / (1000 * clock["period_ns"])
            counted = idle_saif.toggles(nets[window][clock["port"]])
            if counted < expected - 2:
                raise Failure(f"{clock['port']} toggles {counted} times in the {window} window, {expected:.0f} expected")
    raised = [port for port in valid_inputs if idle_saif.high_time(nets["idle"][port]) > 0]
    if raised:
        raise Failure(f"inputs raised in the idle window: {' '.join(raised[:8])}")
    if not any(idle_saif.toggles(nets["load"][port]) for port in valid_inputs):
        raise Failure("no valid input moves in the load window")


def analyse(args, steps):
    out = args.out
    with open(args.design) as file:
        design = json.load(file)
    partition = args.partition
    netlists = [args.partition_netlist, args.top_netlist]
    inputs = netlists + [args.partition_db, args.top_db]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"missing or empty input {path}")
    stamps = [(os.path.getmtime(path), os.path.getsize(path)) for path in inputs]
    bench_top = design["bench"]["top"]
    plusargs = next((entry.split() for entry in design["bench"]["plusargs"]
                     if entry.replace("+", " ").split() == args.run.split()), None)
    if plusargs is None:
        raise Failure(f"the bench has no run {args.run}")

    # Gate-level bench
    start = time.time()
    models = os.path.join(out, "cells_l_sl.v")
    libraries = cell_models(args.cell_models, models) + [models]
    file_list(design, netlists, libraries, os.path.join(out, "gate.f"))
    steps.note("file list and cell models", start)
    steps.run("full gate-level run", [args.simulate, "full", f"{out}/bench.log", f"{out}/gate.f", bench_top] + plusargs,
              f"{out}/bench_run.log")
    windows = figures(f"{out}/bench.log")
    for window in WINDOWS:
        start_ns, end_ns = windows[window]
        steps.run(f"{window} window run", [args.simulate, "window", f"{out}/{window}.log", f"{out}/gate.f", bench_top,
                  f"{bench_top}.dut", str(1000 * start_ns), str(1000 * end_ns), f"{out}/{window}.saif"] + plusargs,
                  f"{out}/{window}_run.log")

    # Pin activity of each level
    start = time.time()
    top_instances = idle_saif.read_instances(args.top_netlist)
    copies = sorted(instance for cell, instance, _ in top_instances if cell == partition)
    if not copies:
        raise Failure(f"{args.top_netlist} places no {partition}")
    partition_instances = idle_saif.read_instances(args.partition_netlist)
    top_scope = f"{bench_top}/dut"
    scopes = [top_scope] + [f"{top_scope}/{copy}" for copy in copies]
    nets = {}
    durations = {}
    unknown = {}
    readings = {"top": [], "partition": []}
    for window in WINDOWS:
        try:
            timescale, durations[window], found = idle_saif.read_saif(f"{out}/{window}.saif", scopes)
            if timescale != "1 ps":
                raise Failure(f"{window}.saif counts in {timescale}, not 1 ps")
            nets[window] = found[top_scope]
            for scope in scopes:
                label = scope[len(top_scope) + 1:] or "top"
                unknown.setdefault(label, {})[window] = [
                    sum(idle_saif.unknown_time(entry) >= durations[window] for entry in found[scope].values()),
                    len(found[scope])]
            idle_saif.write_pins(f"{out}/{window}_top.saif", top_scope, found[top_scope], top_instances,
                                 timescale, durations[window])
            readings["top"].append((f"top_{window}", top_scope, f"{out}/{window}_top.saif"))
            for copy in copies:
                scope = f"{top_scope}/{copy}"
                idle_saif.write_pins(f"{out}/{window}_{copy}.saif", scope, found[scope], partition_instances,
                                     timescale, durations[window])
                readings["partition"].append((f"{copy}_{window}", scope, f"{out}/{window}_{copy}.saif"))
        except idle_saif.ActivityError as error:
            raise Failure(str(error))
    valid_inputs = [port for port in input_ports(args.top_netlist) if re.search(r"valid(\[\d+\])?$", port)]
    check_windows(nets, windows, durations, design["clocks"], valid_inputs)
    steps.note("pin activity files", start)

    # Power, one session a level
    for level, stage, wires, key in ((partition, args.partition_db, "extract", "partition"),
                                     (design["top"], args.top_db, args.top_wires, "top")):
        environment = {"LEVEL": level, "STAGE_INPUT": stage, "CORNER": args.corner, "PARASITICS": wires,
                       "POWER_OUT": out, "POWER_READS": " ".join(" ".join(reading) for reading in readings[key])}
        steps.run(f"power of {level}", f"{args.layout} scripts/idle_power.tcl", f"{out}/power_{level}.log",
                  shell=True, env=environment)

    # A layout rebuilt during the run would pair one netlist's activity with another's cells.
    changed = [path for path, stamp in zip(inputs, stamps) if (os.path.getmtime(path), os.path.getsize(path)) != stamp]
    if changed:
        raise Failure(f"inputs changed during the run: {' '.join(changed)}")

    manifest = {
        "corner": args.corner,
        "run": args.run,
        "top": {"level": design["top"], "netlist": args.top_netlist, "wires": args.top_wires},
        "partition": {"level": partition, "netlist": args.partition_netlist, "wires": "extract",
                      "copies": copies},
        "unknown_nets": unknown,
        "times": steps.times,
        "peak_memory_mb": resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss // 1024,
    }
    with open(f"{out}/manifest.json", "w") as file:
        json.dump(manifest, file, indent=1)


def reading(out, name):
    """Standard-cell and macro power of one reading, in W, from its reports."""
    paths = {kind: f"{out}/{name}.{kind}" for kind in ("groups.json", "macros.json", "annotation.rpt")}
    for path in paths.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"missing report {path}")
    with open(paths["annotation.rpt"]) as file:
        found = re.search(r"^unannotated\s+(\d+)", file.read(), re.M)
    if not found:
        raise Failure(f"{paths['annotation.rpt']} gives no count of unannotated pins")
    if int(found.group(1)) > 0:
        raise Failure(f"{name}: {found.group(1)} pins without activity of their own ({paths['annotation.rpt']})")
    try:
        with open(paths["groups.json"]) as file:
            groups = json.load(file)
        with open(paths["macros.json"]) as file:
            macros = {entry["name"]: entry["total"] for entry in json.load(file)}
        cells = sum(groups[group]["total"] for group in CELL_GROUPS)
        macro_group = groups["Macro"]["total"]
        pads = groups["Pad"]["total"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{name}: unreadable power report ({error})")

    # The cells' figure is the groups', so the macros must be all of the Macro group.
    if abs(macro_group - sum(macros.values())) > 1e-6 + 1e-4 * macro_group or pads != 0:
        raise Failure(f"{name}: Macro group {macro_group:.6g} W, listed macros {sum(macros.values()):.6g} W, "
                      f"pads {pads:.6g} W")
    return cells, macros, [groups[group]["total"] for group in CELL_GROUPS]


def judge(out, limit):
    manifest_path = f"{out}/manifest.json"
    try:
        with open(manifest_path) as file:
            manifest = json.load(file)
    except (OSError, ValueError) as error:
        raise Failure(f"manifest {manifest_path}: {error}")
    windows = figures(f"{out}/bench.log")
    top = manifest["top"]
    partition = manifest["partition"]
    if not partition["copies"]:
        raise Failure("no partition copies in the manifest")

    # Nets that stay X through a window count no toggles, so a level with many is not measured.
    if "unknown_nets" not in manifest:
        raise Failure(f"{manifest_path} gives no count of unknown nets")
    unknown_lines = []
    for label, counts in sorted(manifest["unknown_nets"].items()):
        for window in WINDOWS:
            count, total = counts[window]
            share = 100.0 * count / total
            unknown_lines.append(f"  {label:<14} {window:<5} {count:>7} of {total:>7} nets ({share:.1f}%)")
            if share > UNKNOWN_LIMIT:
                raise Failure(f"{label}: {count} of {total} nets unknown (X) through the {window} window, "
                              f"more than {UNKNOWN_LIMIT:g}%")

    rows = []
    idle_groups = []
    macro_rows = []
    die = {window: 0.0 for window in WINDOWS}
    for level, label, prefix in [(partition["level"], copy, copy) for copy in partition["copies"]] + \
                                [(top["level"], "own cells", "top")]:
        power = {}
        for window in WINDOWS:
            power[window], macros, groups = reading(out, f"{prefix}_{window}")
            die[window] += power[window]
            for name, total in macros.items():
                if name not in partition["copies"]:
                    macro_rows.append((f"{prefix}/{name}" if prefix != "top" else name, window, total))
        rows.append((f"{level} {label}", power["load"], power["idle"]))
        idle_groups.append((f"{level} {label}", groups))
    rows.append(("whole die", die["load"], die["idle"]))

    lines = [f"Idle and full-load power of the standard cells, {manifest['run']}, {manifest['corner']} corner",
             f"load window {windows['load'][0]} to {windows['load'][1]} ns, idle window {windows['idle'][0]} "
             f"to {windows['idle'][1]} ns",
             f"{partition['level']}: {partition['netlist']} ({partition['wires']} wires), "
             f"{len(partition['copies'])} copies",
             f"{top['level']}: {top['netlist']} ({top['wires']} wires)", "",
             f"{'cells':<28} {'load mW':>9} {'idle mW':>9} {'idle/load':>10}"]
    for label, load, idle in rows:
        lines.append(f"{label:<28} {1000 * load:>9.3f} {1000 * idle:>9.3f} {100 * idle / load:>9.1f}%")

    lines += ["", f"{'idle, by group (mW)':<28}" + "".join(f"{group:>14}" for group in CELL_GROUPS)]
    for label, groups in idle_groups:
        lines.append(f"{label:<28}" + "".join(f"{1000 * total:>14.3f}" for total in groups))
    lines += ["", "Nets unknown (X) through a whole window, so without toggles:"] + unknown_lines
    lines += ["", "Macros, left out (mW, load / idle):"]
    by_name = {}
    for name, window, total in macro_rows:
        by_name.setdefault(name, {})[window] = total
    for name, power in sorted(by_name.items()):
        lines.append(f"  {name:<60} {1000 * power.get('load', 0):8.3f} / {1000 * power.get('idle', 0):8.3f}")
    if manifest.get("times"):
        lines += ["", "Run times:"] + [f"  {label:<28} {seconds:7.1f} s" for label, seconds in manifest["times"]]
        lines.append(f"  peak memory of one step      {manifest.get('peak_memory_mb', 0)} MB")

    ratio = 100 * die["idle"] / die["load"]
    verdict = "PASS" if ratio <= limit else "FAIL"
    lines += ["", f"{verdict} idle/load power of the whole die's standard cells: {ratio:.1f}% against at most {limit:g}%"]
    report = "\n".join(lines)
    print(report)
    with open(f"{out}/idle_power.rpt", "w") as file:
        file.write(report + "\n")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=15.0, help="most idle power allowed, in percent of full load")
    parser.add_argument("--from-reports", action="store_true", help="judge the reports already in --out")
    parser.add_argument("--design", help="the top's design file")
    parser.add_argument("--run", default="test=workload")
    parser.add_argument("--partition", default="ord_channel")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-db")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-db")
    parser.add_argument("--top-wires", choices=("extract", "placement"), default="extract")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--cell-models", help="the kit's simulation models of the standard cells")
    parser.add_argument("--simulate", help="command for one gate-level run")
    parser.add_argument("--layout", help="command that runs a layout tool script")
    args = parser.parse_args()

    try:
        if not args.from_reports:
            needed = ("design", "partition_netlist", "partition_db", "top_netlist", "top_db", "cell_models",
                      "simulate", "layout")
            absent = [name for name in needed if not getattr(args, name)]
            if absent:
                raise Failure("missing options: " + " ".join("--" + name.replace("_", "-") for name in absent))
            os.makedirs(args.out, exist_ok=True)
            for pattern in ("*.saif", "*.json", "*.rpt", "*.log", "*.status", "*.f", "*.v"):
                for path in glob.glob(os.path.join(args.out, pattern)):
                    os.remove(path)
            analyse(args, Steps())
        passed = judge(args.out, args.limit)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
