#!/usr/bin/env python3
"""Trace the scan chains of a placed layout and write it out as a netlist for the scan shift testbench."""

import argparse
import json
import os
import re
import sys

LONGEST_CHAIN = 999
SCAN_FLOP = re.compile(r"SDF[HL]")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
BUS_BIT = re.compile(r"^(.*[^\\])\[(\d+)\]$")
BENCH_PORTS = ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out")


def read_def(path):
    design = {"name": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    words = []
    with open(path) as text:
        for line in text:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DESIGN":
                    design["name"] = tokens[1]
                elif tokens[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                words = []
                continue
            for token in tokens:
                if token == ";":
                    if words and words[0] == "-":
                        store(design, section, words)
                    words = []
                else:
                    words.append(token)
    return design


def store(design, section, words):
    name = words[1]
    if section == "COMPONENTS":
        design["components"][name] = words[2]
    elif section == "PINS":
        pin = {"net": None, "direction": None}
        for index, word in enumerate(words[:-1]):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1].lower()
        design["pins"][name] = pin
    else:
        terminals = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = terminals


def bus(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ports_of(design):
    ports = {}
    for pin, place in design["pins"].items():
        if place["direction"] not in ("input", "output"):
            continue
        base, bit = bus(pin)
        entry = ports.setdefault(base, {"direction": place["direction"], "bits": set()})
        if bit is not None:
            entry["bits"].add(bit)
    return {base: {"direction": entry["direction"], "width": max(entry["bits"]) + 1 if entry["bits"] else 0}
            for base, entry in ports.items()}


def read_model_ports(paths):
    shapes = {}
    for path in paths:
        text = open(path).read()
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            ports = {}
            for direction, high, low, names in re.findall(
                    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?);", body):
                width = abs(int(high) - int(low)) + 1 if high else 0
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        ports[name] = {"direction": direction, "width": width}
            shapes[module] = ports
    return shapes


class Level:
    def __init__(self, design, blocks):
        self.design = design
        self.blocks = blocks
        self.masters = design["components"]
        self.pin_net = {}
        self.loads = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net
                self.loads.setdefault(net, []).append((inst, pin))

    def stops(self, net):
        """Scan inputs reached from a net through repeaters, each with the inversions on the way."""
        found = []
        work = [(net, 0)]
        seen = {net}
        while work:
            current, inversions = work.pop()
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, None, inversions))
                    continue
                master = self.masters.get(inst, "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, None, inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", inst, pin, inversions))
                elif REPEATER.match(master) and pin == "A":
                    out = self.pin_net.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        work.append((out, inversions + bool(INVERTER.match(master))))
        return found

    def trace(self, port):
        chain = {"port": port, "flops": 0, "inversions": 0, "end": None, "members": [], "error": None}
        net = self.design["pins"].get(port, {}).get("net")
        if net is None:
            chain["error"] = f"{port} is not connected"
            return chain
        visited = set()
        last = port
        while True:
            found = self.stops(net)
            if not found:
                chain["error"] = f"the chain stops after {unescape(last)}"
                return chain
            if len(found) > 1:
                names = ", ".join(unescape(stop[1]) for stop in found[:3])
                chain["error"] = f"the chain forks after {unescape(last)} to {names}"
                return chain
            kind, name, pin, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = name
                return chain
            member = name if kind == "flop" else (name, pin)
            if member in visited:
                chain["error"] = f"the chain loops at {unescape(name)}"
                return chain
            visited.add(member)
            chain["members"].append(member)
            if kind == "flop":
                # the testbench counts one cycle a flip-flop, which holds for rising-edge ones only
                if not self.masters[name].startswith("SDFH"):
                    chain["error"] = f"{unescape(name)} is a falling-edge scan flip-flop"
                    return chain
                chain["flops"] += 1
                chain["inversions"] += 1
                out_pin = "QN"
            else:
                inner = self.blocks[self.masters[name]].get(pin)
                if inner is None or inner["error"]:
                    chain["error"] = f"{unescape(name)}/{pin} leads to a broken chain of {self.masters[name]}"
                    return chain
                chain["flops"] += inner["flops"]
                chain["inversions"] += inner["inversions"]
                out_pin = inner["end"]
            net = self.pin_net.get((name, out_pin))
            last = name
            if net is None:
                chain["error"] = f"{unescape(name)}/{out_pin} is not connected"
                return chain


def unescape(name):
    return name.replace("\\", "")


def trace_level(design, blocks, block_flops):
    level = Level(design, blocks)
    inputs = sorted((pin for pin in design["pins"] if pin.startswith("scan_in[")), key=lambda pin: bus(pin)[1])
    chains = {port: level.trace(port) for port in inputs}
    errors = []
    if not inputs:
        errors.append(f"{design['name']} has no scan_in ports")
    owner = {}
    for port, chain in chains.items():
        wanted = "scan_out" + port[len("scan_in"):]
        for member in chain["members"]:
            owner[member] = port
        if chain["error"]:
            errors.append(f"{port}: {chain['error']}")
            continue
        if chain["end"] != wanted:
            chain["error"] = f"ends at {chain['end']}, not {wanted}"
            errors.append(f"{port}: {chain['error']}")
            continue
        if chain["flops"] > LONGEST_CHAIN:
            errors.append(f"{port}: {chain['flops']} flip-flops, over {LONGEST_CHAIN}")
    missed = [inst for inst, master in design["components"].items() if SCAN_FLOP.match(master) and inst not in owner]
    if missed:
        errors.append(f"{len(missed)} scan flip-flops are on no chain, such as {unescape(missed[0])}")
    for inst, master in design["components"].items():
        for pin in blocks.get(master, {}):
            if (inst, pin) not in owner:
                errors.append(f"{unescape(inst)}/{pin} is on no chain of this level")
    scan_flops = sum(1 for master in design["components"].values() if SCAN_FLOP.match(master))
    scan_flops += sum(block_flops.get(master, 0) for master in design["components"].values())
    return chains, errors, scan_flops


def write_module(design, shapes, out):
    """The layout as a flat structural module, each net a numbered wire."""
    name = design["name"]
    ports = ports_of(design)
    wires = {net: f"n{index}" for index, net in enumerate(sorted(design["nets"]))}

    def select(base, bit):
        return f"{base}[{bit}]" if bit is not None else base

    out.write(f"module {name} ({', '.join(ports)});\n")
    for base, port in ports.items():
        width = f"[{port['width'] - 1}:0] " if port["width"] else ""
        out.write(f"  {port['direction']} {width}{base};\n")
    out.write("\n")
    for wire in wires.values():
        out.write(f"  wire {wire};\n")
    out.write("\n")
    for pin, place in design["pins"].items():
        if place["direction"] not in ("input", "output") or place["net"] not in wires:
            continue
        wire = wires[place["net"]]
        if place["direction"] == "input":
            out.write(f"  assign {wire} = {select(*bus(pin))};\n")
        else:
            out.write(f"  assign {select(*bus(pin))} = {wire};\n")
    out.write("\n")

    connections = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN":
                connections.setdefault(inst, []).append((pin, wires[net]))
    spare = 0
    for index, (inst, master) in enumerate(sorted(design["components"].items())):
        pins = connections.get(inst)
        if not pins:
            continue
        if master in shapes:
            shape = shapes[master]
            bits = {}
            for pin, wire in pins:
                base, bit = bus(pin)
                bits.setdefault(base, {})[bit] = wire
            terms = []
            for base, port in shape.items():
                if base not in bits:
                    continue
                if port["width"] == 0:
                    terms.append(f".{base}({bits[base][None]})")
                    continue
                parts = []
                for bit in range(port["width"] - 1, -1, -1):
                    if bit in bits[base]:
                        parts.append(bits[base][bit])
                    elif port["direction"] == "input":
                        parts.append("1'bz")
                    else:
                        spare += 1
                        out.write(f"  wire spare{spare};\n")
                        parts.append(f"spare{spare}")
                terms.append(f".{base}({{{', '.join(parts)}}})")
            cell = master
        else:
            terms = [f".{pin}({wire})" for pin, wire in pins]
            # the kit's behavioural models are written for its RVT cells, whose function the other thresholds share
            cell = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        out.write(f"  {cell} c{index} ({', '.join(terms)});\n")
    out.write("endmodule\n\n")
    return ports


def write_dut(ports, name, out):
    terms = []
    for base, port in ports.items():
        if base in BENCH_PORTS:
            terms.append(f".{base}({base})")
        elif port["direction"] == "input":
            terms.append(f".{base}('0)")
        else:
            terms.append(f".{base}()")
    out.write(f"  {name} dut (\n    " + ",\n    ".join(terms) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed layout of the level under test")
    parser.add_argument("--block", action="append", default=[], help="placed layout of a hardened block in it")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the memories")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    shapes = read_model_ports(args.models)
    for path in [args.layout] + args.block:
        if not os.path.isfile(path):
            print(f"FAIL trace: no layout at {path}")
            return 1
    blocks = {}
    block_flops = {}
    errors = []
    netlist = open(os.path.join(args.out, "netlist.v"), "w")
    for path in args.block:
        design = read_def(path)
        chains, block_errors, block_flops[design["name"]] = trace_level(design, {}, {})
        errors += [f"{design['name']} {error}" for error in block_errors]
        blocks[design["name"]] = chains
        shapes[design["name"]] = write_module(design, shapes, netlist)
    design = read_def(args.layout)
    chains, level_errors, scan_flops = trace_level(design, blocks, block_flops)
    errors += level_errors
    ports = write_module(design, shapes, netlist)
    netlist.close()

    count = len(chains)
    lengths = [chain["flops"] if not chain["error"] else -1 for chain in chains.values()]
    inverted = [chain["inversions"] % 2 for chain in chains.values()]
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as out:
        out.write(f"  localparam int CHAINS = {count};\n")
        out.write(f"  localparam int SCAN_FLOPS = {scan_flops};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        out.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(bit) for bit in inverted)}}};\n")
    with open(os.path.join(args.out, "scan_dut.svh"), "w") as out:
        write_dut(ports, design["name"], out)
    with open(os.path.join(args.out, "chains.json"), "w") as out:
        json.dump({"design": design["name"], "scan_flops": scan_flops, "errors": errors,
                   "chains": [{key: chain[key] for key in ("port", "flops", "inversions", "end", "error")}
                              for chain in chains.values()]}, out, indent=1)

    print(f"trace: {design['name']}, {count} chains, {scan_flops} scan flip-flops")
    for chain in chains.values():
        if chain["error"]:
            print(f"  {chain['port']:13} broken")
        else:
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            print(f"  {chain['port']:13} {chain['flops']:4} flip-flops, {chain['inversions']:4} inversions, {polarity}")
    for error in errors:
        print(f"FAIL trace: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
