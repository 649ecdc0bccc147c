"""No control output unknown once every reset has been asserted and released."""

import argparse
import json
import os
import re
import subprocess
import sys

CONTROL = re.compile(r"(valid|credit|ready|allocated|resp)$|^status_")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the bench's top")
    parser.add_argument("--run", default="test=workload", help="the bench run, as the design file names it")
    parser.add_argument("--simulate", required=True, help="command that makes one run with waves")
    parser.add_argument("--start", action="append", required=True, help="four_state or random:SEED")
    parser.add_argument("--scope", action="append", required=True,
                        help="INSTANCE=MODULE below the bench's top, * allowed in INSTANCE; the first is the design")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def module_outputs(files, module):
    """Output ports of a module, read from its declaration."""
    for path in files:
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?\((.*?)\);", text, re.S)
        if found:
            outputs = re.findall(r"\boutput\b[^,]*?(\w+)\s*(?:,|$)", found.group(1), re.M)
            if not outputs:
                sys.exit(f"{module}: no outputs found in {path}")
            return outputs
    sys.exit(f"no module {module} in the design's files")


def plusargs_of(design, run):
    for entry in design["bench"]["plusargs"]:
        if entry.replace("+", " ").split() == run.split():
            return entry.split()
    sys.exit(f"the bench has no run {run}")


class Waves:
    """The values of chosen signals over a run, read from a VCD file."""

    def __init__(self, path, wanted):
        self.ids = {}
        self.changes = {}
        self.unit = "ticks"
        scope = []
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale" and len(words) >= 3:
                    self.unit = " ".join(words[1:words.index("$end")] if "$end" in words else words[1:])
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    name = ".".join(scope + [words[4]])
                    if wanted(name):
                        self.ids.setdefault(words[3], []).append(name)
                        self.changes[name] = []
                elif words[0] == "$enddefinitions":
                    break
            time = 0
            for line in file:
                head = line[0]
                if head == "#":
                    time = int(line[1:])
                elif head == "b" or head == "r":
                    value, code = line[1:].split()
                    names = self.ids.get(code)
                    if names:
                        for name in names:
                            self.changes[name].append((time, value.lower()))
                elif head in "01xXzZ":
                    names = self.ids.get(line[1:].strip())
                    if names:
                        for name in names:
                            self.changes[name].append((time, head.lower()))

    def release(self, name, level):
        """Time at which an active-low or active-high reset is first released after being asserted."""
        asserted = "0" if level == "low" else "1"
        seen = False
        for time, value in self.changes.get(name, []):
            if value == asserted:
                seen = True
            elif seen and value == ("1" if asserted == "0" else "0"):
                return time
        return None


def check_start(arguments, design, start, outputs):
    folder = os.path.join(arguments.out, start.replace(":", "_"))
    os.makedirs(folder, exist_ok=True)
    for stale in ("run.log", "waves.vcd", "errors.txt"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    bench = design["bench"]
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as file:
        for directory in design["inc"] + bench["inc"]:
            file.write(f"+incdir+{directory}\n")
        file.write("\n".join(design["files"] + bench["files"]) + "\n")
    period = design["clocks"][0]["period_ns"]
    command = arguments.simulate.split() + [folder, start, file_list, bench["top"], design["top"]]
    command += plusargs_of(design, arguments.run) + [f"+period_ns={period}"]
    status = subprocess.call(command)

    log = os.path.join(folder, "run.log")
    waves = os.path.join(folder, "waves.vcd")
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts or not os.path.exists(waves):
        print(f"{start}: the run ended without a verdict or waves (exit {status}), see {log}")
        return False
    failures = []
    if verdicts[-1] != "BENCH PASS":
        failures.append("the bench failed")

    # Signals: the resets at the top, and the control outputs of every scope
    top = bench["top"]
    resets = [design["reset"]] + design.get("more_resets", [])
    dut = arguments.scope[0].split("=")[0]
    reset_names = {f"{top}.{dut}.{reset['port']}": reset["active"] for reset in resets}
    patterns = []
    for entry in arguments.scope:
        instance, module = entry.split("=")
        for port in outputs[module]:
            if CONTROL.search(port):
                patterns.append(re.escape(f"{top}.{instance}.{port}").replace(r"\*", "[^.]*"))
    control = re.compile("(?:" + "|".join(patterns) + ")$")

    def wanted(name):
        return name in reset_names or control.match(name)

    recorded = Waves(waves, wanted)
    unit = recorded.unit
    armed = 0
    for name, level in reset_names.items():
        released = recorded.release(name, level)
        if released is None:
            print(f"{start}: {name} is never asserted and released, so nothing can be judged")
            return False
        armed = max(armed, released)

    checked = [name for name in recorded.changes if name not in reset_names]
    if not checked:
        print(f"{start}: no control output found in the waves")
        return False
    for name in sorted(checked):
        current = None
        for time, value in recorded.changes[name]:
            if time <= armed:
                current = (armed, value)
                continue
            if current and re.search("[xz]", current[1]):
                break
            current = (time, value)
        if current and re.search("[xz]", current[1]):
            failures.append(f"{name} is {current[1]} at {current[0]} x {unit}")

    # Failed assertions and $error count from the release on. Before it a random start
    # can hold the partitions' pipelined reset high for a few cycles.
    errors_path = os.path.join(folder, "errors.txt")
    early = 0
    if os.path.exists(errors_path):
        for line in open(errors_path):
            when, text = line.rstrip("\n").split(" ", 1)
            if when != "-" and int(when) <= armed:
                early += 1
            else:
                failures.append(f"error at {when} x {unit}: {text}")

    print(f"{start}: {len(checked)} control outputs followed from {armed} x {unit}, {lines[-1] if lines else ''}")
    if early:
        print(f"{start}: {early} failed assertions or errors before the resets were released, not judged")
    for text in failures[:40]:
        print(f"{start}: FAIL {text}")
    if len(failures) > 40:
        print(f"{start}: and {len(failures) - 40} more")
    if not failures:
        os.remove(waves)
    return not failures


def main():
    arguments = parse_args()
    with open(arguments.design) as file:
        design = json.load(file)
    files = design["files"]
    outputs = {}
    for entry in arguments.scope:
        module = entry.split("=")[1]
        outputs[module] = module_outputs(files, module)

    passed = 0
    for start in arguments.start:
        if check_start(arguments, design, start, outputs):
            passed += 1
    failed = len(arguments.start) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
