"""Scan shift of every chain of a laid-out netlist, against the level's chain report."""

import argparse
import glob
import os
import re
import resource
import subprocess
import sys
import time

BENCH = "tests/scan/ord_scan_tb.sv"
BENCH_TOP = "ord_scan_tb"
MEMORY_MODELS = ["model/fakeram7_64x256.v", "model/fakeregfile_64x64.v"]
CLOCKS = {"clk", "axi_clk"}
RESETS = {"rst_n", "axi_rst_n"}
VT_SUFFIX = re.compile(r"_(R|L|SL)$")

# A flop's output changes this long after its clock edge, so that no result depends on the
# order in which the simulator settles the zero-delay clock tree. The models' own delays
# sit in specify blocks, which the run leaves out.
CLOCK_TO_OUTPUT_NS = 0.05


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module name of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the level's scan_chains.rpt")
    parser.add_argument("--partition-netlist", action="append", default=[],
                        help="netlist of a black box that the level instantiates")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--simulate", default="tools/scan_sim.sh")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    return parser.parse_args()


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Chain number to total length, from the report's table."""
    lengths = {}
    with open(path) as file:
        rows = [line.split() for line in file if line.strip()]
    if not rows or rows[0][:1] != ["chain"]:
        fail(f"{path} has no chain table")
    for row in rows[1:]:
        if len(row) != 5 or not row[0].isdigit():
            fail(f"{path}: unreadable row {' '.join(row)}")
        if not row[4].isdigit():
            fail(f"{path}: chain {row[0]} has no total length ({row[4]})")
        lengths[int(row[0])] = int(row[4])
    return lengths


def module_text(text, name):
    found = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule", text, re.S | re.M)
    return found.group(0) if found else None


def read_ports(text, name, path):
    body = module_text(text, name)
    if body is None:
        fail(f"no module {name} in {path}")
    ports = []
    for direction, msb, lsb, port in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, port, width))
    return ports


def masters(text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))


def kit_models(platform):
    """Module and primitive texts of the kit's behavioural cell models."""
    folder = os.path.join(platform, "verilog", "stdcell")
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    paths.append(os.path.join(folder, "empty.v"))
    if len(paths) < 2 or not all(os.path.exists(path) for path in paths):
        fail(f"no cell models in {folder}")
    modules, primitives = {}, {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for found in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule", text, re.S | re.M):
            modules.setdefault(found.group(1), found.group(0))
        for found in re.finditer(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive", text, re.S | re.M):
            primitives.setdefault(found.group(1), found.group(0))
    return modules, list(primitives.values())


def write_cells(path, needed, platform):
    """The kit has models of the regular-Vt cells only. Low and super-low Vt cells share
    their function, so each takes the regular cell's model under its own name."""
    modules, primitives = kit_models(platform)
    lines = ["`timescale 1ns/10ps", ""] + primitives
    for master in sorted(needed):
        source = VT_SUFFIX.sub("_R", master)
        if source not in modules:
            fail(f"no model for cell {master}")
        text = re.sub(r"\bmodule\s+" + re.escape(source) + r"\b", "module " + master, modules[source], count=1)
        if "altos_dff (" in text:
            text = re.sub(r"\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\)",
                          rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2)", text)
        lines += ["`celldefine", text, "`endcelldefine", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def write_bench_setup(folder, level, ports, lengths):
    chains = len(lengths)
    order = [lengths[chain] for chain in range(chains)]
    with open(os.path.join(folder, "scan_chains.svh"), "w") as file:
        file.write(f"localparam int CHAINS = {chains};\n")
        file.write(f"localparam int LENGTHS [CHAINS] = '{{{', '.join(map(str, order))}}};\n")
        file.write(f"localparam bit INVERTING [CHAINS] = '{{{', '.join(str(length % 2) for length in order)}}};\n")

    connections = []
    for direction, port, width in ports:
        if port in CLOCKS:
            signal = "clock"
        elif port in RESETS:
            signal = "reset_n"
        elif port == "scan_en":
            signal = "scan_enable"
        elif port in ("scan_in", "scan_out"):
            signal = port
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{port}({signal})")
    with open(os.path.join(folder, "scan_dut.svh"), "w") as file:
        file.write(f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    args = parse_args()
    inputs = [args.netlist, args.report, BENCH, args.simulate] + args.partition_netlist + MEMORY_MODELS
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))

    lengths = read_report(args.report)
    with open(args.netlist) as file:
        text = file.read()
    ports = read_ports(text, args.level, args.netlist)
    widths = {port: width for _, port, width in ports}
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in widths:
            fail(f"{args.level} has no {port} port")
    if widths["scan_in"] != widths["scan_out"] or sorted(lengths) != list(range(widths["scan_in"])):
        fail(f"{args.report} lists chains {sorted(lengths)}, the netlist has {widths['scan_in']} scan inputs")

    # Cells of every netlist, less the modules that the netlists and models define
    defined = {args.level} | {os.path.basename(path)[:-2] for path in MEMORY_MODELS}
    needed = masters(text)
    for path in args.partition_netlist:
        with open(path) as file:
            partition = file.read()
        defined |= set(re.findall(r"^module\s+(\w+)", partition, re.M))
        needed |= masters(partition)
    needed -= defined | {"module", "input", "output", "inout", "wire", "assign"}

    os.makedirs(args.out, exist_ok=True)
    cells = os.path.join(args.out, "cells.v")
    write_cells(cells, needed, args.platform)
    write_bench_setup(args.out, args.level, ports, lengths)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as file:
        sources = [cells] + MEMORY_MODELS + args.partition_netlist + [args.netlist, BENCH]
        file.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    print(f"scan shift: {args.level}, {len(lengths)} chains, netlist {args.netlist}")
    log = os.path.join(args.out, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    start = time.time()
    status = subprocess.call([args.simulate, args.out, file_list, BENCH_TOP])
    seconds = time.time() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2

    if not os.path.exists(log):
        fail(f"the simulator wrote no {log} (status {status})")
    with open(log) as file:
        output = file.read()
    results = re.findall(r"^chain \d+: .*$", output, re.M)
    for line in results:
        print(line)
    print(f"run time {seconds:.0f} s, peak memory {peak:.1f} GB")

    passed = re.search(r"^SCAN SHIFT PASS: (\d+) chains", output, re.M)
    if status != 0 or not passed or int(passed.group(1)) != len(lengths) or len(results) != len(lengths):
        print("\n".join(line for line in output.splitlines()[-40:] if not line.startswith("chain ")))
        fail(f"{args.level}, simulator status {status}, log {log}")
    print(f"SCAN SHIFT PASS: {args.level}, {len(lengths)} chains")


if __name__ == "__main__":
    main()
