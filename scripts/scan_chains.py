#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys

CORE_CHAINS = 32
LINK_CHAINS = 2

# Cells met on a chain
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP_CELLS = re.compile(r"sg13g2_sdf\w+$")
PLAIN_STORAGE_CELLS = re.compile(r"sg13g2_(df|dl[hl])\w+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)


def fail(message):
    print(f"scan chains: FAIL, {message}")
    sys.exit(1)


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist not read: {error}")
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[text.index(");", start.end()) + 2:end]

    drivers = {}
    flops = {}
    plain = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in {"input", "output", "wire", "inout", "assign"}:
            continue
        connections = dict(CONNECTION.findall(pins))
        if SCAN_FLOP_CELLS.match(cell):
            flops[name] = connections
        elif PLAIN_STORAGE_CELLS.match(cell):
            plain.append(name)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (cell, name, connections)

    # Take a plain assignment as a buffer
    for target, source in ASSIGNMENT.findall(body):
        if target in drivers:
            fail(f"net {target} has two drivers")
        drivers[target] = ("assign", f"assign {target}", {"A": source})

    # Check that every register can shift
    if plain:
        fail(f"{len(plain)} flops or latches without scan, first {plain[0]}")
    return drivers, flops


# Walk back from an output port to its input port
def trace(drivers, in_port, out_port):
    net = out_port
    order = []
    inversions = 0
    seen = set()
    while net != in_port:
        if net not in drivers:
            fail(f"{out_port} leads back to {net}, which is neither {in_port} nor driven by a cell")
        cell, name, connections = drivers[net]
        if name in seen:
            fail(f"{out_port} runs through {name} twice")
        seen.add(name)
        if cell == "assign" or BUFFER_CELLS.match(cell):
            net = connections.get("A", "")
        elif INVERTER_CELLS.match(cell):
            inversions += 1
            net = connections.get("A", "")
        elif SCAN_FLOP_CELLS.match(cell) and connections.get("Q") == net:
            order.append(name)
            net = connections.get("SCD", "")
        else:
            fail(f"{out_port} leads back to {cell} {name}, which is no buffer, inverter or scan flop output Q")
    order.reverse()
    return order, inversions % 2


# Walk back from a net through buffers to the net that feeds them
def source_port(drivers, net):
    inversions = 0
    while net in drivers:
        cell, name, connections = drivers[net]
        if INVERTER_CELLS.match(cell):
            inversions += 1
        elif cell != "assign" and not BUFFER_CELLS.match(cell):
            return (f"{cell} {name}", inversions % 2)
        net = connections.get("A", "")
    return (net, inversions % 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="event_processor")
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chain lengths")
    arguments = parser.parse_args()

    # Read the netlist
    drivers, flops = read_netlist(arguments.netlist, arguments.top)
    print(f"scan chains: {len(flops)} scan flops in {arguments.netlist}")
    if not flops:
        fail("no scan flops")

    # Trace every chain
    chains = [(f"scan_core_in[{k}]", f"scan_core_out[{k}]") for k in range(CORE_CHAINS)]
    chains += [(f"scan_link_in[{k}]", f"scan_link_out[{k}]") for k in range(LINK_CHAINS)]
    lengths = []
    inverted = []
    owner = {}
    for in_port, out_port in chains:
        order, parity = trace(drivers, in_port, out_port)
        for name in order:
            if name in owner:
                fail(f"{name} is on {owner[name]} and on {out_port}")
            owner[name] = out_port
        lengths.append(len(order))
        inverted.append(parity)
        print(f"scan chains: {out_port} {len(order)} flops{', inverted' if parity else ''}")

    # Check that no scan flop is left off the chains
    left = sorted(set(flops) - set(owner))
    if left:
        fail(f"{len(left)} scan flops on no chain, first {left[0]}")

    # Check that every shift enable comes from scan_en through buffers
    enables = {}
    for name, connections in flops.items():
        net = connections.get("SCE", "")
        if net not in enables:
            enables[net] = source_port(drivers, net)
        if enables[net] != ("scan_en", 0):
            fail(f"{name} takes its shift enable from {enables[net]}, not scan_en")
    print(f"scan chains: every shift enable comes from scan_en, through {len(enables)} nets")

    # Write the lengths for the testbench
    os.makedirs(os.path.dirname(os.path.abspath(arguments.include)), exist_ok=True)
    with open(arguments.include, "w") as include:
        include.write("// Scan chain lengths\n")
        include.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        include.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{" + ", ".join(map(str, inverted)) + "};\n")
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    print(f"scan chains: wrote {arguments.include}")


if __name__ == "__main__":
    main()
