#!/usr/bin/env python3
"""Share of SLVT cells in a level's DEF, and over the block at the top."""
import argparse
import sys
from pathlib import Path

SLVT_SUFFIX = "_ASAP7_75t_SL"


class CheckError(Exception):
    pass


# Readers of LEF and DEF, also used by the other layout checks

def read_lefs(paths):
    """Masters by name: class, width and height in um, pin directions."""
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"cannot read {path}")
        macro = macro_name = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro_name = words[1]
                macro = {"class": None, "size": None, "pins": {}}
                masters[macro_name] = macro
                pin = None
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "PIN" and macro is not None:
                pin = words[1]
            elif key == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif key == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if site is not None:
                    sites[site] = size
                elif macro is not None and pin is None:
                    macro["size"] = size
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif site is not None and words[1] == site:
                    site = None
                elif macro is not None and words[1] == macro_name:
                    macro = None
    return masters, sites


def read_def(path, nets=False):
    """Components (name to master), rows and, if asked, each net's pins."""
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}")
    components = {}
    rows = []
    connections = []
    declared = {}
    dbu = None
    section = None
    collecting = False
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                rows.append(stripped.split())
            elif stripped.startswith("COMPONENTS ") or nets and stripped.startswith("NETS "):
                section = stripped.split()[0]
                declared[section] = int(stripped.split()[1])
            continue
        if stripped.startswith("END "):
            if section == "NETS" or not nets:
                break
            section = None
            continue
        if section == "COMPONENTS":
            if stripped.startswith("- "):
                words = stripped.split()
                components[words[1]] = words[2]
            continue

        # Pins of a net stop at its first property; the wires follow
        if stripped.startswith("- "):
            connections.append([])
            collecting = True
            words = stripped.split()[2:]
        elif collecting:
            words = stripped.split()
        else:
            continue
        for index, word in enumerate(words):
            if word in ("+", ";"):
                collecting = False
                break
            if word == "(" and words[index + 3:index + 4] == [")"] and words[index + 1] != "PIN":
                connections[-1].append((words[index + 1], words[index + 2]))
    # A cut file shows in the counts
    counts = {"COMPONENTS": len(components), "NETS": len(connections)}
    for section, count in declared.items():
        if counts[section] != count:
            raise CheckError(f"{path}: {counts[section]} of {count} {section.lower()} read")
    if dbu is None or not components or nets and "NETS" not in declared:
        raise CheckError(f"{path}: no units, components or nets")
    return {"dbu": dbu, "components": components, "rows": rows, "nets": connections}


def standard_cell(masters, master_name):
    """Fill and decap cells (CORE SPACER), tap cells (CORE WELLTAP) and
    macros are not counted as standard cells."""
    master = masters.get(master_name)
    if master is None or master["class"] is None:
        raise CheckError(f"master {master_name} is in no LEF given")
    kind = master["class"].split()
    return kind[0] == "CORE" and kind[1:] not in (["SPACER"], ["WELLTAP"])


def slvt_counts(masters, components):
    cells = slvt = 0
    for master_name in components.values():
        if standard_cell(masters, master_name):
            cells += 1
            slvt += master_name.endswith(SLVT_SUFFIX)
    if cells == 0:
        raise CheckError("no standard cells")
    return cells, slvt


def tile_count(components, tile_master):
    count = sum(1 for master_name in components.values() if master_name == tile_master)
    if count == 0:
        raise CheckError(f"no instance of {tile_master} in the top")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-def", help="the tile's DEF, for the block figure at the top")
    parser.add_argument("--tile-master", default="rast_tile")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="percent of standard cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    key = f"{args.level}_layout_slvt"
    lines = []

    def judge(name, cells, slvt, note=""):
        share = 100.0 * slvt / cells
        verdict = "ok" if share <= args.limit else "FAIL"
        lines.append(f"{verdict:4} {name}: {slvt:,} SLVT of {cells:,} standard cells, "
                     f"{share:.2f}%{note} (limit {args.limit:g}%)")
        return verdict == "ok"

    try:
        masters, _ = read_lefs(args.lef)
        lines.append(f"     {args.level} layout {args.def_file}")
        layout = read_def(args.def_file)
        cells, slvt = slvt_counts(masters, layout["components"])
        passed = judge(args.level, cells, slvt)
        if args.tile_def:
            lines.append(f"     {args.tile_master} layout {args.tile_def}")
            tiles = tile_count(layout["components"], args.tile_master)
            tile_cells, tile_slvt = slvt_counts(masters, read_def(args.tile_def)["components"])
            passed &= judge(args.tile_master, tile_cells, tile_slvt)
            passed &= judge("block", cells + tiles * tile_cells, slvt + tiles * tile_slvt,
                            f", {args.level} and {tiles} x {args.tile_master}")
    except (CheckError, OSError, ValueError) as error:
        lines.append(f"FAIL {error}")
        passed = False
    lines.append(f"{'PASS' if passed else 'FAIL'} {key}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
