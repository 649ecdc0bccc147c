"""Copies of the reference and the netlist with some input pins of boxes tied low in both."""

import re
import sys


def instances(text, module):
    """Start and end of each instance body of a module."""
    for found in re.finditer(r"^\s*" + re.escape(module) + r"\s+(\S+)\s*\(", text, re.M):
        depth = 1
        position = found.end()
        while depth:
            character = text[position]
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        yield found.group(1), found.end(), position - 1


def connection(body, pin):
    """Start, end and expression of a named pin's connection."""
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
    if not found:
        return None
    depth = 1
    position = found.end()
    while depth:
        character = body[position]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    return found.start(), position, body[found.end():position - 1].strip()


def width(expression):
    """Bits of a bit-blasted concatenation or a plain part select."""
    if expression.startswith("{"):
        return len([item for item in expression[1:-1].split(",") if item.strip()])
    part = re.fullmatch(r"[^\[\]]+\[(\d+):(\d+)\]", expression)
    if part:
        return abs(int(part.group(1)) - int(part.group(2))) + 1
    if re.fullmatch(r"[^\[\]{}]+(\[\d+\])?", expression):
        return 1
    return None


def tie(text, module, pins, label):
    """Each pin of each instance of module to a constant 0, and the widths found."""
    widths = {}
    edits = []
    for name, start, end in instances(text, module):
        body = text[start:end]
        for pin in pins:
            found = connection(body, pin)
            if found is None:
                sys.exit(f"{label}: {name} has no pin {pin}")
            first, last, expression = found
            bits = width(expression)
            if bits is None:
                sys.exit(f"{label}: {name}.{pin}: width of '{expression}' not read")
            widths[(name, pin)] = bits
            edits.append((start + first, start + last, f".{pin}({bits}'b0)"))
    if not edits:
        sys.exit(f"{label}: no instance of {module}")
    for first, last, replacement in sorted(edits, reverse=True):
        text = text[:first] + replacement + text[last:]
    return text, widths


def main():
    reference_in, reference_out, netlist_in, netlist_out, module, *pins = sys.argv[1:]
    if not pins:
        sys.exit("no pins named")
    with open(reference_in) as file:
        reference, reference_widths = tie(file.read(), module, pins, reference_in)
    with open(netlist_in) as file:
        netlist, netlist_widths = tie(file.read(), module, pins, netlist_in)
    if reference_widths != netlist_widths:
        sys.exit(f"pins differ between the reference and the netlist: {reference_widths} {netlist_widths}")
    with open(reference_out, "w") as file:
        file.write(reference)
    with open(netlist_out, "w") as file:
        file.write(netlist)
    for (name, pin), bits in sorted(netlist_widths.items()):
        print(f"tied low in both: {name}.{pin} ({bits} bits)")


if __name__ == "__main__":
    main()
