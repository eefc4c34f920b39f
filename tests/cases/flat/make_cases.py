#!/usr/bin/env python3
"""Write the bad inputs on which the flat timing run is tried."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
HOLD_CELL = re.compile(r"^HB\dxp67_ASAP7_75t_[LR]$")


def statements(text):
    """Splits a module body into statements, each with the lines it spans."""
    current = []
    for line in text.splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";") or line.strip() in ("endmodule", ""):
            yield "".join(current)
            current = []
    if current:
        yield "".join(current)


def remove_hold_cells(netlist):
    parts = list(statements(netlist.read_text()))
    inputs, outputs = set(), set()
    cells = {}
    loads = {}
    for index, part in enumerate(parts):
        port = PORT.match(part)
        if port:
            direction, high, low, name = port.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
            continue
        instance = INSTANCE.match(part)
        if not instance or instance.group(1) in ("module", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(instance.group(3)))
        cells[index] = (instance.group(1), pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))
    inputs.discard("clk")

    drivers = {}
    for index, (cell, pins) in cells.items():
        if HOLD_CELL.match(cell):
            drivers[pins["Y"]] = index

    removed = set()
    rename = {}

    # input side: each delay cell fed by a port or by a removed one
    frontier = sorted(inputs)
    while frontier:
        net = frontier.pop()
        for index, pin in loads.get(net, []):
            cell, pins = cells[index]
            if pin != "A" or index in removed or not HOLD_CELL.match(cell) or pins["Y"] in outputs:
                continue
            removed.add(index)
            rename[pins["Y"]] = net
            frontier.append(pins["Y"])

    # output side: each delay cell that drives a port or a removed one
    frontier = sorted(outputs)
    while frontier:
        net = frontier.pop()
        index = drivers.get(net)
        if index is None or index in removed:
            continue
        source = cells[index][1]["A"]
        if source in inputs or source in rename:
            continue
        removed.add(index)
        rename[source] = net
        frontier.append(source)

    def resolve(net):
        while net in rename:
            net = rename[net]
        return net

    def reconnect(match):
        net = match.group(2).strip()
        if net not in rename:
            return match.group(0)
        net = resolve(net)
        # an escaped name ends at white space
        return f".{match.group(1)}({net} )" if net.startswith("\\") else f".{match.group(1)}({net})"

    text = []
    for index, part in enumerate(parts):
        if index in removed:
            continue
        if index in cells:
            part = CONNECTION.sub(reconnect, part)
        text.append(part)
    return "".join(text), len(removed)


def cut_period(sdc, period):
    lines = sdc.read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if line.lstrip().startswith("create_clock"):
            cut, count = re.subn(r"\b1000\b", str(period), line)
            if count:
                lines[number] = cut
                return "".join(lines)
    sys.exit(f"make_cases.py: no 1000 ps clock in {sdc}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--period", type=int, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    text, count = remove_hold_cells(arguments.netlist)
    if not count:
        sys.exit("make_cases.py: no hold delay cell found on a port path")
    (arguments.output / "greip_slice_hold_cells_removed.v").write_text(text)
    print(f"greip_slice_hold_cells_removed.v: {count} hold delay cells taken out")
    (arguments.output / "greip_top_period_cut.sdc").write_text(cut_period(arguments.sdc, arguments.period))
    print(f"greip_top_period_cut.sdc: functional period {arguments.period} ps")


if __name__ == "__main__":
    main()
