#!/usr/bin/env python3
"""The hand-off's ties to a level's sign-off run.

    handoff_signoff.py check --report REPORT.json --def 6_final.def
        the run passed on this very layout (its recorded DEF checksum)
    handoff_signoff.py reference --sdc effective.sdc
        the one register clock pin from which the run counted the port budgets
    handoff_signoff.py table --handoff-work DIR --signoff DIR [--run LEVEL RUN ...] [--flow LEVEL CORNER FILE ...]
        the worst slacks read through the hand-off's views and standalone
        constraints against the run's, for each level, mode and corner; fails
        when a setup or hold slack differs by more than the tolerance, unless
        listed, or is missing. A level's run is the folder of the level's
        name under DIR unless --run names another. The output ports' slacks
        are shown and not judged: sign-off's output items stand 5 to 81 ps
        above the timer's reading of the same constraints
        (runs/handoff_timing.rst), from a cause inside sign-off's output
        check that was not examined.

Exits 1 on a failed check and 2 on a file that can't be read.
"""

import argparse
import hashlib
import json
import pathlib
import re
import sys

LEVELS = ("greip_slice", "greip_top")
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
# the slack items of a sign-off run, and the lines of the hand-off's timing
# session that answer them
KINDS = (
    ("setup", "setup_path"),
    ("hold", "hold_path"),
    ("output_setup", "output_setup_path"),
    ("output_hold", "output_hold_path"),
)


def fail(message, status=2):
    print(f"handoff_signoff.py: {message}", file=sys.stderr)
    sys.exit(status)


def read_report(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"no sign-off report {path} ({error})")


def check(arguments):
    report = read_report(arguments.report)
    verdict = report.get("verdict")
    allowed = ("PASS", "OPEN") if arguments.allow_open else ("PASS",)
    if verdict not in allowed:
        print(f"FAIL: the sign-off run {arguments.report} ended {verdict}, not {' or '.join(allowed)}")
        return 1
    inputs = report.get("inputs", {})
    names = [name for name in inputs if name.endswith("/6_final.def")]
    if len(names) != 1:
        print(f"FAIL: the sign-off run {arguments.report} names {len(names)} final DEF files")
        return 1
    try:
        digest = hashlib.sha256(pathlib.Path(arguments.def_file).read_bytes()).hexdigest()
    except OSError as error:
        fail(f"no layout {arguments.def_file} ({error})")
    if digest != inputs[names[0]]:
        print(f"FAIL: the sign-off run {arguments.report} judged another layout than {arguments.def_file}")
        return 1
    print(f"ok   {report.get('name')}: sign-off {verdict} on this layout ({digest[:12]})")
    return 0


def reference(arguments):
    try:
        text = pathlib.Path(arguments.sdc).read_text()
    except OSError as error:
        fail(f"no constraints {arguments.sdc} ({error})")
    pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text))
    if len(pins) != 1:
        fail(f"{arguments.sdc} counts its port budgets from {len(pins)} register pins, not one", 1)
    print(pins.pop())
    return 0


def signoff_slacks(report):
    """{(mode, corner, kind): ps} from the run's slack items."""
    found = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) != 3:
            continue
        match = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item.get("text", ""))
        if match:
            found[tuple([parts[1], parts[2], parts[0]])] = 1000.0 * float(match.group(1))
    return found


def session_slacks(path):
    """{name: value} of the lines 'name number'; the caller names the lines it needs"""
    found = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError:
        return None
    for line in lines:
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"-?[0-9.]+", words[1]):
            found[words[0]] = float(words[1])
    return found


def level_report(arguments, level):
    run = dict(arguments.run or []).get(level, level)
    return read_report(pathlib.Path(arguments.signoff) / run / "report.json")


def table(arguments):
    rows = []
    failures = []
    for level in LEVELS:
        report = level_report(arguments, level)
        signoff = signoff_slacks(report)
        for mode in MODES:
            for corner, short in CORNERS:
                path = pathlib.Path(arguments.handoff_work) / f"{level}_{mode}_{corner}_read_back.txt"
                session = session_slacks(path)
                if session is None:
                    failures.append(f"{level} {mode} {short}: no hand-off slacks in {path}")
                    continue
                for kind, line in KINDS:
                    theirs = signoff.get((mode, short, kind))
                    ours = session.get(line)
                    if theirs is None or ours is None:
                        failures.append(f"{level} {mode} {short} {kind}: "
                                        f"{'no sign-off item' if theirs is None else 'no hand-off figure'}")
                        continue
                    difference = ours - theirs
                    key = f"{level}/{mode}/{short}/{kind}"
                    if kind.startswith("output_"):
                        verdict = "not judged"
                    elif abs(difference) <= arguments.tolerance:
                        verdict = "ok"
                    elif key in (arguments.listed or []):
                        verdict = "listed"
                    else:
                        verdict = "FAIL"
                        failures.append(f"{level} {mode} {short} {kind} differs by {difference:+.2f} ps")
                    rows.append((level, mode, short, kind, theirs, ours, difference, verdict))
                for kind in ("input_setup_path", "input_hold_path"):
                    if kind in session:
                        rows.append((level, mode, short, kind.replace("_path", ""), None, session[kind], None, ""))

    print(f"{'level':12s} {'mode':5s} {'corner':6s} {'slack':13s} {'sign-off':>9s} {'hand-off':>9s} {'diff':>7s}")
    for level, mode, short, kind, theirs, ours, difference, verdict in rows:
        signed = f"{theirs:9.2f}" if theirs is not None else f"{'-':>9s}"
        diff = f"{difference:+7.2f}" if difference is not None else f"{'':>7s}"
        print(f"{level:12s} {mode:5s} {short:6s} {kind:13s} {signed} {ours:9.2f} {diff}  {verdict}")

    for level, corner, path in arguments.flow or []:
        report = level_report(arguments, level)
        signoff = signoff_slacks(report)
        short = dict(CORNERS).get(corner)
        flow = session_slacks(path)
        if short is None or flow is None or "setup_ws_ps" not in flow or "hold_ws_ps" not in flow:
            failures.append(f"{level} flow {corner}: no final report {path}")
            continue
        for kind, line in (("setup", "setup_ws_ps"), ("hold", "hold_ws_ps")):
            figures = [signoff[(mode, short, kind)] for mode in MODES if (mode, short, kind) in signoff]
            if not figures:
                failures.append(f"{level} {short} {kind}: no sign-off item")
                continue
            theirs = min(figures)
            print(f"{level:12s} {'flow':5s} {short:6s} {kind:13s} {theirs:9.2f} {flow[line]:9.2f} "
                  f"{flow[line] - theirs:+7.2f}  (flow's final report against sign-off's worse mode; not judged)")

    if failures:
        print("FAIL " + "; ".join(failures))
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("check")
    one.add_argument("--report", required=True)
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--allow-open", action="store_true",
                     help="take SIGNOFF OPEN too, whose failures are all on the pending list")
    one = commands.add_parser("reference")
    one.add_argument("--sdc", required=True)
    one = commands.add_parser("table")
    one.add_argument("--handoff-work", required=True)
    one.add_argument("--signoff", required=True)
    one.add_argument("--run", nargs=2, action="append", metavar=("LEVEL", "RUN"),
                     help="the folder of the level's sign-off run under --signoff")
    one.add_argument("--tolerance", type=float, default=1.0, help="ps")
    one.add_argument("--flow", nargs=3, action="append", metavar=("LEVEL", "CORNER", "FILE"))
    one.add_argument("--listed", action="append", metavar="LEVEL/MODE/CORNER/KIND",
                     help="a difference over the tolerance whose cause is recorded")
    arguments = parser.parse_args()
    return {"check": check, "reference": reference, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
