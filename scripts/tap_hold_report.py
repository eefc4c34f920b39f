#!/usr/bin/env python3
"""H-tree tap arrivals and cross-slice hold of the flat array, one report for all corners.

Runs scripts/tap_hold.tcl once a corner in the timing tool, each run
reading both levels' netlists and parasitics from the FLAT_* variables of
the environment, and writes the corners' sections and a verdict into one
report. Exits 1 when a corner misses a limit or its run fails or ends
early.

    tap_hold_report.py --pnr TOOL --report FILE --corner slow 'LIBERTY ...' --corner fast 'LIBERTY ...'
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

TIMING_SCRIPT = pathlib.Path(__file__).with_name("tap_hold.tcl")
SPREAD = re.compile(r"^tap spread (-?[0-9.]+) ps")
HOLD = re.compile(r"^worst cross-slice hold (-?[0-9.]+) ps, (\S+) at (\S+)")


def run_corner(pnr, corner, liberty, report):
    stem = report.with_name(f"{report.stem}_{corner}")
    section = stem.with_suffix(".txt")
    log = stem.with_suffix(".log")
    section.unlink(missing_ok=True)
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_LIBERTY=liberty, FLAT_REPORT=str(section),
                       FLAT_PATHS=f"{stem}_paths.txt")
    with open(log, "w") as output:
        status = subprocess.run([pnr, "-exit", str(TIMING_SCRIPT)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    lines = section.read_text().splitlines() if section.exists() else []
    return status, lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pnr", required=True, help="timing tool")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"))
    options = parser.parse_args()

    options.report.parent.mkdir(parents=True, exist_ok=True)
    text = [f"H-tree taps and cross-slice hold of greip_top, mode {os.environ.get('FLAT_MODE', 'unknown')}", ""]
    summary = []
    failures = []
    for corner, liberty in options.corner:
        status, lines, log = run_corner(options.pnr, corner, liberty, options.report)
        results = [line for line in lines if line.startswith("RESULT ")]
        text.append(f"== corner {corner}")
        text += [line for line in lines[1:] if not line.startswith("RESULT ")]
        spread = hold = None
        for line in lines:
            if SPREAD.match(line):
                spread = float(SPREAD.match(line).group(1))
            elif HOLD.match(line):
                hold = HOLD.match(line).groups()
        if not results:
            text.append(f"FAIL run: ended early with exit code {status}, see {log}")
            failures.append(f"run at {corner}")
            verdict = "FAIL (run)"
        else:
            verdict = results[-1].removeprefix("RESULT ")
            if verdict != "PASS" or status != 0:
                parts = re.findall(r"\(([^)]*)\)", verdict)
                for part in (parts[0].split(", ") if parts else ["exit code"]):
                    failures.append(f"{part} at {corner}")
        text.append(f"corner {corner}: {verdict}")
        text.append("")
        summary.append((corner, spread, hold, verdict))

    text.append("summary")
    text.append(f"  {'corner':8s} {'tap spread ps':>13s} {'hold ps':>9s}  {'worst group':22s} verdict")
    for corner, spread, hold, verdict in summary:
        spread_text = "none" if spread is None else f"{spread:.1f}"
        hold_text, group = ("none", "") if hold is None else (f"{float(hold[0]):.1f}", hold[1])
        text.append(f"  {corner:8s} {spread_text:>13s} {hold_text:>9s}  {group:22s} {verdict}")
    text.append("")
    if failures:
        text.append("RESULT FAIL (" + ", ".join(failures) + ")")
    else:
        text.append("RESULT PASS")
    options.report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
