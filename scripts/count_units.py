#!/usr/bin/env python3
"""Standard cells, flops, layout-added cells and inverters of a netlist, by unit."""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^ {1,2}(\S+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
NOT_INSTANCES = {"module", "input", "output", "wire", "assign"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
FLOPS = ("DFF", "SDF")

# The router names the cells that it adds after their purpose and a serial
# number. RTL registers such as hold_count also start with such a word, so
# only the word and digits match, apart from the clock tree's own prefixes.
LAYOUT_ADDED = re.compile(
    r"^((rebuffer|hold|input|output|split|wire|place|repeater|max_length|load_slew"
    r"|fanout|clone|sizeup|delay)\d+$|clkbuf_|clkload|scan_lockup|scan_out_buffer_)")

LANE = re.compile(r"(g_lane\[\d+\]\.u_lane)\.")

# Units of the top by table row
TOP_ROWS = [
    ("front, splat input", ["u_front.u_splat_input"]),
    ("front, list buffer", ["u_front.u_list_buffer"]),
    ("front, feeders", ["u_front.u_feeder"]),
    ("front, other", ["u_front", "u_front.u_feeder_gate"]),
    ("back, resolve", ["u_back.u_resolve"]),
    ("back, pixel output", ["u_back.u_pixel_out"]),
    ("back, drain receiver and other", ["u_back", "u_back.u_clock_gate"]),
    ("regs", ["u_regs"]),
    ("reset", ["u_reset"]),
    ("top level", ["own", "u_entry_clock_gate"]),
    ("not traced", ["not traced"]),
]


def standard(master):
    return "_ASAP7_" in master


def read_cells(path):
    text = open(path).read()
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if master in NOT_INSTANCES:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append((master, name, pins))
    return cells


def unit_of(name, level):
    if level == "rast_tile":
        match = LANE.match(name)
        return match.group(1) if match else None
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in ("u_front", "u_back") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def classify(cells, level):
    kinds = []
    for master, name, pins in cells:
        if PHYSICAL.match(master):
            kinds.append("physical")
        elif not standard(master):
            kinds.append("macro")
        elif LAYOUT_ADDED.match(name):
            kinds.append("layout")
        elif name.startswith("_") or (unit_of(name, level) is None and not master.startswith(SEQUENTIAL)):
            kinds.append("anonymous")
        else:
            kinds.append("named")
    return kinds


def assign_units(cells, kinds, level):
    drivers = {}
    loads = defaultdict(list)
    units = {}
    for index, (master, name, pins) in enumerate(cells):
        if kinds[index] == "physical":
            continue
        for pin, net in pins.items():
            if not net:
                continue
            if standard(master) and pin in OUTPUT_PINS:
                drivers[net] = index
            else:
                loads[net].append(index)
        if kinds[index] in ("named", "macro"):
            units[index] = unit_of(name, level) or ("macro " + master if kinds[index] == "macro" else "own")

    traceable = ("anonymous", "layout")

    # Backwards from the registers
    frontier = [i for i in units if kinds[i] == "named" and cells[i][0].startswith(SEQUENTIAL)]
    seen = set(frontier)
    while frontier:
        following = []
        for index in frontier:
            for pin, net in cells[index][2].items():
                if pin in OUTPUT_PINS:
                    continue
                driver = drivers.get(net)
                if driver is None or driver in seen or kinds[driver] not in traceable:
                    continue
                seen.add(driver)
                units[driver] = units[index]
                following.append(driver)
        frontier = following

    # Forwards for cones that end at ports or macros
    frontier = list(units)
    while frontier:
        following = []
        for index in frontier:
            for pin, net in cells[index][2].items():
                if pin not in OUTPUT_PINS:
                    continue
                for load in loads.get(net, []):
                    if load in units or kinds[load] not in traceable:
                        continue
                    units[load] = units[index]
                    following.append(load)
        frontier = following
    return units


def count(cells, kinds, units):
    qn_nets = set()
    d_nets = set()
    for master, name, pins in cells:
        if master.startswith(FLOPS) and "QN" in pins:
            qn_nets.add(pins["QN"])
            d_nets.add(pins.get("D"))

    figures = defaultdict(Counter)
    added_by_kind = Counter()
    for index, (master, name, pins) in enumerate(cells):
        if kinds[index] in ("physical", "macro"):
            continue
        unit = units.get(index, "not traced")
        row = figures[unit]
        row["cells"] += 1
        if kinds[index] == "layout":
            row["added"] += 1
            added_by_kind[re.match(r"[a-z_]+", name).group(0).rstrip("_")] += 1
        if master.startswith(FLOPS):
            row["flops"] += 1
        if master.startswith("INV"):
            at_qn = pins.get("A") in qn_nets
            at_d = pins.get("Y") in d_nets
            row["inverters"] += 1
            row["at_qn"] += at_qn
            row["at_d"] += at_d
            row["at_flop"] += at_qn or at_d
    return figures, added_by_kind


COLUMNS = ["cells", "flops", "added", "inverters", "at_qn", "at_d", "at_flop"]


def print_rows(title, rows):
    print(f"{title:34s}" + "".join(f"{column:>10s}" for column in COLUMNS))
    for label, row in rows:
        print(f"{label:34s}" + "".join(f"{row[column]:10d}" for column in COLUMNS))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized or final Verilog netlist")
    parser.add_argument("level", choices=["rast_tile", "rast_top"])
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    kinds = classify(cells, args.level)
    units = assign_units(cells, kinds, args.level)
    figures, added_by_kind = count(cells, kinds, units)
    total = sum(figures.values(), Counter())

    print(f"{args.netlist} ({args.level})")
    print("instances " + ", ".join(f"{kind} {number}" for kind, number in sorted(Counter(kinds).items())))
    if added_by_kind:
        print("layout-added " + ", ".join(f"{kind} {number}" for kind, number in sorted(added_by_kind.items())))
    print()

    print_rows("unit", sorted(figures.items()) + [("total", total)])

    if args.level == "rast_tile":
        lanes = [row for unit, row in figures.items() if LANE.match(unit + ".")]
        print_rows("row", [
            ("all lanes", sum(lanes, Counter())),
            ("tile's own logic", figures["own"]),
            ("not traced", figures["not traced"]),
            ("tile", total),
        ])
    else:
        grouped = {unit for _, members in TOP_ROWS for unit in members}
        missing = set(figures) - grouped
        if missing:
            sys.exit("count_units: units in no row: " + ", ".join(sorted(missing)))
        print_rows("row", [(label, sum((figures[unit] for unit in members), Counter()))
                           for label, members in TOP_ROWS] + [("top's own logic", total)])


if __name__ == "__main__":
    main()
