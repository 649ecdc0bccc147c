"""Copy of a flat netlist with some output ports turned into inner wires."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as file:
        text = file.read()

    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port's drivers stay, now on a wire that nothing reads
    for port in ports:
        pattern = r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    with open(target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
