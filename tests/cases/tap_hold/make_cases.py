#!/usr/bin/env python3
"""Write the top netlist with the top's own tap cut off one leaf of the H-tree."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)


def statements(text):
    current = []
    for line in text.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";") or line.strip() in ("endmodule", ""):
            yield "".join(current)
            current = []
    if current:
        yield "".join(current)


def cut_tap(netlist, leaf):
    """Moves every load of the leaf but the slices' clock pins to a new wire
    that nothing drives, so the leaf keeps its driver and the slice's pin."""
    cut = f"{leaf}_cut"
    connection = re.compile(r"\.(\w+)\(\s*" + re.escape(leaf) + r"\s*\)")
    parts = []
    moved = []
    declared = False
    for part in statements(netlist.read_text()):
        instance = INSTANCE.match(part)
        if instance and instance.group(1) not in ("module", "wire", "assign", "input", "output") \
                and not instance.group(2).startswith("u_slice"):
            def move(match):
                if match.group(1) == "Y":
                    return match.group(0)
                moved.append(f"{instance.group(2)}/{match.group(1)}")
                return f".{match.group(1)}({cut})"
            part = connection.sub(move, part)
        if not declared and part.lstrip().startswith("wire "):
            part = f" wire {cut};\n" + part
            declared = True
        parts.append(part)
    return "".join(parts), moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--leaf", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    text, moved = cut_tap(arguments.netlist, arguments.leaf)
    if not moved:
        sys.exit(f"make_cases.py: no tap of the top on {arguments.leaf}")
    (arguments.output / "greip_top_tap_cut.v").write_text(text)
    print(f"greip_top_tap_cut.v: {', '.join(moved)} cut off {arguments.leaf}")


if __name__ == "__main__":
    main()
