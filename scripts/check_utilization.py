#!/usr/bin/env python3
"""Standard-cell area over core area of a placed level, against its plan."""
import argparse
import sys
from pathlib import Path

from check_slvt import CheckError, read_def, read_lefs, standard_cell


def core_box(layout, sites):
    """Box around the rows, in um."""
    boxes = []
    for row in layout["rows"]:
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        try:
            site, x, y = row[2], int(row[3]), int(row[4])
            nx, ny, sx, sy = int(row[7]), int(row[9]), int(row[11]), int(row[12])
        except (IndexError, ValueError):
            raise CheckError(f"row not read: {' '.join(row)}")
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF given")
        width, height = (round(size * layout["dbu"]) for size in sites[site])
        boxes.append((x, y, x + (nx - 1) * sx + width, y + (ny - 1) * sy + height))
    if not boxes:
        raise CheckError("no rows")
    dbu = layout["dbu"]
    return tuple(edge / dbu for edge in (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                        max(box[2] for box in boxes), max(box[3] for box in boxes)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=68.0, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of the target")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    key = f"{args.level}_layout_utilization"
    lines = []

    try:
        masters, sites = read_lefs(args.lef)
        lines.append(f"     {args.level} layout {args.def_file}")
        layout = read_def(args.def_file)
        left, bottom, right, top = core_box(layout, sites)
        core_area = (right - left) * (top - bottom)

        # Taps are left out, as in the floorplan's sizing; fill and decap too
        cell_area = tap_area = 0.0
        for master_name in layout["components"].values():
            master = masters[master_name]
            area = master["size"][0] * master["size"][1]
            if standard_cell(masters, master_name):
                cell_area += area
            elif master["class"] == "CORE WELLTAP":
                tap_area += area
        if cell_area == 0 or core_area <= 0:
            raise CheckError("no standard cells or no core")

        utilization = 100.0 * cell_area / core_area
        passed = abs(utilization - args.target) <= args.tolerance
        lines.append(f"{'ok' if passed else 'FAIL':4} {args.level}: {cell_area:,.1f} um2 of standard cells over "
                     f"{core_area:,.1f} um2 of core ({right - left:.2f} x {top - bottom:.2f} um), "
                     f"{utilization:.2f}% (plan {args.target:g}% within {args.tolerance:g} points)")
        lines.append(f"     {args.level}: taps {tap_area:,.1f} um2 more, "
                     f"{100.0 * (cell_area + tap_area) / core_area:.2f}% with them")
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
