#!/usr/bin/env python3
"""Size a level's own width from its synthesized netlist at a fixed core height."""

import argparse
import math
import re


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--utilization", type=float, required=True, help="share of the core, 0 to 1")
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--margin", type=float, required=True, help="die edge to core edge, um")
    parser.add_argument("--fixed-width", type=float, default=0.0,
                        help="width of the die taken by hardened blocks and the channels between them, um")
    parser.add_argument("--tap", required=True, help="tap and end cap master")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--segments", type=int, default=1,
                        help="row pieces per row, each with an end cap at both ends")
    parser.add_argument("--prefix", required=True, help="name prefix of the make variables")
    parser.add_argument("--output", required=True, help="make include to write")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    site_width, row_height = 0.054, sizes[args.tap][1]
    area = lambda master: sizes[master][0] * sizes[master][1]

    masters = {}
    for match in re.finditer(r"^\s*(\S+)\s+\\?\S+\s*\(", open(args.netlist).read(), re.M):
        if match.group(1) in sizes:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1

    # flip-flops are counted as the scan flip-flops that replace them after the floorplan
    cells = memories = 0.0
    for master, count in masters.items():
        if sizes[master][1] > row_height:
            memories += count * area(master)
            continue
        scan = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master)
        if scan:
            master = f"SDF{scan.group(1)}x{scan.group(2)}_{scan.group(3)}"
        cells += count * area(master)

    # every row piece has an end cap at each end, and the sized part a tap
    # every 50 um, because the taps of neighbouring rows are staggered by the
    # tap distance
    height = args.rows * row_height
    tap = area(args.tap)
    caps = 2 * args.segments * args.rows * tap
    width = (cells + memories + caps) / (args.utilization * height - args.rows * tap / (2 * args.tap_distance))
    width = math.ceil(width / site_width - 1e-6) * site_width
    taps = caps + args.rows * width / (2 * args.tap_distance) * tap

    die_width = width + args.fixed_width + 2 * args.margin
    with open(args.output, "w") as output:
        output.write(f"# cells {cells:.1f} um2, memories {memories:.1f} um2, taps about {taps:.1f} um2\n")
        output.write(f"# {100 * (cells + memories + taps) / (width * height):.2f} % of a core of {width:.3f} x {height:.3f} um\n")
        output.write(f"export {args.prefix}_CORE_RIGHT = {die_width - args.margin:.3f}\n")
        output.write(f"export {args.prefix}_DIE_WIDTH = {die_width:.3f}\n")
    print(f"{args.output}: core {width:.3f} um wide for {cells + memories + taps:.1f} um2")


if __name__ == "__main__":
    main()
