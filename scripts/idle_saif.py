"""Activity files: the simulator's nets of a level, spread onto the pins of its cells."""

import re

ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\).*)\)$")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$")


class ActivityError(Exception):
    pass


def plain(name):
    """A name as the netlist means it: no escapes, bus bits as name[i]."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_instances(path):
    """(cell, instance, [(pin, net)]) of every instance in a flat netlist, bus pins by bit."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"\\\S+", lambda found: found.group(0).replace(";", "\0"), text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ActivityError(f"{path}: {len(modules)} modules, where a flat netlist has one")
    instances = []
    for statement in text.split(");", 1)[1].split(";"):
        statement = statement.replace("\0", ";").strip()
        if not statement or statement.split()[0] in KEYWORDS or statement.startswith("endmodule"):
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise ActivityError(f"{path}: unreadable statement: {statement[:80]}")
        pins = []
        for pin, net in PIN.findall(found.group(3)):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                pins += [(f"{pin}[{index}]", plain(bit)) for index, bit in enumerate(reversed(bits))]
            elif net:
                pins.append((pin, plain(net)))
        instances.append((plain(found.group(1)), plain(found.group(2)), pins))
    return instances


def read_saif(path, scopes):
    """Time unit, length and the nets directly in each of the given instances."""
    wanted = {tuple(scope.split("/")): scope for scope in scopes}
    nets = {scope: {} for scope in scopes}
    stack = []
    current = None
    duration = None
    timescale = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                timescale = line[len("(TIMESCALE"):].rstrip(")").strip()
            elif line.startswith("(INSTANCE"):
                stack.append(plain(line.split(None, 1)[1]))
                current = wanted.get(tuple(stack))
            elif line in ("(NET", "(PORT"):
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
                    current = wanted.get(tuple(name for name in stack if name is not None))
            elif current and stack and stack[-1] is None and line.startswith("("):
                found = ENTRY.match(line)
                if not found:
                    raise ActivityError(f"{path}:{number}: unexpected entry: {line[:80]}")
                nets[current][plain(found.group(1))] = found.group(2)
    if duration is None or timescale is None:
        raise ActivityError(f"{path}: no DURATION or TIMESCALE")
    for scope, found in nets.items():
        if not found:
            raise ActivityError(f"{path}: no nets under {scope}")
    return timescale, duration, nets


def toggles(entry):
    return int(re.search(r"\(TC (\d+)\)", entry).group(1))


def unknown_time(entry):
    return int(re.search(r"\(TX (\d+)\)", entry).group(1))


def high_time(entry):
    return int(re.search(r"\(T1 (\d+)\)", entry).group(1))


def write_pins(path, scope, nets, instances, timescale, duration):
    """A SAIF with an entry for every pin of the level's cells, from the net on it."""
    missing = sorted({net for _, _, pins in instances for _, net in pins
                      if net not in nets and not CONSTANT.match(net)})
    if missing:
        raise ActivityError(f"{len(missing)} nets have no activity under {scope}, such as {' '.join(missing[:5])}")
    names = scope.split("/")
    count = 0
    with open(path, "w") as file:
        file.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        file.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for name in names:
            file.write(f"(INSTANCE {saif_name(name)}\n")
        file.write("(NET\n")
        for net, entry in nets.items():
            file.write(f"({saif_name(net)} {entry})\n")
        file.write(")\n")
        for _, instance, pins in instances:
            known = [(pin, nets[net]) for pin, net in pins if net in nets]
            if known:
                file.write(f"(INSTANCE {saif_name(instance)}\n(PORT\n")
                file.writelines(f"({saif_name(pin)} {entry})\n" for pin, entry in known)
                file.write(")\n)\n")
                count += len(known)
        file.write(")\n" * (len(names) + 1))
    return count
