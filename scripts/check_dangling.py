#!/usr/bin/env python3
"""Dangling cells in a flat gate-level netlist"""

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"dangling: FAIL, {message}")
    sys.exit(1)


def read_output_pins(paths):
    outputs = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cells = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            pins = set()
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                if pin.group(3) == "output":
                    pins.add(pin.group(2))
            outputs[match.group(1)] = pins
    if not outputs:
        fail("no cells read from the Liberty files")
    return outputs


def net_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression.strip("{} ")
    bits = []
    for item in re.findall(r"\\\S+|[^\s,]+", expression):
        bits.append(item.lstrip("\\"))
    return bits


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+([\w$]+)", text, flags=re.M)
    if len(modules) != 1:
        fail(f"expected one flat module, found {len(modules)}")
    if re.search(r"^\s*assign\b", text, flags=re.M):
        fail("assign statements are not read")

    # Expand the output ports to bits
    top_outputs = set()
    for width, names in re.findall(r"^\s*output\s+(\[[^\]]+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                top_outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                top_outputs.add(name)

    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "reg", "inout"):
            continue
        pins = {pin: net_bits(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, flags=re.S)}
        instances.append((name.lstrip("\\"), cell, pins))
    if not instances:
        fail(f"no cell instances read from {path}")
    return top_outputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--show", type=int, default=20, help="dangling cells to list")
    arguments = parser.parse_args()

    print(f"dangling: reading {arguments.netlist}")
    output_pins = read_output_pins(arguments.liberty)
    top_outputs, instances = read_netlist(arguments.netlist)
    print(f"dangling: {len(instances)} cells, {len(top_outputs)} output port bits")

    # Collect every net bit that a cell input or an output port reads
    missing = sorted({cell for _, cell, _ in instances if cell not in output_pins})
    if missing:
        fail(f"cells in no Liberty file: {' '.join(missing[:10])}")
    loads = set(top_outputs)
    for _, cell, pins in instances:
        for pin, bits in pins.items():
            if pin not in output_pins[cell]:
                loads.update(bits)

    # List the cells none of whose outputs reach a load
    dangling = []
    for name, cell, pins in instances:
        if not output_pins[cell]:
            continue
        driven = [bit for pin, bits in pins.items() if pin in output_pins[cell] for bit in bits]
        if not any(bit in loads for bit in driven):
            dangling.append((name, cell))
    for name, cell in dangling[:arguments.show]:
        print(f"dangling: {cell} {name}")
    groups = Counter((re.sub(r"\[\d+\]", "[*]", name), cell) for name, cell in dangling)
    for (pattern, cell), count in sorted(groups.items()):
        print(f"dangling: {count} x {cell} {pattern}")
    if dangling:
        fail(f"{len(dangling)} cells drive nothing")
    print("dangling: PASS, every cell output reaches a load or a port")


if __name__ == "__main__":
    main()
