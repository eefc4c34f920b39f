#!/usr/bin/env python3
"""Write the slice's SPEF with one clock net made far heavier and slower."""

import argparse
import pathlib
import sys


def load_net(spef, net, capacitance, resistance):
    """Scales every capacitance and resistance of the net, its total too."""
    index = None
    inside = None
    scaled = 0
    lines = []
    with open(spef) as source:
        for line in source:
            words = line.split()
            if index is None and len(words) == 2 and words[1] == net and words[0].startswith("*"):
                index = words[0]
            elif words[:1] == ["*D_NET"]:
                if words[1] in (net, index):
                    words[2] = f"{float(words[2]) * capacitance:.6g}"
                    line = " ".join(words) + "\n"
                    inside = "net"
            elif words[:1] == ["*END"]:
                inside = None
            elif inside and words[:1] in (["*CAP"], ["*RES"]):
                inside = words[0]
            elif inside in ("*CAP", "*RES") and len(words) >= 3:
                factor = capacitance if inside == "*CAP" else resistance
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            lines.append(line)
    return "".join(lines), scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--capacitance", type=float, default=20.0)
    parser.add_argument("--resistance", type=float, default=5.0)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    text, scaled = load_net(arguments.spef, arguments.net, arguments.capacitance, arguments.resistance)
    if not scaled:
        sys.exit(f"make_cases.py: no parasitics of {arguments.net} in {arguments.spef}")
    (arguments.output / "greip_slice_clock_loaded.spef").write_text(text)
    label = arguments.spef.with_suffix(".txt")
    (arguments.output / "greip_slice_clock_loaded.txt").write_text(label.read_text())
    print(f"greip_slice_clock_loaded.spef: {scaled} values of {arguments.net} scaled, "
          f"capacitance x{arguments.capacitance:g}, resistance x{arguments.resistance:g}")


if __name__ == "__main__":
    main()
