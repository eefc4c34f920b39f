#!/usr/bin/env python3
"""Write faulty copies of a placed layout on which the scan shift check is tried."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "scan_shift"))
import scan_chains  # noqa: E402


def terminal(inst, pin):
    return f"( {inst} {pin} )"


def edit(text, changes):
    """Each change replaces one terminal of the NETS section, all at once."""
    start = text.index("\nNETS ")
    head, nets = text[:start], text[start:]
    marks = {}
    for index, (old, new) in enumerate(changes):
        if nets.count(old) != 1:
            sys.exit(f"make_cases.py: {old} is not on exactly one net")
        mark = f"\0{index}\0"
        nets = nets.replace(old, mark)
        marks[mark] = new
    for mark, new in marks.items():
        nets = nets.replace(mark, new)
    return head + nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = scan_chains.read_def(args.layout)
    chains, errors, _ = scan_chains.trace_level(design, {}, {})
    if errors:
        sys.exit(f"make_cases.py: the layout is faulty already: {errors[0]}")
    members = [chain["members"] for chain in chains.values()]
    if len(members) < 2 or min(len(chain) for chain in members) < 400:
        sys.exit("make_cases.py: the cases need two chains of 400 flip-flops")
    text = open(args.layout).read()

    first, second = members[0], members[1]
    cases = {
        # two flip-flops of one chain read each other's scan input
        "swapped_si": [(terminal(first[100], "SI"), terminal(first[200], "SI")),
                       (terminal(first[200], "SI"), terminal(first[100], "SI"))],
        # two chains cross over halfway
        "crossed_chains": [(terminal(first[300], "SI"), terminal(second[300], "SI")),
                           (terminal(second[300], "SI"), terminal(first[300], "SI"))],
        # a scan input left open
        "cut_chain": [(terminal(second[150], "SI"), "")],
        # a scan flip-flop that does not read scan_en
        "open_enable": [(terminal(second[250], "SE"), "")],
    }
    os.makedirs(args.out, exist_ok=True)
    for name, changes in cases.items():
        with open(os.path.join(args.out, f"{name}.def"), "w") as out:
            out.write(edit(text, changes))
        print(f"{name}: {', '.join(scan_chains.unescape(old) for old, _ in changes)}")


if __name__ == "__main__":
    main()
