"""Writes a copy of a laid-out netlist with one scan chain fault, for the scan shift test to catch."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASSING = re.compile(r"^(BUF|HB|INV)")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", required=True, choices=["skip", "cross"],
                        help="skip: the link around one flop; cross: two chains swap their tails")
    parser.add_argument("--chain", type=int, action="append", required=True,
                        help="chain to break; cross takes two")
    parser.add_argument("--position", type=int, default=100, help="flop number along the chain")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


class Netlist:
    def __init__(self, text):
        self.text = text
        self.spans = {}
        self.pins = {}
        self.loads = {}
        for found in INSTANCE.finditer(text):
            master, name = found.group(1), found.group(2).strip()
            pins = dict((pin, net.strip()) for pin, net in PIN.findall(found.group(3)))
            self.spans[name] = found.span()
            self.pins[name] = (master, pins)
            for pin, net in pins.items():
                if master.startswith("SDFH") and pin == "SI" or PASSING.match(master) and pin == "A":
                    self.loads.setdefault(net, []).append(name)

    def next_flop(self, net, end):
        """The flop whose SI the net reaches through buffers and inverters, or None at the end."""
        found, seen, nets = [], set(), [net]
        while nets:
            net = nets.pop()
            if net == end:
                found.append(None)
            for name in self.loads.get(net, []):
                master, pins = self.pins[name]
                if master.startswith("SDFH"):
                    found.append(name)
                elif name not in seen:
                    seen.add(name)
                    nets.append(pins["Y"])
        if len(found) != 1:
            sys.exit(f"net {net}: {len(found)} next stages, expected one")
        return found[0]

    def chain(self, number):
        flops, net = [], f"scan_in[{number}]"
        while True:
            flop = self.next_flop(net, f"scan_out[{number}]")
            if flop is None:
                return flops
            flops.append(flop)
            net = self.pins[flop][1]["QN"]

    def set_shift_input(self, edits, flop, net):
        start, end = self.spans[flop]
        edits.append((start, end, re.sub(r"\.SI\([^()]*\)", f".SI({net})", self.text[start:end])))


def main():
    args = parse_args()
    with open(args.netlist) as file:
        netlist = Netlist(file.read())
    chains = [netlist.chain(number) for number in args.chain]
    for number, flops in zip(args.chain, chains):
        if args.position + 1 >= len(flops):
            sys.exit(f"chain {number} has only {len(flops)} flops")

    # Each edit changes the SI connection of one flop
    edits = []
    if args.mode == "skip":
        flops = chains[0]
        bypassed = flops[args.position]
        netlist.set_shift_input(edits, flops[args.position + 1], netlist.pins[bypassed][1]["SI"])
        print(f"chain {args.chain[0]}: {bypassed} left out, length {len(flops) - 1}")
    else:
        if len(chains) != 2:
            sys.exit("cross takes two chains")
        first, second = (flops[args.position] for flops in chains)
        netlist.set_shift_input(edits, first, netlist.pins[second][1]["SI"])
        netlist.set_shift_input(edits, second, netlist.pins[first][1]["SI"])
        print(f"chains {args.chain[0]} and {args.chain[1]} cross at flop {args.position} ({first}, {second})")

    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
