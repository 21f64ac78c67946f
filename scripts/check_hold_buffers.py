#!/usr/bin/env python3
"""Area of hold buffers in a level's DEF, and over the block at the top."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_slvt import CheckError, read_def, read_lefs, standard_cell, tile_count

# Hold repair names its buffers hold<N>. Registers of the RTL such as
# hold_count also start with "hold", so only hold and digits match.
HOLD_BUFFER = re.compile(r"hold[0-9]+")


def area_of(masters, master_name):
    size = masters[master_name]["size"]
    if size is None:
        raise CheckError(f"master {master_name} has no size")
    return size[0] * size[1]


def hold_figures(masters, components):
    cell_area = hold_area = 0.0
    holds = {}
    for name, master_name in components.items():
        if not standard_cell(masters, master_name):
            continue
        area = area_of(masters, master_name)
        cell_area += area
        if HOLD_BUFFER.fullmatch(name):
            hold_area += area
            holds[name] = master_name
    if cell_area == 0:
        raise CheckError("no standard-cell area")
    return cell_area, hold_area, holds


def plain(name):
    return name.replace("\\", "")


def pin_direction(masters, components, inst, pin):
    return masters[components[inst]]["pins"].get(plain(pin))


def sram_hold_buffers(masters, layout, holds, sram_master):
    """Hold buffers on the way into each SRAM input, walked back through
    chains of them. Returns {sram: {buffer: pin it feeds}}."""
    components = layout["components"]
    driver_of = {}
    nets_of = {}
    for net in layout["nets"]:
        for inst, pin in net:
            if pin_direction(masters, components, inst, pin) == "OUTPUT":
                for other in net:
                    driver_of[other] = inst
            nets_of.setdefault(inst, []).append((pin, net))

    found = {}
    for sram, master_name in components.items():
        if master_name != sram_master:
            continue
        for pin, _ in nets_of.get(sram, []):
            if pin_direction(masters, components, sram, pin) != "INPUT":
                continue
            driver = driver_of.get((sram, pin))
            while driver in holds and driver not in found.get(sram, {}):
                found.setdefault(sram, {})[driver] = pin
                inputs = [(driver, buffer_pin) for buffer_pin, _ in nets_of[driver]
                          if pin_direction(masters, components, driver, buffer_pin) == "INPUT"]
                driver = driver_of.get(inputs[0]) if len(inputs) == 1 else None
    return found


def sram_report(masters, layout, holds, sram_master, listing):
    """Lines on the hold buffers in front of SRAM inputs, one for each SRAM,
    with every buffer and the pin it feeds written to the listing."""
    srams = sum(1 for master_name in layout["components"].values() if master_name == sram_master)
    found = sram_hold_buffers(masters, layout, holds, sram_master)
    in_front = {buffer for buffers in found.values() for buffer in buffers}
    area = sum(area_of(masters, holds[buffer]) for buffer in in_front)
    lines = [f"     SRAM inputs: {len(in_front):,} hold buffers, {area:,.1f} um2, "
             f"in front of {len(found)} of {srams} SRAMs"]
    entries = []
    for sram in sorted(found):
        buffers = found[sram]
        pins = sorted(set(buffers.values()))
        shown = ", ".join(pins[:4]) + (", ..." if len(pins) > 4 else "")
        lines.append(f"     {plain(sram)}: {len(buffers)} hold buffers on {len(pins)} "
                     f"input{'s' if len(pins) > 1 else ''} ({shown})")
        entries += [f"{buffer} {holds[buffer]} {plain(sram)} {pin}\n" for buffer, pin in sorted(buffers.items())]
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("".join(entries))
    lines.append(f"     SRAM hold buffers listed in {listing}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-def", help="the tile's DEF, for the block figure at the top")
    parser.add_argument("--tile-master", default="rast_tile")
    parser.add_argument("--sram-master", default="fakeram_256x128")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=7.0, help="percent of standard-cell area, not reached")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    key = f"{args.level}_layout_hold_buffers"
    report = Path(args.report)
    lines = []

    def judge(name, cell_area, hold_area, count, note=""):
        share = 100.0 * hold_area / cell_area
        verdict = "ok" if share < args.limit else "FAIL"
        lines.append(f"{verdict:4} {name}: {count:,} hold buffers, {hold_area:,.1f} of {cell_area:,.1f} um2 "
                     f"of standard cells, {share:.2f}%{note} (limit under {args.limit:g}%)")
        return verdict == "ok"

    try:
        masters, _ = read_lefs(args.lef)
        lines.append(f"     {args.level} layout {args.def_file}")
        layout = read_def(args.def_file, nets=True)
        cell_area, hold_area, holds = hold_figures(masters, layout["components"])
        passed = judge(args.level, cell_area, hold_area, len(holds))
        sizes = Counter(holds.values())
        if sizes:
            lines.append(f"     {args.level} hold buffer cells: "
                         + ", ".join(f"{count:,} {name}" for name, count in sorted(sizes.items())))
        if args.sram_master in layout["components"].values():
            lines += sram_report(masters, layout, holds, args.sram_master,
                                 report.with_name(report.stem + "_sram.txt"))

        if args.tile_def:
            lines.append(f"     {args.tile_master} layout {args.tile_def}")
            tiles = tile_count(layout["components"], args.tile_master)
            tile_cell_area, tile_hold_area, tile_holds = hold_figures(
                masters, read_def(args.tile_def)["components"])
            passed &= judge(args.tile_master, tile_cell_area, tile_hold_area, len(tile_holds))
            passed &= judge("block", cell_area + tiles * tile_cell_area, hold_area + tiles * tile_hold_area,
                            len(holds) + tiles * len(tile_holds), f", {args.level} and {tiles} x {args.tile_master}")
    except (CheckError, OSError, ValueError) as error:
        lines.append(f"FAIL {error}")
        passed = False
    lines.append(f"{'PASS' if passed else 'FAIL'} {key}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
