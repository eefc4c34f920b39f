#!/usr/bin/env python3
"""Die outline of the array from the slice's core height outward.

Prints the reStructuredText table of the specification's section on the
strip outline; --check exits 1 when a die breaks its area goal or a channel
its width, for the rows that claim to meet them.

    strip_outline.py [--check] [--height UM ...]
"""

import argparse
import math
import sys

ROW = 0.27                  # um, the kit's row height
SLICE_CORE_AREA = 17778.0   # um2 at 52% utilization, release 1.x
TOP_REGION_AREA = 9218.0    # um2 at 52% utilization, release 1.x
SLICE_RING = 2.16           # um, die over core in each dimension
TOP_MARGINS = 3.51          # um, the top's rows north and south of the slices
CHANNEL = 9.67              # um, each of four channels
END_MARGINS = 13.1          # um, beyond slices 0 and 3 together
SLICE_GOAL = 19000.0        # um2
TOP_GOAL = 92000.0          # um2
CHANNEL_LIMIT = 10.0        # um

# core heights: the release's, and the strip's around its 65 um target
HEIGHTS = [("release 1.x", 119.07), ("strip", 60.0), ("strip", 65.0), ("strip", 70.0), ("strip", 75.0)]

# memory sets of a slice: bank name, width and height (um), banks, holding
# memories (fakeregfile_128x64, 8.36 um wide) and keep-out (um)
SETS = [
    ("A", "fakeram7_128x64", 16.72, 21.6, 16, 2, 1.0),
    ("B", "fakeregfile_128x64", 8.36, 33.6, 16, 2, 1.0),
]
HOLD_WIDTH = 8.36
HOLD_HEIGHT = 33.6
TARGET = 65.0

def outline(height):
    rows = math.ceil(round(height / ROW, 6))
    core_height = rows * ROW
    core_width = SLICE_CORE_AREA / core_height
    slice_width = core_width + SLICE_RING
    slice_height = core_height + SLICE_RING
    top_height = slice_height + TOP_MARGINS
    region_width = TOP_REGION_AREA / top_height
    top_width = 4 * slice_width + 4 * CHANNEL + region_width + END_MARGINS
    return {
        "rows": rows,
        "core": (core_width, core_height),
        "slice": (slice_width, slice_height, slice_width * slice_height),
        "region": region_width,
        "top": (top_width, top_height, top_width * top_height),
        "aspect": top_width / top_height,
    }


def table(headings, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for index, heading in enumerate(headings):
        print(f"   {'*' if index == 0 else ' '} - {heading}")
    for row in rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--height", type=float, action="append", default=[], help="another core height (um)")
    arguments = parser.parse_args()
    failures = []

    rows = []
    for name, height in HEIGHTS + [("asked", height) for height in arguments.height]:
        figures = outline(height)
        core_width, core_height = figures["core"]
        slice_width, slice_height, slice_area = figures["slice"]
        top_width, top_height, top_area = figures["top"]
        rows.append([name, f"{core_height:.2f} ({figures['rows']})", f"{core_width:.1f}",
                     f"{slice_width:.1f} x {slice_height:.2f}, {slice_area:,.0f}", f"{figures['region']:.1f}",
                     f"{top_width:,.1f} x {top_height:.2f}, {top_area:,.0f}", f"{figures['aspect']:.1f}:1"])
        if slice_area > SLICE_GOAL:
            failures.append(f"core {core_height:.2f} um: slice die {slice_area:.0f} um2 over {SLICE_GOAL:.0f}")
        if top_area > TOP_GOAL:
            failures.append(f"core {core_height:.2f} um: top die {top_area:.0f} um2 over {TOP_GOAL:.0f}")
    table(["Core", "Core height (um, rows)", "Slice core width (um)", "Slice die (um, um2)",
           "Top region width (um)", "Top die (um, um2)", "Aspect"], rows)

    figures = outline(TARGET)
    core_width, core_height = figures["core"]
    rows = []
    for name, bank, width, height, banks, holding, keepout in SETS:
        row = banks * width + holding * HOLD_WIDTH + (banks + holding) * keepout
        under_bank = core_height - height - keepout
        under_hold = core_height - HOLD_HEIGHT - keepout
        stack = row - core_width
        stacked = f"{core_height - 2 * (height + keepout):.1f}" if stack > 0 else "no stack"
        rows.append([f"{name}: {banks} x ``{bank}`` and {holding} holding memories",
                     f"{row:.1f}", f"{core_width:.1f}", f"{max(0.0, stack):.1f}",
                     f"{under_bank:.1f}", f"{under_hold:.1f}", stacked])
    table(["Memory set of a slice", "Memory row with keep-outs (um)", "Core width (um)", "Row to stack (um)",
           "Band under a bank (um)", "Band under a holding memory (um)", "Band where two banks stack (um)"], rows)

    if CHANNEL > CHANNEL_LIMIT:
        failures.append(f"channel {CHANNEL} um over {CHANNEL_LIMIT}")
    if arguments.check and failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
