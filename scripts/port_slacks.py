#!/usr/bin/env python3
"""Compare worst port slacks of two timing runs of rast_top.

signoff: every port of the hand-off session against sign-off's sta.tsv.
model: each port group of the routed top against the top's own Liberty.
"""
import argparse
import hashlib
import json
import os
import re
import sys


def read_slacks(path, in_ns):
    """Endpoint lines as (side, role, is_port, slack_ps, endpoint, startpoint)."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path}: missing")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if in_ns:
                if fields[0] != "slack":
                    continue
                fields = fields[1:]
            if len(fields) != 6 or fields[2] not in ("0", "1"):
                sys.exit(f"FAIL {path}:{number}: cannot read '{line.strip()}'")
            side, role, is_port, slack, endpoint, startpoint = fields
            value = float(slack) * (1000.0 if in_ns else 1.0)
            rows.append((side, role, is_port == "1", value, endpoint, startpoint))
    if not rows:
        sys.exit(f"FAIL {path}: no endpoint slacks")
    return rows


def port_worst(rows):
    """Worst slack of each (side, direction, port). Inputs count as the start
    of an endpoint's worst path, outputs as the endpoint."""
    worst = {}
    for side, role, is_port, slack, endpoint, startpoint in rows:
        keys = []
        if is_port:
            keys.append((side, "out", endpoint))
        if "/" not in startpoint:
            keys.append((side, "in", startpoint))
        for key in keys:
            worst[key] = min(slack, worst.get(key, slack))
    return worst


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    return base.split("_")[0] if base not in ("core_rst_n", "apb_rst_n", "scan_en") else base


def summary(worst):
    table = {}
    for (side, direction, port), slack in worst.items():
        key = (side, direction)
        if key not in table or slack < table[key][0]:
            table[key] = (slack, port)
    return table


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_signoff(args):
    # Sign-off's figures must be of this layout
    if not os.path.isfile(args.signoff_report):
        print(f"FAIL {args.name}: no sign-off report {args.signoff_report}")
        return 1
    with open(args.signoff_report) as handle:
        inputs = json.load(handle)["inputs"]
    signed = inputs.get("build/rast_top/6_final.gds")
    if signed != sha256(args.gds):
        print(f"FAIL {args.name}: sign-off timed another layout ({args.gds} differs from its build/rast_top/6_final.gds)")
        return 1

    ours = port_worst(read_slacks(args.ours, in_ns=False))
    theirs = port_worst(read_slacks(args.signoff, in_ns=True))
    failures = []
    largest = (0.0, None)
    for key in sorted(set(ours) | set(theirs)):
        if key not in ours or key not in theirs:
            failures.append(f"{key[1]} {key[2]} {key[0]}: timed in only one run")
            continue
        difference = ours[key] - theirs[key]
        if abs(difference) > largest[0]:
            largest = (abs(difference), key)
        if abs(difference) > args.tolerance:
            failures.append(f"{key[1]} {key[2]} {key[0]}: {ours[key]:+.2f} ps here, {theirs[key]:+.2f} ps at sign-off")

    ours_table, theirs_table = summary(ours), summary(theirs)
    print(f"{'side':5} {'ports':6} {'hand-off ps':>12} {'sign-off ps':>12}  worst port")
    for key in sorted(theirs_table):
        mine = ours_table.get(key, (float("nan"), "-"))
        print(f"{key[0]:5} {key[1]:6} {mine[0]:12.2f} {theirs_table[key][0]:12.2f}  {theirs_table[key][1]}")
    for line in failures[:20]:
        print(f"  {line}")
    where = f"{largest[1][1]} {largest[1][2]} {largest[1][0]}" if largest[1] else "-"
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {args.name}: {len(theirs)} port slacks, largest difference {largest[0]:.3f} ps "
          f"({where}), {len(failures)} over {args.tolerance} ps")
    return 1 if failures else 0


def compare_model(args):
    """A model that reads better than the layout could hide a miss, so its
    optimism has the tighter bound. Pessimism costs margin only."""
    routed = summary_by_group(port_worst(read_slacks(args.routed, in_ns=False)))
    model = summary_by_group(port_worst(read_slacks(args.model, in_ns=False)))
    failures = 0
    print(f"{'group':14} {'side':5} {'routed ps':>10} {'model ps':>10} {'model - routed':>15}")
    for key in sorted(set(routed) | set(model)):
        group, side = key
        if key not in routed or key not in model:
            print(f"{group:14} {side:5} timed in only one run")
            failures += 1
            continue
        difference = model[key] - routed[key]
        over = difference > args.optimistic or -difference > args.pessimistic
        failures += over
        print(f"{group:14} {side:5} {routed[key]:10.2f} {model[key]:10.2f} {difference:+15.2f}{'  over' if over else ''}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {args.name}: {len(routed)} port groups, {failures} outside {args.optimistic} ps optimistic "
          f"and {args.pessimistic} ps pessimistic")
    return 1 if failures else 0


def summary_by_group(worst):
    table = {}
    for (side, direction, port), slack in worst.items():
        key = (f"{direction} {group_of(port)}", side)
        table[key] = min(slack, table.get(key, slack))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    signoff = commands.add_parser("signoff")
    signoff.add_argument("ours")
    signoff.add_argument("signoff")
    signoff.add_argument("--signoff-report", required=True)
    signoff.add_argument("--gds", required=True)
    signoff.add_argument("--name", required=True)
    signoff.add_argument("--tolerance", type=float, required=True)
    model = commands.add_parser("model")
    model.add_argument("routed")
    model.add_argument("model")
    model.add_argument("--name", required=True)
    model.add_argument("--optimistic", type=float, required=True)
    model.add_argument("--pessimistic", type=float, required=True)
    args = parser.parse_args()
    sys.exit(compare_signoff(args) if args.command == "signoff" else compare_model(args))


if __name__ == "__main__":
    main()
