#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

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
