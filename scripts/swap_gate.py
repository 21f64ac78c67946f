#!/usr/bin/env python3
"""Copy a netlist with one gate changed to another function, for a check that must fail."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default="AND2x2", help="cell to replace, without the library suffix")
parser.add_argument("--to", default="OR2x2", help="cell with the same pins and another function")
parser.add_argument("--index", type=int, default=0, help="which instance, in file order")
args = parser.parse_args()

pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(_ASAP7_75t_[A-Z]+)(\s+)(\S+)")
seen = 0
swapped = None
lines = []
with open(args.netlist) as netlist:
    for line in netlist:
        match = pattern.match(line)
        if match and swapped is None:
            if seen == args.index:
                swapped = (match.group(4), args.cell + match.group(2), args.to + match.group(2))
                line = match.group(1) + args.to + match.group(2) + line[match.end(2):]
            seen += 1
        lines.append(line)

if swapped is None:
    sys.exit(f"swap_gate: no instance {args.index} of {args.cell} in {args.netlist}")

with open(args.output, "w") as output:
    output.writelines(lines)
print(f"swap_gate: {swapped[0]} changed from {swapped[1]} to {swapped[2]}")
