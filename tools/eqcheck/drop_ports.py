#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires.

With --tie PIN, the bits of every instance's PIN connection are tied to 0,
as the RTL ties the scan inputs of the tiles: with scan_en held at 0 a tile
reads its scan inputs nowhere, which the tile's own proof shows.
"""
import re
import sys


def tie_pins(text, pin):
    """Every .PIN({a, b, ...}) or .PIN(a) of an instance becomes constant 0."""
    def zeros(match):
        bits = [bit for bit in match.group(1).strip("{} \n").split(",") if bit.strip()]
        constant = ", ".join(["1'b0"] * len(bits))
        return "." + pin + "({" + constant + "})"
    return re.subn(r"\.%s\(\s*(\{[^}]*\}|[^(){}]+?)\s*\)" % re.escape(pin), zeros, text)


def main():
    args = sys.argv[1:]
    tied = []
    while len(args) >= 2 and args[0] == "--tie":
        tied.append(args[1])
        args = args[2:]
    if len(args) < 4:
        sys.exit("usage: drop_ports.py [--tie PIN]... NETLIST OUT TOP PORT...")
    source, target, top, ports = args[0], args[1], args[2], set(args[3:])
    text = open(source).read()
    for pin in tied:
        text, count = tie_pins(text, pin)
        if count == 0:
            sys.exit(f"drop_ports: no instance connects a pin {pin} in {source}")
        print(f"drop_ports: {count} connections of {pin} tied to 0")

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: {source} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # Declarations become wires, so the drivers stay connected
    turned = 0
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body, count=1)
        turned += count
    if turned != len(ports):
        sys.exit(f"drop_ports: output declarations of {' '.join(sorted(ports))} not all found")

    with open(target, "w") as out:
        out.write(text[:header.start()])
        out.write(f"module {top}({kept});")
        out.write(body)
        out.write(text[body_end:])


if __name__ == "__main__":
    main()
