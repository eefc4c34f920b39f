#!/usr/bin/env python3
"""Clock taps, insertion and skew of the array, flat across both levels.

The top's clock arrivals (flow/scripts/htree_arrivals.tcl, one file a corner)
give every H-tree tap and the top's own registers. A slice's registers are
clocked at its tap plus the slice's own register latency, which its report
of the same corner gives. Exits 1 when a figure breaks the specification's
limit, or when a clock buffer or inverter of the top drives no load.

    clock_report.py --arrivals TOP_SLOW TOP_FAST --slice SLICE_SLOW SLICE_FAST
"""

import argparse
import sys

# the specification's limits, in ps
TAP_SPREAD = 15.0
INSERTION = 595.0
SKEW = 100.0


def read_arrivals(path):
    figures = {"taps": {}, "wires": {}, "unloaded": []}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                figures["corner"] = words[1]
            elif words[0] == "stage":
                figures["stage"] = words[1]
            elif words[0] == "tap":
                figures["taps"][words[2]] = float(words[3])
            elif words[0] == "clock_buffers":
                figures["clock_buffers"] = (int(words[1]), int(words[2]))
            elif words[0] == "unloaded":
                figures["unloaded"].append(words[1])
            elif words[0] == "wire":
                figures["wires"][words[1]] = float(words[2])
            elif words[0] in ("registers", "memories"):
                count, earliest, latest, mean = words[1:5]
                figures[words[0]] = (int(count), float(earliest), float(latest), float(mean))
    for key in ("corner", "registers", "clock_buffers"):
        if key not in figures:
            raise SystemExit(f"clock_report.py: {path} has no {key} line")
    if not figures["taps"]:
        raise SystemExit(f"clock_report.py: {path} has no taps")
    if figures["clock_buffers"][1] != len(figures["unloaded"]):
        raise SystemExit(f"clock_report.py: {path} counts {figures['clock_buffers'][1]} unloaded clock buffers "
                         f"and names {len(figures['unloaded'])}")
    return figures


def read_slice(path):
    corner = None
    latency = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif words[:1] == ["register_latency_ps"]:
                latency = (float(words[1]), float(words[2]))
    if corner is None or latency is None:
        raise SystemExit(f"clock_report.py: {path} has no corner or register latency")
    return corner, latency


def corner_figures(top, slice_latency):
    taps = top["taps"]
    slice_taps = {pin: arrival for pin, arrival in taps.items() if pin.endswith("/clk")}
    if not slice_taps:
        raise SystemExit("clock_report.py: no slice clock pin among the taps")
    earliest, latest = slice_latency
    count, top_earliest, top_latest, top_mean = top["registers"]
    first = min(min(slice_taps.values()) + earliest, top_earliest)
    last = max(max(slice_taps.values()) + latest, top_latest)
    return {
        "tap_earliest": min(taps.values()),
        "tap_latest": max(taps.values()),
        "tap_spread": max(taps.values()) - min(taps.values()),
        "insertion": last,
        "earliest": first,
        "skew": last - first,
        "slice_registers": (min(slice_taps.values()) + earliest, max(slice_taps.values()) + latest),
        "top_registers": (top_earliest, top_latest, top_mean, count),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--arrivals", nargs="+", required=True, help="top arrivals, one file a corner")
    parser.add_argument("--slice", nargs="+", required=True, help="slice reports, one a corner")
    options = parser.parse_args()

    slices = dict(read_slice(path) for path in options.slice)
    failures = []
    for path in options.arrivals:
        top = read_arrivals(path)
        corner = top["corner"]
        if corner not in slices:
            raise SystemExit(f"clock_report.py: no slice report for the {corner} corner")
        figures = corner_figures(top, slices[corner])

        print(f"corner {corner} ({top.get('stage', 'unknown stage')})")
        print("  tap                              arrival (ps)")
        for pin, arrival in sorted(top["taps"].items(), key=lambda item: item[1]):
            print(f"  {pin:32s} {arrival:8.1f}")
        if top["wires"]:
            print("  H-tree wire                      length (um)")
            for net, length in sorted(top["wires"].items()):
                print(f"  {net:32s} {length:8.1f}")
        top_earliest, top_latest, top_mean, count = figures["top_registers"]
        slice_earliest, slice_latest = figures["slice_registers"]
        print(f"  top registers      {count:6d}   {top_earliest:7.1f} to {top_latest:7.1f} ps, mean {top_mean:.1f}")
        print(f"  slice registers             {slice_earliest:7.1f} to {slice_latest:7.1f} ps")
        if "memories" in top:
            memories = top["memories"]
            print(f"  top memories       {memories[0]:6d}   {memories[1]:7.1f} to {memories[2]:7.1f} ps")

        buffers, unloaded = top["clock_buffers"]
        print(f"  clock buffers      {buffers:6d}   without a load: {unloaded}")
        for name in top["unloaded"]:
            print(f"    {name}")
        if unloaded:
            failures.append(f"unloaded clock buffers at {corner}")

        checks = [
            ("tap spread", figures["tap_spread"], TAP_SPREAD),
            ("insertion", figures["insertion"], INSERTION),
            ("register skew", figures["skew"], SKEW),
        ]
        for name, value, limit in checks:
            verdict = "ok" if value <= limit else "FAIL"
            print(f"  {name:18s} {value:7.1f} ps, limit {limit:.0f}  {verdict}")
            if value > limit:
                failures.append(f"{name} at {corner}")
        print()

    if failures:
        print("FAIL " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
