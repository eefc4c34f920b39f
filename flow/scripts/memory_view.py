#!/usr/bin/env python3
"""Write a copy of a memory's LEF whose M4 shapes keep clear of its pin edge."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the kit's LEF of the memory")
    parser.add_argument("output", help="the copy, under the build folder")
    parser.add_argument("--obstruction", type=float, default=0.096,
                        help="least distance of the M4 obstruction from the pin edge, um")
    parser.add_argument("--supply", type=float, default=0.144,
                        help="least distance of the M4 supply stripes from the pin edge, um")
    args = parser.parse_args()

    # The signal pins are 0.024 um squares on M4 at x = 0. A via to M5 needs
    # M4 enclosure past the square, and end-of-line spacing to the supply
    # stripes, so both are pulled back from x = 0.
    section = None
    layer = None
    moved = 0
    lines = []
    for line in open(args.lef):
        words = line.split()
        if words[:2] in (["PIN", "VDD"], ["PIN", "VSS"]):
            section = "supply"
        elif words[:1] == ["PIN"]:
            section = "signal"
        elif words[:1] == ["OBS"]:
            section = "obstruction"
        elif words[:1] == ["END"] and section == "obstruction":
            section = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
        rect = re.match(r"(\s*RECT\s+)(\S+)(\s+.*)$", line)
        if rect and layer == "M4" and section in ("supply", "obstruction"):
            least = args.supply if section == "supply" else args.obstruction
            if float(rect.group(2)) < least:
                line = f"{rect.group(1)}{least:.3f}{rect.group(3)}\n"
                moved += 1
        lines.append(line)

    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"{args.output}: {moved} M4 shapes pulled back from the pin edge")


if __name__ == "__main__":
    main()
