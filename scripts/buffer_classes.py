#!/usr/bin/env python3
"""Layout-added cells of a final netlist by class and by the kind of net they buffer."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_units import LAYOUT_ADDED, PHYSICAL  # noqa: E402

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){},.\[\]:]|\d+")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)

CLASSES = [
    ("clock", re.compile(r"^(clkbuf_|clkload)")),
    ("lockup", re.compile(r"^scan_lockup")),
    ("port input", re.compile(r"^input\d+$")),
    ("port output", re.compile(r"^(output\d+|scan_out_buffer_\d+)$")),
]
NUMBERED = re.compile(r"^([a-z_]+?)\d+$")

# A name that no synthesis or RTL path gives: a plain word and a number
LOOKS_ADDED = re.compile(r"^[a-z]+(?:_[a-z]+)*_?\d+(?:_\w*)?$")

# Made by the layout but not buffers, so outside the count
REBUILT = re.compile(r"^remap\d+$")
TIE = ("TIEHI", "TIELO")

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC", "ICG")
PASS_THROUGH = ("BUF", "INV", "HB")
SCAN_INPUT_PINS = {"SI"}


def read_lefs(paths):
    areas = {}
    directions = defaultdict(dict)
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = SIZE.search(body)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[name][pin.group(1)] = direction.group(1) if direction else "INPUT"
    if not areas:
        sys.exit("buffer_classes: no MACRO with a SIZE in " + ", ".join(paths))
    return areas, directions


def clean(token):
    return token.strip().lstrip("\\")


def expression(tokens, start):
    """Nets of one connection, most significant first, and the index after it."""
    if tokens[start] == ")":
        return [], start
    if tokens[start] != "{":
        net = tokens[start]
        return [None if "'" in net else clean(net)], start + 1
    nets = []
    index = start + 1
    while tokens[index] != "}":
        if tokens[index] != ",":
            nets.append(None if "'" in tokens[index] else clean(tokens[index]))
        index += 1
    return nets, index + 1


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = Path(path).read_text()
        for statement in text.split(";"):
            self.statement(statement.strip(), directions)
        if not self.cells:
            sys.exit(f"buffer_classes: no cell instances read from {path}")

    def statement(self, text, directions):
        if text.startswith("module"):
            return
        text = re.sub(r"^endmodule\s*", "", text)
        words = text.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            body = words[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            names = [clean(name) for name in (bus.group(3) if bus else body).split(",")]
            for name in names:
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.port(f"{name}[{bit}]", keyword)
                else:
                    self.port(name, keyword)
            return
        if keyword == "wire":
            return
        if keyword == "assign":
            left, right = (clean(side) for side in words[1].split("=", 1))
            if left in self.ports and self.ports[left] == "output":
                self.loads[right].append(("port", left))
            else:
                sys.exit(f"buffer_classes: assign not understood: {text[:80]}")
            return
        self.instance(text, directions)

    def port(self, name, direction):
        self.ports[name] = direction
        if direction == "input":
            self.driver[name] = ("port", name)
        else:
            self.loads[name].append(("port", name))

    def instance(self, text, directions):
        tokens = TOKEN.findall(text)
        if len(tokens) < 3 or tokens[2] != "(":
            sys.exit(f"buffer_classes: statement not understood: {text[:80]}")
        master, name = tokens[0], clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                sys.exit(f"buffer_classes: connection not understood in {name}")
            pin = tokens[index + 1]
            nets, index = expression(tokens, index + 3)
            index += 1
            if len(nets) == 1 and pin in directions.get(master, {}):
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        self.cells[name] = (master, pins)
        pin_directions = directions.get(master)
        if pin_directions is None:
            sys.exit(f"buffer_classes: no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if net is None:
                continue
            direction = pin_directions.get(pin)
            if direction is None:
                sys.exit(f"buffer_classes: {master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def output_nets(self, name, directions):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if net and directions[master].get(pin) == "OUTPUT"]

    def input_nets(self, name, directions):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if net and directions[master].get(pin) != "OUTPUT"]


def added_class(name):
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    numbered = NUMBERED.match(name)
    if numbered and LAYOUT_ADDED.match(name):
        return numbered.group(1).replace("_", " ")
    return None


def is_standard(master):
    return "_ASAP7_" in master


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


class Tracer:
    def __init__(self, netlist, directions, added):
        self.netlist = netlist
        self.directions = directions
        self.added = added
        self.owner = self.owners()

    def owners(self):
        """Named end (register, macro pin or port) that each plain gate feeds."""
        netlist = self.netlist
        owner = {}
        frontier = []
        for name, (master, pins) in netlist.cells.items():
            if not is_standard(master) or is_sequential(master):
                for net in netlist.input_nets(name, self.directions):
                    frontier.append((net, name))
        for net, port in ((net, load[1]) for net, loads in netlist.loads.items()
                          for load in loads if load[0] == "port"):
            frontier.append((net, port))

        # Backwards from every named input, breadth first, so the nearest end wins
        while frontier:
            following = []
            for net, end in frontier:
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "port":
                    continue
                cell = driver[0]
                master = netlist.cells[cell][0]
                if cell in owner or not is_standard(master) or is_sequential(master):
                    continue
                owner[cell] = end
                for upstream in netlist.input_nets(cell, self.directions):
                    following.append((upstream, end))
            frontier = following
        return owner

    def root(self, cell):
        """Driver behind a chain of buffers and inverters."""
        seen = {cell}
        current = cell
        while True:
            inputs = self.netlist.input_nets(current, self.directions)
            master = self.netlist.cells[current][0]
            if is_sequential(master) and current in self.added:
                inputs = [self.netlist.cells[current][1].get("D")]
            if len(inputs) != 1 or inputs[0] is None:
                return ("cell", current, None)
            driver = self.netlist.driver.get(inputs[0])
            if driver is None:
                return ("undriven", inputs[0], None)
            if driver[0] == "port":
                return ("port", driver[1], None)
            upstream = driver[0]
            if upstream in seen or not self.netlist.cells[upstream][0].startswith(PASS_THROUGH):
                return ("pin", upstream, driver[1])
            seen.add(upstream)
            current = upstream

    def leaves(self, cell):
        """Final loads of a cell's output, through later layout-added cells."""
        found = []
        seen = {cell}
        frontier = [cell]
        while frontier:
            following = []
            for current in frontier:
                for net in self.netlist.output_nets(current, self.directions):
                    for load in self.netlist.loads.get(net, []):
                        if load[0] == "port":
                            found.append(("port", load[1], None))
                        elif load[0] in self.added and load[0] not in seen and \
                                self.netlist.cells[load[0]][0].startswith(PASS_THROUGH):
                            seen.add(load[0])
                            following.append(load[0])
                        else:
                            found.append(("pin", load[0], load[1]))
            frontier = following
        return found


# Net kinds by level, first rule that fits wins
def tile_rules():
    term = re.compile(r"^(term_(in|out)_|fill_|blend_)")
    drain = re.compile(r"^drain_(in|out)_")
    reset = re.compile(r"^(core_rst_n$|tile_rst_n|reset_trail)")
    enable = re.compile(r"^(clk_en$|clock_request)")
    lane = re.compile(r"^g_lane\[\d+\]\.u_lane\.")
    return [
        ("clock tree", lambda chain: chain.clock),
        ("scan chain", lambda chain: chain.lockup),
        ("scan_en", lambda chain: chain.root_name() == "scan_en"),
        ("reset", lambda chain: bool(reset.match(chain.root_name()))),
        ("clock enable", lambda chain: bool(enable.match(chain.root_name())) or chain.feeds_clock_gate()),
        ("scan chain", lambda chain: chain.all_scan()),
        ("term bus", lambda chain: chain.any_name(term)),
        ("drain bus", lambda chain: chain.any_name(drain)),
        ("lane logic", lambda chain: chain.any_name(lane)),
        ("other", lambda chain: True),
    ]


def top_rules():
    reset = re.compile(r"^(core_rst_n$|apb_rst_n$|u_reset\.|.*reset_(delay|tail))")
    term = re.compile(r"^(west|east)_term_")
    drain = re.compile(r"^u_back\.(west|east)_")
    return [
        ("clock tree", lambda chain: chain.clock),
        ("scan chain", lambda chain: chain.lockup),
        ("scan_en", lambda chain: chain.root_name() == "scan_en"),
        ("resets", lambda chain: bool(reset.match(chain.root_name()))),
        ("clock enables", lambda chain: chain.feeds_clock_gate() or chain.any_leaf_pin("clk_en", "rast_tile")),
        ("scan chain", lambda chain: chain.all_scan()),
        ("SRAM pins", lambda chain: chain.any_macro("fakeram_256x128")),
        ("term bus", lambda chain: chain.any_leaf_pin("term_in_", "rast_tile") or chain.any_name(term)),
        ("drain bus", lambda chain: chain.root_macro_pin("rast_tile", "drain_out_")
         or chain.any_leaf_pin("drain_in_", "rast_tile") or chain.any_name(drain)),
        ("ports", lambda chain: chain.root[0] == "port" or any(leaf[0] == "port" for leaf in chain.leaves)),
        ("strip logic", lambda chain: True),
    ]


class Chain:
    def __init__(self, tracer, cell, added_as):
        self.tracer = tracer
        self.netlist = tracer.netlist
        self.root = tracer.root(cell)
        self.leaves = tracer.leaves(cell)
        self.clock = added_as == "clock" or self.root_is_clock()
        self.lockup = added_as == "lockup"

    def master(self, cell):
        return self.netlist.cells[cell][0]

    def root_is_clock(self):
        kind, name, pin = self.root
        if kind == "port":
            return name in ("core_clk", "apb_clk")
        return kind == "pin" and pin == "GCLK"

    def end_name(self, end):
        kind, name, pin = end
        if kind == "port" or kind == "undriven":
            return name
        master = self.master(name)
        if not is_standard(master) or is_sequential(master) or "." in name:
            return name
        owner = self.tracer.owner.get(name)
        return owner if owner else name

    def root_name(self):
        return self.end_name(self.root)

    def names(self):
        yield self.root_name()
        for leaf in self.leaves:
            yield self.end_name(leaf)

    def any_name(self, pattern):
        return any(pattern.match(name) for name in self.names())

    def any_leaf_pin(self, prefix, master=None):
        return any(kind == "pin" and pin.startswith(prefix) and (master is None or self.master(name) == master)
                   for kind, name, pin in self.leaves)

    def feeds_clock_gate(self):
        for kind, name, pin in self.leaves:
            if kind != "pin":
                continue
            end = self.end_name((kind, name, pin))
            if end in self.netlist.cells and self.master(end).startswith("ICG") and pin != "CLK":
                return True
        return False

    def any_macro(self, master):
        ends = [self.root] + self.leaves
        return any(kind == "pin" and self.master(name) == master for kind, name, pin in ends)

    def root_macro_pin(self, master, prefix):
        kind, name, pin = self.root
        return kind == "pin" and self.master(name) == master and pin.startswith(prefix)

    def all_scan(self):
        if not self.leaves:
            return False
        for kind, name, pin in self.leaves:
            if kind == "port":
                if not name.startswith("scan_out"):
                    return False
            elif not (pin in SCAN_INPUT_PINS or pin.startswith("scan_in")
                      or (LOOKS_ADDED.match(name) and added_class(name) == "lockup")):
                return False
        return True

    def unit(self, level):
        """Unit of the registers that the chain feeds, else of its driver."""
        units = Counter()
        for leaf in self.leaves:
            units[unit_of(self.end_name(leaf), level)] += 1
        if units:
            return sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
        return unit_of(self.root_name(), level)


def unit_of(name, level):
    if level == "rast_tile":
        return "tile"
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"
    if parts[0] in ("u_front", "u_back") and len(parts) > 2:
        return parts[0] + "." + re.sub(r"\[\d+\]$", "", parts[1])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist (6_final.v)")
    parser.add_argument("level", choices=["rast_tile", "rast_top"])
    parser.add_argument("lefs", nargs="+", help="cell LEF files, and the LEF of each macro of the level")
    parser.add_argument("--expect", type=int, help="layout-added cells that the netlist must hold")
    parser.add_argument("--list", help="file for one line per layout-added cell")
    args = parser.parse_args()

    areas, directions = read_lefs(args.lefs)
    netlist = Netlist(args.netlist, directions)

    added = {}
    unknown = []
    others = Counter()
    for name, (master, pins) in netlist.cells.items():
        if PHYSICAL.match(master) or not is_standard(master):
            continue
        label = added_class(name)
        if label:
            added[name] = label
        elif REBUILT.match(name):
            others["rebuilt logic"] += 1
        elif master.startswith(TIE):
            others["tie cells"] += 1
        elif LOOKS_ADDED.match(name) and "$" not in name:
            unknown.append(f"{name} ({master})")
    if unknown:
        print(f"buffer_classes: {len(unknown)} cell(s) named like layout-added cells of no known class: "
              + ", ".join(sorted(unknown)[:10]), file=sys.stderr)
        sys.exit(1)

    tracer = Tracer(netlist, directions, added)
    rules = tile_rules() if args.level == "rast_tile" else top_rules()
    table = defaultdict(lambda: [0, 0.0])
    listing = []
    for name in sorted(added):
        label = added[name]
        master = netlist.cells[name][0]
        if master not in areas:
            sys.exit(f"buffer_classes: no size for {master} ({name}) in the LEF files")
        chain = Chain(tracer, name, label)
        kinds = [kind for kind, rule in rules if rule(chain)]
        if not kinds:
            sys.exit(f"buffer_classes: no net kind for {name}")
        kind = kinds[0]
        if kind == "strip logic":
            kind = "strip logic, " + chain.unit(args.level)
        table[(label, kind)][0] += 1
        table[(label, kind)][1] += areas[master]
        root = chain.root[1] + ("/" + chain.root[2] if chain.root[2] else "")
        listing.append(f"{name}\t{master}\t{label}\t{kind}\t{root}\t{len(chain.leaves)}")

    print(f"{args.netlist} ({args.level}), layout-added cells by class and net kind, area in um2")
    print(f"{'class':14s}{'net kind':44s}{'cells':>8s}{'area':>10s}")
    by_class = defaultdict(lambda: [0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0])
    for (label, kind), (count, area) in sorted(table.items()):
        print(f"{label:14s}{kind:44s}{count:8d}{area:10.2f}")
        for total, key in ((by_class, label), (by_kind, kind)):
            total[key][0] += count
            total[key][1] += area
    print()
    print(f"{'class':58s}{'cells':>8s}{'area':>10s}")
    for label, (count, area) in sorted(by_class.items(), key=lambda item: -item[1][0]):
        print(f"{label:58s}{count:8d}{area:10.2f}")
    print()
    print(f"{'net kind':58s}{'cells':>8s}{'area':>10s}")
    for kind, (count, area) in sorted(by_kind.items(), key=lambda item: -item[1][0]):
        print(f"{kind:58s}{count:8d}{area:10.2f}")
    total_count = sum(count for count, _ in table.values())
    total_area = sum(area for _, area in table.values())
    print(f"{'total':58s}{total_count:8d}{total_area:10.2f}")
    if others:
        print("not counted: " + ", ".join(f"{label} {count}" for label, count in sorted(others.items())))

    if args.list:
        Path(args.list).write_text("\n".join(listing) + "\n")

    if total_count != len(added) or sum(count for count, _ in by_kind.values()) != len(added):
        print(f"buffer_classes: rows add up to {total_count}, not to the {len(added)} cells", file=sys.stderr)
        sys.exit(1)
    if args.expect is not None and total_count != args.expect:
        print(f"buffer_classes: {total_count} layout-added cells, expected {args.expect}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
