"""Check that a hand-off GDS holds the layout of each named cell.

Run in KLayout's Python (the klayout module). A cell passes when it exists,
is placed under the top cell and has shapes of its own or below it.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay empty")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL {args.name}: no top cell {args.top} in {args.gds}")
        return 1

    faults = 0
    for name in args.cells + args.empty:
        cell = layout.cell(name)
        if cell is None:
            print(f"  {name}: missing")
            faults += 1
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        own_shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        layers = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
        box = cell.dbbox()
        print(f"  {name}: {placed} placements under {args.top}, "
              f"{own_shapes} shapes of its own, {cell.child_instances()} instances, "
              f"shapes on {layers} layers, " + ("no outline" if box.empty() else f"{box.width():.3f} x {box.height():.3f} um"))
        if name in args.cells and (placed == 0 or own_shapes == 0 or layers == 0):
            faults += 1

    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} {args.name}: {len(args.cells) + len(args.empty)} cells checked, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
