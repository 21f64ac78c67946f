#!/usr/bin/env python3
"""Window figures of the workload run and bit activity of its waveforms."""

import argparse
import gzip
import json
import re
import sys

KEY = "rast_top:idle_power"
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
PARTS = ("internal", "switching", "leakage", "total")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"FAIL {KEY}: {message}")
    sys.exit(1)


# Figures of the testbench log

def read_figures(log_path):
    figures = {}
    passed = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = fields[2]
            if line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        fail(f"{log_path} has no BENCH PASS line")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{log_path} lacks {' '.join(missing)}")
    values = {name: float(figures[name]) for name in FIGURES}
    if not values["load_start_ns"] < values["load_end_ns"] <= values["idle_start_ns"] < values["idle_end_ns"]:
        fail("the windows are out of order: " + ", ".join(f"{k} {v}" for k, v in values.items()))
    return figures


def command_figure(args):
    print(read_figures(args.log)[args.name])


# Waveform header

def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_header(stream, scope):
    """Map each waveform code to the bit names under scope, most significant first."""
    codes = {}
    path = []
    timescale = None
    pending_timescale = False
    for raw in stream:
        tokens = raw.decode().split()
        if not tokens:
            continue
        if pending_timescale or tokens[0] == "$timescale":
            text = "".join(token for token in tokens if token not in ("$timescale", "$end"))
            if text:
                match = re.fullmatch(r"(\d+)\s*([munpf]?s)", text)
                if not match:
                    fail(f"unreadable timescale {text}")
                timescale = int(match.group(1)) * TIME_UNITS[match.group(2)]
            pending_timescale = "$end" not in tokens
        elif tokens[0] == "$scope":
            path.append(tokens[2])
        elif tokens[0] == "$upscope":
            path.pop()
        elif tokens[0] == "$var":
            kind, width, code, name = tokens[1], int(tokens[2]), tokens[3], tokens[4]
            if kind not in ("wire", "reg", "logic") or path[:len(scope)] != scope:
                continue
            msb = lsb = None
            if len(tokens) > 6 and tokens[5].startswith("["):
                bounds = tokens[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            elif width > 1:
                msb, lsb = width - 1, 0
            full = ".".join(path[len(scope):] + [name])
            names = bit_names(full, msb, lsb)
            if len(names) != width:
                fail(f"{full} declares {width} bits but its range gives {len(names)}")
            codes.setdefault(code.encode(), []).append(names)
        elif tokens[0] == "$enddefinitions":
            if timescale is None:
                fail("the waveform has no timescale")
            return codes, timescale
    fail("the waveform header does not end")


# Toggle counts and high time of every bit

class Signal:
    __slots__ = ("width", "value", "last", "toggles", "high")

    def __init__(self, width, value, time):
        self.width = width
        self.value = value
        self.last = [time] * width
        self.toggles = [0] * width
        self.high = [0] * width

    def change(self, value, time):
        diff = self.value ^ value
        old = self.value
        last = self.last
        while diff:
            low = diff & -diff
            bit = low.bit_length() - 1
            if old & low:
                self.high[bit] += time - last[bit]
            last[bit] = time
            self.toggles[bit] += 1
            diff ^= low
        self.value = value

    def close(self, time):
        for bit in range(self.width):
            if self.value >> bit & 1:
                self.high[bit] += time - self.last[bit]
                self.last[bit] = time


def vector_value(text):
    # Unknown and floating bits count as 0; a two-state simulator writes none.
    if text.strip(b"01"):
        text = text.translate(bytes.maketrans(b"xXzZ", b"0000"))
    return int(text, 2)


def read_vcd(path, scope):
    """Toggles and high time of every bit under scope, over the whole file."""
    with open(path, "rb") as stream:
        codes, timescale = read_header(stream, scope)
        if not codes:
            fail(f"no signal of scope {'.'.join(scope)} in {path}")
        widths = {code: len(groups[0]) for code, groups in codes.items()}
        signals = {}
        start = None
        time = None
        for line in stream:
            head = line[0]
            if head == 35:  # '#'
                time = int(line[1:])
                if start is None:
                    start = time
            elif head == 98 or head == 66:  # 'b'
                text, code = line[1:].split()
                width = widths.get(code)
                if width is None:
                    continue
                value = vector_value(text)
                signal = signals.get(code)
                if signal is None:
                    signals[code] = Signal(width, value, time)
                else:
                    signal.change(value, time)
            elif head in (48, 49, 120, 122, 88, 90):  # '0' '1' 'x' 'z'
                code = line[1:].strip()
                if code not in widths:
                    continue
                value = 1 if head == 49 else 0
                signal = signals.get(code)
                if signal is None:
                    signals[code] = Signal(1, value, time)
                else:
                    signal.change(value, time)
    if start is None or time is None or time <= start:
        fail(f"{path} spans no time")

    duration = time - start
    bits = {}
    for code, groups in codes.items():
        signal = signals.get(code)
        if signal is None:
            continue
        signal.close(time)
        for names in groups:
            for position, name in enumerate(names):
                bit = signal.width - 1 - position
                bits[name] = (signal.toggles[bit], signal.high[bit] / duration)
    return bits, start * timescale, time * timescale


def command_activity(args):
    bits, start, end = read_vcd(args.waveform, args.scope.split("."))
    if args.window is not None and any(abs(given * 1e-9 - found) > 1e-12
                                       for given, found in zip(args.window, (start, end))):
        fail(f"{args.waveform} spans {start * 1e9:.3f} to {end * 1e9:.3f} ns, not the window given")

    with open(args.output, "w") as out:
        out.write(f"# window {start * 1e9:.3f} {end * 1e9:.3f} ns\n")
        out.write(f"# duration {end - start:.6e} s\n")
        for name, (toggles, duty) in bits.items():
            out.write(f"{name}\t{toggles}\t{duty:.6f}\n")
    print(f"{args.output}: {len(bits)} bits over {(end - start) * 1e9:.3f} ns")


# Leakage of every cell averaged over its states

POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


def liberty_leakage(paths):
    """Leakage in W of each cell, from its leakage_power group without a when condition."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)\s*([munpf]?W)"?', text)
        if not unit:
            fail(f"{path} gives no leakage_power_unit")
        scale = int(unit.group(1)) * POWER_UNITS[unit.group(2)]
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", text[match.end():end]):
                body = group.group(1)
                if "when" in body or re.search(r"related_pg_pin\s*:\s*\"?VSS", body):
                    continue
                value = re.search(r"value\s*:\s*\"?([-\d.eE+]+)", body)
                if value:
                    leakage[match.group(1)] = float(value.group(1)) * scale
    return leakage


def average_leakage(figures, leakage):
    if not figures.get("cells"):
        fail(f"the {figures['window']} window counts no cells")
    total = 0.0
    for cell, count in figures["cells"].items():
        if cell not in leakage:
            fail(f"cell {cell} has no leakage without a when condition in the libraries read")
        total += count * leakage[cell]
    return total


# Verdict on the power of both windows

def standard_cells(figures, part):
    """Power of the standard cells in mW: the total less the SRAMs and pads.

    Leakage comes from the libraries' average over all states, not from the
    timer. The timer weighs each state by its pins' duties as if a cell's
    output were independent of its inputs, which halves the leakage of a
    buffer whose input toggles and leaves it whole on a quiet one.
    """
    values = {name: figures[f"total_{name}_w"] - figures[f"macro_{name}_w"] - figures[f"pad_{name}_w"]
              for name in ("internal", "switching")}
    values["leakage"] = figures["cell_leakage_w"]
    values["total"] = sum(values.values())
    return 1e3 * values[part]


def timer_leakage(figures):
    return 1e3 * (figures["total_leakage_w"] - figures["macro_leakage_w"] - figures["pad_leakage_w"])


def command_verdict(args):
    windows = {}
    for window, path in (("load", args.load), ("idle", args.idle)):
        try:
            with open(path) as stream:
                windows[window] = json.load(stream)
        except (OSError, ValueError) as error:
            fail(f"can't read {path}: {error}")
        if windows[window].get("window") != window:
            fail(f"{path} holds the {windows[window].get('window')} window, not the {window} window")

    libraries = sorted(set(windows["load"].get("liberty", [])) | set(windows["idle"].get("liberty", [])))
    if not libraries:
        fail("the power figures name no cell libraries")
    leakage = liberty_leakage(libraries)
    for figures in windows.values():
        figures["cell_leakage_w"] = average_leakage(figures, leakage)

    lines = ["Standard-cell power at TT, in mW, with leakage averaged over each cell's states:", ""]
    lines.append(f"{'Window':<8}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Total':>10}{'SRAMs':>10}"
                 f"{'Timer leakage':>15}")
    for window, figures in windows.items():
        values = [standard_cells(figures, part) for part in PARTS]
        lines.append(f"{window:<8}" + "".join(f"{value:>{width}.3f}" for value, width in zip(values, (10, 11, 10, 10)))
                     + f"{1e3 * figures['macro_total_w']:>10.3f}{timer_leakage(figures):>15.3f}")

    lines += ["", "Standard-cell power by group, in mW (combinational activity propagated by the timer):"]
    for window, figures in windows.items():
        groups = ", ".join(f"{group} {1e3 * figures[f'{group}_total_w']:.3f}"
                           for group in ("sequential", "combinational", "clock"))
        lines.append(f"  {window}: {groups}")

    problems = []
    lines += ["", "Annotated from the waveform:"]
    for window, figures in windows.items():
        counts = []
        for kind, label in (("register", "register outputs"), ("gate", "clock gate pins"), ("port", "input ports")):
            found, total = figures[f"{kind}s_annotated"], figures[f"{kind}s"]
            share = found / total if total else 0.0
            counts.append(f"{found} of {total} {label} ({100 * share:.1f}%)")
            if kind == "gate" and found != total:
                problems.append(f"{window} window: {total - found} clock gate pins have no activity")
            if kind == "register" and share < args.min_share:
                problems.append(f"{window} window: {100 * share:.1f}% of register outputs annotated, "
                                f"under {100 * args.min_share:.1f}%")
        lines.append(f"  {window}: " + ", ".join(counts))
        lines.append(f"  {window}: {figures['registers_unnamed']} flops carry no RTL name and are left to propagation")
        lines += [f"note: {window} window: {note}" for note in figures["notes"]]

    load = standard_cells(windows["load"], "total")
    idle = standard_cells(windows["idle"], "total")
    if not load > 0.0 or not idle > 0.0:
        problems.append(f"no power figure (load {load} mW, idle {idle} mW)")
    lines.append("")
    if problems:
        verdict = "FAIL"
        lines.append(f"FAIL {KEY}: " + "; ".join(problems))
    else:
        ratio = idle / load
        verdict = "PASS" if ratio <= args.limit else "FAIL"
        lines.append(f"{verdict} {KEY}: idle {idle:.3f} mW is {100 * ratio:.2f}% of load {load:.3f} mW "
                     f"(limit {100 * args.limit:.1f}%)")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    figure = commands.add_parser("figure", help="print one window figure of a passing workload log")
    figure.add_argument("log")
    figure.add_argument("name", choices=FIGURES)
    figure.set_defaults(run=command_figure)

    activity = commands.add_parser("activity", help="toggles and duty of every bit under a scope")
    activity.add_argument("waveform")
    activity.add_argument("output")
    activity.add_argument("--scope", default="rast_power_tb.tb.dut")
    activity.add_argument("--window", nargs=2, type=float, metavar=("START_NS", "END_NS"))
    activity.set_defaults(run=command_activity)

    verdict = commands.add_parser("verdict", help="idle power against load power, PASS or FAIL")
    verdict.add_argument("load", help="power figures of the load window (JSON)")
    verdict.add_argument("idle", help="power figures of the idle window (JSON)")
    verdict.add_argument("--limit", type=float, required=True, help="highest idle to load ratio")
    verdict.add_argument("--min-share", type=float, required=True,
                         help="lowest share of register outputs annotated in each window")
    verdict.add_argument("--output", help="copy of the summary")
    verdict.set_defaults(run=command_verdict)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
