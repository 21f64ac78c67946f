#!/usr/bin/env python3
"""Scan chain table and simulation netlist for the scan shift testbench."""
import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"QN", "Q", "Y", "H", "L", "GCLK", "CON", "SN"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
BIT = re.compile(r"\\\S+|[^,\s{}]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
CONSTANT = re.compile(r"\d*'[bh][01]")


class Module:
    def __init__(self, name, body):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.drivers = {}
        self.aliases = {}
        self.instances = []
        self.flops = {"scan": 0, "plain": 0, "latch": 0}

        for direction, msb, lsb, names in PORT.findall(body):
            for port in (name.strip() for name in names.split(",")):
                bits = [port] if msb == "" else [
                    f"{port}[{bit}]" for bit in range(max(int(msb), int(lsb)), min(int(msb), int(lsb)) - 1, -1)]
                if msb != "":
                    self.widths[port] = (int(msb), int(lsb))
                (self.inputs if direction == "input" else self.outputs).update(bits)

        for master, name, text in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, net in PIN.findall(text):
                if net.startswith("{"):
                    pins[pin] = [bit.strip() for bit in BIT.findall(net[1:-1])]
                else:
                    pins[pin] = net.strip()
            self.instances.append((master, name, pins))
            if master.startswith("SDF"):
                self.flops["scan"] += 1
            elif master.startswith("DFF"):
                self.flops["plain"] += 1
            elif master.startswith(("DHL", "DLL")):
                self.flops["latch"] += 1

        for target, source in ASSIGN.findall(body):
            self.aliases[target.strip()] = source.strip()

    def link(self, modules):
        """Output nets of cells, and of blocks by their port directions."""
        for master, name, pins in self.instances:
            block = modules.get(master)
            for pin, net in pins.items():
                if block is None:
                    if pin in OUTPUT_PINS and net:
                        self.drivers[net] = (master, name, pins, pin)
                    continue
                if isinstance(net, list):
                    msb, lsb = block.widths[pin]
                    step = -1 if msb >= lsb else 1
                    bits = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                    pairs = zip(bits, net)
                else:
                    pairs = [(pin if pin not in block.widths else f"{pin}[{block.widths[pin][1]}]", net)]
                for port, bit_net in pairs:
                    if port in block.outputs and bit_net:
                        self.drivers[bit_net] = (master, name, pins, port)

    def input_net(self, pins, port, modules, master):
        """Net on one bit of a block's input port."""
        name, _, bit = port.partition("[")
        net = pins.get(name, "")
        if isinstance(net, list):
            msb, lsb = modules[master].widths[name]
            index = msb - int(bit[:-1]) if msb >= lsb else int(bit[:-1]) - msb
            return net[index] if 0 <= index < len(net) else ""
        return net


def read_modules(paths):
    modules = {}
    for path in paths:
        for name, _, body in MODULE.findall(path.read_text()):
            modules[name] = Module(name, body)
    for module in modules.values():
        module.link(modules)
    return modules


def scan_flops(module, modules, kind):
    count = module.flops[kind]
    for master, _, _ in module.instances:
        if master in modules:
            count += scan_flops(modules[master], modules, kind)
    return count


class Segment:
    def __init__(self):
        self.length = 0
        self.inverts = 0
        self.latches = []
        self.blocks = []


def trace(module, modules, net, segment, limit, path=""):
    """Walk back from a net to an input port of the module; returns the port
    or a description of what ended the walk."""
    visited = set()
    while True:
        seen = 0
        while net in module.aliases and seen < 8:
            net = module.aliases[net]
            seen += 1
        if net in module.inputs:
            return net, True
        if CONSTANT.fullmatch(net):
            return f"the constant {net}", False
        if net not in module.drivers:
            return f"the undriven net {path}{net}", False
        master, name, pins, pin = module.drivers[net]
        if name in visited or segment.length > limit:
            return "a loop", False
        visited.add(name)
        if master in modules:
            inner = Segment()
            start, ok = trace(modules[master], modules, pin, inner, limit, f"{path}{name}/")
            segment.length += inner.length
            segment.inverts ^= inner.inverts
            segment.latches += inner.latches
            segment.blocks.insert(0, (f"{path}{name}", start, pin, inner.length))
            if not ok:
                return start, False
            net = module.input_net(pins, start, modules, master)
        elif master.startswith("SDF"):
            segment.length += 1
            segment.inverts ^= 1
            net = pins.get("SI", "")
        elif master.startswith("DLL"):
            # Open while the clock is low: it adds no cycle between two flops
            # of the rising edge
            segment.latches.append(f"{path}{name}")
            net = pins.get("D", "")
        elif master.startswith(("INV", "CKINV")):
            # Repair may use the kit's clock inverters on data nets too
            segment.inverts ^= 1
            net = pins.get("A", "")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        else:
            return f"{master} {path}{name}", False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="netlist of the level, with its top module first")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", type=Path, action="append", default=[],
                        help="netlist of a block instantiated in the level")
    args = parser.parse_args()

    top_name = MODULE.search(args.netlist.read_text())
    if top_name is None:
        sys.exit(f"scan_shift: no module in {args.netlist}")
    modules = read_modules([args.netlist] + args.block)
    top = modules[top_name.group(1)]
    scan_count = scan_flops(top, modules, "scan")
    if scan_count == 0:
        sys.exit(f"scan_shift: no scan flops in {args.netlist}")

    lengths = []
    inverts = []
    latches = []
    starts = []
    blocks = []
    block_chains = []
    lines = []
    for chain in range(args.chains):
        segment = Segment()
        start, _ = trace(top, modules, f"scan_out[{chain}]", segment, scan_count)
        lengths.append(segment.length)
        inverts.append(segment.inverts)
        latches.append(len(segment.latches))
        starts.append(1 if start == f"scan_in[{chain}]" else 0)
        # A block's chain enters and leaves on the same bit of its scan ports
        if len(segment.blocks) == 1:
            name, entry, exit, _ = segment.blocks[0]
            blocks.append(name)
            same = entry.partition("[")[2] == exit.partition("[")[2] != ""
            block_chains.append(int(exit.partition("[")[2][:-1]) if same else -1)
        else:
            blocks.append("" if not segment.blocks else "several")
            block_chains.append(-1)
        route = "".join(f", {inner} flops in {name} from {entry} to {exit}"
                        for name, entry, exit, inner in segment.blocks)
        through = f", {len(segment.latches)} latch ({', '.join(segment.latches)})" if segment.latches else ""
        line = (f"chain {chain}: {segment.length} flops from {start}{through}{route}, "
                f"{'inverting' if segment.inverts else 'not inverting'}")
        lines.append(f"// {line}")
        print(f"scan_shift: {line}")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    table = args.out_dir / "scan_chains.svh"
    with table.open("w") as out:
        out.write(f"// Generated by scripts/scan_shift.py from {args.netlist}\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"localparam int SCAN_CHAINS = {args.chains};\n")
        out.write(f"localparam int SCAN_FLOPS = {scan_count};\n")
        out.write(f"localparam int PLAIN_FLOPS = {scan_flops(top, modules, 'plain')};\n")
        out.write(f"localparam int LATCHES = {scan_flops(top, modules, 'latch')};\n")
        out.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        out.write(f"localparam int CHAIN_LATCHES [SCAN_CHAINS] = '{{{', '.join(map(str, latches))}}};\n")
        out.write(f"localparam bit CHAIN_FROM_OWN_INPUT [SCAN_CHAINS] = '{{{', '.join(map(str, starts))}}};\n")
        names = ", ".join(f'"{name}"' for name in blocks)
        out.write(f"localparam string CHAIN_BLOCK [SCAN_CHAINS] = '{{{names}}};\n")
        out.write(f"localparam int CHAIN_BLOCK_CHAIN [SCAN_CHAINS] = '{{{', '.join(map(str, block_chains))}}};\n")
        out.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")

    # The kit's models are RVT only; other flavours have the same function
    with (args.out_dir / "netlist_rvt.v").open("w") as out:
        for path in [args.netlist] + args.block:
            out.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", path.read_text()))
            out.write("\n")
    print(f"scan_shift: {scan_count} scan flops, {scan_flops(top, modules, 'plain')} plain flops, "
          f"{scan_flops(top, modules, 'latch')} latches, {sum(lengths)} flops on the chains; wrote {table}")


if __name__ == "__main__":
    main()
