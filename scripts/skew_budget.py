#!/usr/bin/env python3
"""Clock skew budget of the array at each corner: taps, the slice's own skew, the top's offsets.

Takes the tap spread of each corner from the tap and cross-slice hold
report, times the slice alone (scripts/skew_budget_slice.tcl) for its own
skew and its port registers, and the flat array (scripts/skew_budget_flat.tcl)
for the offsets of the top's registers below their taps. Both sessions read
their inputs from the SKEW_* and FLAT_* variables of the environment. Exits 1
when a figure misses its limit, or a report or run gives no figure.

    skew_budget.py --pnr TOOL --report FILE --tap-hold FILE --tap-limit PS
                   --corner slow 'SLICE LIBERTY' 'FLAT LIBERTY' --corner fast ...
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).parent
FIGURES = {
    "slice_skew": re.compile(r"^slice skew (-?[0-9.]+) ps"),
    "port_range": re.compile(r"^port range ([0-9.]+) ps, ([-+][0-9.]+) to ([-+][0-9.]+) ps from the slice mean"),
    "top_offset": re.compile(r"^top offset ([-+][0-9.]+) to ([-+][0-9.]+) ps from the slice mean"),
    "worst_offset": re.compile(r"^worst top offset ([-+][0-9.]+) ps"),
}


def tap_spreads(path):
    """{corner: spread} from the summary of the tap and cross-slice hold report."""
    spreads = {}
    if not path.exists():
        return spreads
    summary = False
    for line in path.read_text().splitlines():
        if line == "summary":
            summary = True
            continue
        words = line.split()
        if summary and len(words) >= 2 and re.fullmatch(r"-?[0-9.]+", words[1]):
            spreads[words[0]] = float(words[1])
    return spreads


def run(pnr, script, environment, section):
    section.unlink(missing_ok=True)
    log = section.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run([pnr, "-exit", str(SCRIPTS / script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    lines = section.read_text().splitlines() if section.exists() else []
    return status, lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pnr", required=True, help="timing tool")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--tap-hold", type=pathlib.Path, required=True)
    parser.add_argument("--tap-limit", type=float, required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "SLICE_LIBERTY", "FLAT_LIBERTY"))
    options = parser.parse_args()

    options.report.parent.mkdir(parents=True, exist_ok=True)
    stem = options.report.with_suffix("")
    spreads = tap_spreads(options.tap_hold)
    text = ["clock skew budget of the array, mode func", ""]
    failures = []
    summary = []
    for corner, slice_liberty, flat_liberty in options.corner:
        text.append(f"== corner {corner}")
        figures = {}

        # taps
        spread = spreads.get(corner)
        if spread is None:
            text.append(f"FAIL taps: no tap spread at {corner} in {options.tap_hold}")
            failures.append(f"taps at {corner}")
        else:
            text.append(f"tap spread {spread:.1f} ps (limit {options.tap_limit:g}), from {options.tap_hold.name}")
            if spread > options.tap_limit:
                text.append(f"FAIL taps: spread {spread:.1f} ps")
                failures.append(f"taps at {corner}")
        text.append("")

        # slice alone, then flat
        sessions = [
            ("slice", "skew_budget_slice.tcl", dict(os.environ, SKEW_CORNER=corner, SKEW_LIBERTY=slice_liberty,
                                                   SKEW_REPORT=f"{stem}_slice_{corner}.txt")),
            ("flat", "skew_budget_flat.tcl", dict(os.environ, FLAT_MODE="func", FLAT_CORNER=corner,
                                                 FLAT_LIBERTY=flat_liberty, FLAT_REPORT=f"{stem}_flat_{corner}.txt",
                                                 FLAT_PATHS=f"{stem}_flat_{corner}_paths.txt")),
        ]
        for level, script, environment in sessions:
            section = pathlib.Path(f"{stem}_{level}_{corner}.txt")
            status, lines, log = run(options.pnr, script, environment, section)
            text += [line for line in lines if not line.startswith("RESULT ")]
            for line in lines:
                for name, pattern in FIGURES.items():
                    if pattern.match(line):
                        figures[name] = pattern.match(line).groups()
            results = [line for line in lines if line.startswith("RESULT ")]
            if not results:
                text.append(f"FAIL run: the {level} session ended early with exit code {status}, see {log}")
                failures.append(f"{level} run at {corner}")
            elif results[-1] != "RESULT PASS" or status != 0:
                parts = re.findall(r"\(([^)]*)\)", results[-1])
                failures += [f"{part} at {corner}" for part in (parts[0].split(", ") if parts else ["exit code"])]
            text.append("")
        for name in FIGURES:
            if name not in figures:
                text.append(f"FAIL figures: no {name.replace('_', ' ')} at {corner}")
                failures.append(f"figures at {corner}")
        summary.append((corner, spread, figures))

    def show(figures, name, form):
        return form(*figures[name]) if name in figures else "none"

    text.append("summary")
    text.append(f"  {'corner':8s} {'taps ps':>8s} {'slice skew ps':>14s} {'top offset ps':>16s} "
                f"{'worst ps':>9s} {'port range ps':>22s}")
    for corner, spread, figures in summary:
        text.append("  {:8s} {:>8s} {:>14s} {:>16s} {:>9s} {:>22s}".format(
            corner, "none" if spread is None else f"{spread:.1f}",
            show(figures, "slice_skew", lambda skew: skew),
            show(figures, "top_offset", lambda low, high: f"{low} to {high}"),
            show(figures, "worst_offset", lambda worst: worst),
            show(figures, "port_range", lambda width, low, high: f"{width} ({low} to {high})")))
    text.append("")
    text.append("RESULT FAIL (" + ", ".join(failures) + ")" if failures else "RESULT PASS")
    options.report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
