# Writes designs/liard_ord.json and designs/ord_channel.json from rtl/ and tb/bench.f
import json, os, re, glob, sys
root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
os.chdir(root)
rtl = sorted(glob.glob("rtl/*.sv"))
defs = {}
for f in rtl:
    for m in re.findall(r"^\s*module\s+(\w+)", open(f).read(), re.M):
        defs[m] = f
def uses(f):
    text = re.sub(r"//.*", "", open(f).read())
    return {m for m in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M) if m in defs and defs[m] != f}
def closure(top):
    seen, todo = set(), [defs[top]]
    while todo:
        f = todo.pop()
        if f in seen: continue
        seen.add(f)
        todo += [defs[m] for m in uses(f)]
    return seen
pkg = "rtl/ord_pkg.sv"
def ordered(files):
    # package first, then leaves before their users
    out = [pkg] if pkg in files else []
    rest = sorted(files - {pkg})
    placed = set(out)
    while rest:
        for f in rest:
            if all(defs[m] in placed for m in uses(f)):
                out.append(f); placed.add(f); rest.remove(f); break
        else:
            out += rest; break
    return out
top_files = ordered(closure("liard_ord") | {pkg}) if "liard_ord" in defs else [pkg]
channel_files = ordered(closure("ord_channel") | {pkg}) if "ord_channel" in defs else [pkg]
unused = sorted(set(rtl) - set(top_files))
if unused: print("not reached from liard_ord:", unused, file=sys.stderr)
bench_list = []
if os.path.exists("tb/bench.f"):
    for line in open("tb/bench.f"):
        line = line.split("//")[0].split("#")[0].strip()
        if line and not line.startswith(("-", "+", "rtl/")):
            bench_list.append(os.path.relpath(os.path.join(root, line), root) if not line.startswith("/") else os.path.relpath(line, root))
else:
    bench_list = sorted(glob.glob("tb/*.sv"))
for extra in ["model/ord_ref_model.sv"]:
    if extra not in bench_list: bench_list.append(extra)
macro_models = ["model/fakeram7_64x256.v", "model/fakeregfile_64x64.v"]
with_models = False
plusargs = ["+test=workload", "+test=park_forward", "+test=fence", "+test=exhaustion", "+test=reclaim", "+test=errors",
            "+test=review_cases", "+test=registers", "+test=reset_core", "+test=reset_axi", "+test=reset_both +seed=1", "+test=reset_both +seed=7"]
def design(top, files, clocks, bench_files, instance=None, sdc=None, config=None, more_resets=None, goal=None, blocks=()):
    bench = {"top": "liard_ord_tb", "files": bench_files + (macro_models if with_models else []), "inc": [], "plusargs": plusargs}
    if instance: bench["instance"] = instance
    d = {"top": top, "files": files, "inc": [], "clocks": clocks,
         "reset": {"port": "rst_n", "active": "low", "sync": True}}
    if more_resets: d["more_resets"] = more_resets
    d.update({"bench": bench, "spec": "doc/plan.rst", "model": "model/ord_ref_model.sv",
              "macros": ["fakeram7_64x256", "fakeregfile_64x64"] + list(blocks), "platform": "asap7",
              "flow": {"config": config, "sdc": sdc}, "goal": goal, "lineage": {"kind": "own", "documents": []}})
    return d
clk = {"port": "clk", "period_ns": 0.9, "target_ns": 0.9}
axi = {"port": "axi_clk", "period_ns": 1.8, "target_ns": 1.8}
top = design("liard_ord", top_files, [clk, axi], bench_list, sdc=["constraints/liard_ord_func.sdc"],
             config="flow/liard_ord.cfg.tcl", more_resets=[{"port": "axi_rst_n", "active": "low", "sync": True}],
             goal={"figure": "bench_forward_latency_cycles", "claimed": None}, blocks=["ord_channel"])
rest = [f for f in top_files if f not in channel_files]
channel = design("ord_channel", channel_files, [clk], rest + bench_list, instance="dut.u_channel_0",
                 sdc=["constraints/ord_channel_func.sdc"], config="flow/ord_channel.cfg.tcl",
                 goal={"figure": "period_ns", "claimed": None})
def compact(value, indent, lead=0):
    flat = json.dumps(value)
    if len(flat) + indent + lead <= 100 or not isinstance(value, (dict, list)):
        return flat
    pad = " " * (indent + 2)
    if isinstance(value, list):
        return "[\n" + ",\n".join(pad + compact(v, indent + 2) for v in value) + "\n" + " " * indent + "]"
    return "{\n" + ",\n".join(pad + json.dumps(k) + ": " + compact(v, indent + 2, len(k) + 4) for k, v in value.items()) + "\n" + " " * indent + "}"
def dump(d, path):
    open(path, "w").write(compact(d, 0) + "\n")
dump(top, "designs/liard_ord.json")
dump(channel, "designs/ord_channel.json")
print("top", len(top_files), "channel", len(channel_files), "bench", len(bench_list))
