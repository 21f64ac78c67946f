#!/usr/bin/env python3
"""Fails a level's flow on negative slack or router violations that signoff/pending does not list."""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def figure(text, pattern, report):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ValueError(f"{report}: no line matching '{pattern}'")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage", choices=["place", "final"])
    parser.add_argument("--build", default=None)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    build = Path(args.build or f"build/{args.level}")
    listed = pending_keys(args.pending)

    # Figures of the last stage
    checks = []
    try:
        if args.stage == "place":
            report = build / "3_place_timing.rpt"
            text = report.read_text()
            checks.append(("place_setup", figure(text, r"^wns max (\S+)", report), "ps of setup slack at placement"))
        else:
            # One report a corner, each from a session of its own
            for corner in ("ss", "ff"):
                report = build / f"6_final_timing_{corner}.rpt"
                text = report.read_text()
                for kind in ("setup", "hold"):
                    slack = figure(text, rf"^{kind}_{corner}_worst (\S+)", report)
                    checks.append((kind, slack, f"ps of {kind} slack at {corner.upper()}"))
            # The ECO stage routes last where a level has it
            route = build / "5_1_eco.rpt"
            if not route.exists():
                route = build / "5_route_global.rpt"
            counts = re.findall(r"^detailed route violations (\d+)", route.read_text(), re.M)
            if not counts:
                raise ValueError(f"{route}: no line with the router's violation count")
            violations = float(counts[-1])
            checks.append(("drc", -violations, "router violations"))
    except (OSError, ValueError) as error:
        print(f"FAIL flow gate {args.level}: {error}")
        return 1

    # Judged against the pending list
    failed = 0
    for name, value, meaning in checks:
        key = f"{args.level}_flow_{name}"
        shown = abs(value) if name == "drc" else value
        if value >= 0:
            print(f"ok   {key}: {shown:g} {meaning}")
        elif key in listed:
            print(f"open {key}: {shown:g} {meaning}, listed in {args.pending}")
        else:
            print(f"FAIL {key}: {shown:g} {meaning}, not listed in {args.pending}")
            failed += 1
    print(f"{'FAIL' if failed else 'PASS'} flow gate {args.level} {args.stage}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
