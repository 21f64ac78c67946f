#!/usr/bin/env python3
"""Table of the flat timing sessions; fails unless every session passed."""
import argparse
import re
import sys
from pathlib import Path

FIGURES = [
    ("setup_wns", r"^setup_wns (\S+)"),
    ("setup_tns", r"^setup_tns (\S+)"),
    ("hold_wns", r"^hold_wns (\S+)"),
    ("hold_tns", r"^hold_tns (\S+)"),
    ("scan_en_setup", r"^scan_en_setup_wns (\S+)"),
    ("scan_en_hold", r"^scan_en_hold_wns (\S+)"),
    ("insertion", r"^insertion (\S+)"),
    ("skew", r"^skew (\S+)"),
    ("neighbours", r"^neighbours_worst (\S+)"),
    ("boundary", r"^boundary_worst (\S+)"),
    ("seconds", r"^runtime (\S+) s"),
    ("peak_mb", r"peak memory (\d+) MB"),
]


def session(out, corner, mode):
    key = f"flat_timing_{corner}_{mode}"
    report = out / f"{corner}_{mode}.rpt"
    if not report.is_file():
        return key, None, f"FAIL {key}: no report {report}"
    text = report.read_text()
    verdict = re.search(rf"^(PASS|FAIL) {key}\b.*$", text, re.M)
    if not verdict:
        return key, None, f"FAIL {key}: no result line in {report}"
    row = {}
    for name, pattern in FIGURES:
        match = re.search(pattern, text, re.M)
        row[name] = match.group(1) if match else "-"
    return key, row, verdict.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--modes", default="func shift")
    args = parser.parse_args()

    lines = []
    failed = []
    header = ["corner", "mode"] + [name for name, _ in FIGURES] + ["result"]
    lines.append("  ".join(f"{name:>10}" for name in header))
    for corner in args.corners.split():
        for mode in args.modes.split():
            key, row, verdict = session(args.out, corner, mode)
            passed = verdict.startswith("PASS ")
            if not passed:
                failed.append(f"{corner}_{mode}")
            cells = [corner, mode] + [row[name] if row else "-" for name, _ in FIGURES]
            cells.append("PASS" if passed else "FAIL")
            lines.append("  ".join(f"{cell:>10}" for cell in cells))

    sessions = len(args.corners.split()) * len(args.modes.split())
    if failed:
        overall = f"FAIL flat_timing: {', '.join(failed)} of {sessions} sessions"
    else:
        overall = f"PASS flat_timing: {sessions} sessions"
    lines += ["", "Times in ps; seconds and peak_mb are each session's own.", overall]
    (args.out / "summary.rpt").write_text("\n".join(lines) + "\n")
    print(overall)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
