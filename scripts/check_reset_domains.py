#!/usr/bin/env python3
"""Reset-domain check of a flat gate-level netlist.

Every asynchronous clear or preset of a register must come from its own
domain: the domain's reset pin, a register clocked in the same domain, a
static pin or a constant. A reset that reaches a register from the other
domain would clear it at any point of its clock and is reported.
"""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"reset domains: FAIL, {message}")
    sys.exit(1)


def read_liberty(paths):
    """Cell name -> dict(outputs, inputs, kind, clock, async_pins)."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            info = {"outputs": set(), "inputs": set(), "kind": "logic", "clock": None, "async": set()}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                if pin.group(2) == "output":
                    info["outputs"].add(pin.group(1))
                elif pin.group(2) == "input":
                    info["inputs"].add(pin.group(1))
            if re.search(r'\bclock_gating_integrated_cell\s*:', body):
                info["kind"] = "gate"
                clock = re.search(r'\bclock_gate_clock_pin\s*:\s*true', body)
                info["clock"] = "CLK" if clock or "CLK" in info["inputs"] else None
            else:
                group = re.search(r'\b(ff|latch)\s*\([^)]*\)\s*\{([^{}]*)\}', body)
                if group:
                    info["kind"] = "register"
                    fields = group.group(2)
                    clocked = re.search(r'(clocked_on|enable)\s*:\s*"([^"]+)"', fields)
                    if clocked:
                        info["clock"] = re.sub(r"[!'()\s]", "", clocked.group(2))
                    for key in ("clear", "preset"):
                        expression = re.search(key + r'\s*:\s*"([^"]+)"', fields)
                        if expression:
                            info["async"].update(re.findall(r"[A-Za-z_]\w*", expression.group(1)))
            cells[name] = info
    if not cells:
        fail("no cells read from the Liberty files")
    return cells


def read_netlist(path):
    """Return ports, instances (name, cell, pins) and assigns of one flat module."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+([\w$]+)", text)
    if len(modules) != 1:
        fail(f"expected one flat module, found {len(modules)}")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            ports[name] = direction
    assigns = []
    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", text):
        assigns.append((normal(left), normal(right)))
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        pins = {pin: normal(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances.append((name.lstrip("\\").strip(), cell, pins))
    if not instances:
        fail(f"no cell instances read from {path}")
    return ports, instances, assigns


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--domain", action="append", required=True, help="CLOCK_PORT:RESET_PORT")
    parser.add_argument("--static", action="append", default=[], help="pin held during operation")
    arguments = parser.parse_args()

    own_reset = {}
    for item in arguments.domain:
        clock, reset = item.split(":")
        own_reset[clock] = reset
    print(f"reset domains: reading {arguments.netlist}")
    cells = read_liberty(arguments.liberty)
    ports, instances, assigns = read_netlist(arguments.netlist)
    for clock, reset in own_reset.items():
        for port in (clock, reset):
            if port not in ports:
                fail(f"port {port} is not in the netlist")

    # drivers of every net
    driver = {}
    for name, cell, pins in instances:
        info = cells.get(cell)
        if info is None:
            if cell.startswith("RM_IHPSG13"):
                info = {"outputs": {pin for pin in pins if "DOUT" in pin}, "inputs": set(), "kind": "macro", "clock": None, "async": set()}
            else:
                fail(f"cell {cell} of {name} is in no Liberty file")
            cells[cell] = info
        for pin, net in pins.items():
            if pin in info["outputs"] and net:
                driver[net] = (name, cell, pin, pins)
    alias = {}
    for left, right in assigns:
        alias[left] = right

    def source_of(net):
        seen = set()
        while net in alias and net not in driver and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # clock domain of each register, back through buffers, inverters and gates
    clock_cache = {}

    def domains(net, depth=0):
        net = source_of(net)
        if net in clock_cache:
            return clock_cache[net]
        result = set()
        if net in ports and ports[net] == "input":
            result = {net} if net in own_reset else {"static:" + net}
        elif net in driver and depth < 200:
            name, cell, pin, pins = driver[net]
            info = cells[cell]
            if info["kind"] == "gate":
                result = domains(pins.get("CLK", ""), depth + 1)
            elif info["kind"] == "logic":
                for input_pin in info["inputs"]:
                    if input_pin in pins:
                        result |= domains(pins[input_pin], depth + 1)
                result = {item for item in result if not item.startswith("static:")} or result
        clock_cache[net] = result
        return result

    register_domain = {}
    for name, cell, pins in instances:
        info = cells[cell]
        if info["kind"] == "register" and info["clock"]:
            found = domains(pins.get(info["clock"], ""))
            found = {item for item in found if item in own_reset}
            if len(found) != 1:
                fail(f"register {name} has clock domains {sorted(found) or 'none'}")
            register_domain[name] = found.pop()

    # sources of each asynchronous pin, back through logic
    def reset_sources(net, found, visited):
        net = source_of(net)
        if net in visited:
            return
        visited.add(net)
        if re.fullmatch(r"1'b[01]|1'h[01]|[01]", net):
            return
        if net in ports:
            found.add(("port", net))
            return
        if net not in driver:
            found.add(("undriven", net))
            return
        name, cell, pin, pins = driver[net]
        info = cells[cell]
        if info["kind"] == "logic":
            inputs = [pins[p] for p in info["inputs"] if p in pins]
            if not inputs:
                return
            for input_net in inputs:
                reset_sources(input_net, found, visited)
        elif info["kind"] == "register":
            found.add(("register", name))
        else:
            found.add(("other", name))

    checked = 0
    problems = []
    for name, cell, pins in instances:
        info = cells[cell]
        if info["kind"] != "register" or not info["async"]:
            continue
        domain = register_domain[name]
        for pin in sorted(info["async"]):
            if pin not in pins:
                continue
            found = set()
            reset_sources(pins[pin], found, set())
            checked += 1
            for kind, source in sorted(found):
                allowed = (
                    (kind == "port" and (source == own_reset[domain] or source in arguments.static))
                    or (kind == "register" and register_domain.get(source) == domain)
                )
                if not allowed:
                    where = register_domain.get(source, "") if kind == "register" else ""
                    problems.append(f"{name} ({domain}) {pin} from {kind} {source} {where}".rstrip())

    print(f"reset domains: {len(register_domain)} registers, {checked} asynchronous pins traced")
    for problem in problems[:20]:
        print(f"reset domains: crossing reset {problem}")
    by_source = defaultdict(int)
    for problem in problems:
        by_source[problem.split(" from ", 1)[1]] += 1
    for source, count in sorted(by_source.items()):
        print(f"reset domains: {count} pins from {source}")
    if problems:
        fail(f"{len(problems)} asynchronous pins reached from another domain")
    if checked == 0:
        fail("no asynchronous pin found")
    print("reset domains: PASS, every asynchronous clear comes from its own domain")


if __name__ == "__main__":
    main()
