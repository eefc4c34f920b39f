#!/usr/bin/env python3
"""Write the bad SDC files on which the hand-off's SDC check is tried."""

import argparse
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="an SDC written by the hand-off")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    text = arguments.sdc.read_text()
    stem = arguments.sdc.stem
    arguments.output.mkdir(parents=True, exist_ok=True)

    # ideal clocks: the file no longer times the built tree
    lines = text.splitlines(keepends=True)
    ideal = [line for line in lines if not line.startswith("set_propagated_clock")]
    if len(ideal) == len(lines):
        raise SystemExit(f"{arguments.sdc} has no set_propagated_clock")
    (arguments.output / f"{stem}_ideal_clock.sdc").write_text("".join(ideal))

    # a file that still leans on the sign-off helpers of this machine
    (arguments.output / f"{stem}_sourced.sdc").write_text("source /opt/signoff/sdc.tcl\n" + text)


if __name__ == "__main__":
    main()
