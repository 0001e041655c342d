#!/usr/bin/env python3
"""Tables of worst paths, hold cells, clock trees and power of a routed layout."""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

UNITS = [
    (r"u_sample_path\.u_capture\.", "adc_capture"),
    (r"u_sample_path\.u_lg_delay\.", "lg_delay"),
    (r"u_sample_path\.g_stitch\[(\d+)\]\.u_stitch\.", "stitch_lane"),
    (r"u_sample_path\.u_baseline\.", "baseline"),
    (r"u_sample_path\.g_correct\[(\d+)\]\.u_correct\.", "lane_correct"),
    (r"u_sample_path\.g_detect\[(\d+)\]\.u_detect\.", "apex_detect"),
    (r"u_sample_path\.", "sample_path"),
    (r"u_event_path\.u_control\.", "spectrum_control"),
    (r"u_event_path\.u_compact\.", "compact"),
    (r"u_event_path\.u_slot\[(\d+)\]\.u_event_slot\.", "event_slot"),
    (r"u_event_path\.u_bank\[(\d+)\]\.u_queue\.", "bank_queue"),
    (r"u_event_path\.u_bank\[(\d+)\]\.u_update\.", "bank_update"),
    (r"u_event_path\.u_bank\[(\d+)\]\.u_bank_sram\.", "bank_sram"),
    (r"u_event_path\.u_peak_stage\.u_peak\[(\d+)\]\.u_peak_sram\.", "peak_sram"),
    (r"u_event_path\.u_peak_stage\.", "peak_stage"),
    (r"u_event_path\.u_readout\.", "readout"),
    (r"u_event_path\.", "event_path"),
    (r"u_output_gate\.", "output_gate"),
    (r"u_output_fifo\.u_\w+_sync\.", "sync_2ff"),
    (r"u_output_fifo\.", "output_fifo"),
    (r"u_register_file\.", "register_file"),
    (r"u_request_crossing\.u_\w+_sync\.", "sync_2ff"),
    (r"u_request_crossing\.", "request_crossing"),
    (r"u_config_parser\.", "config_parser"),
    (r"u_response_queue\.", "response_queue"),
    (r"u_output_arbiter\.", "output_arbiter"),
    (r"u_(core|link)_reset\.", "reset_sync"),
    (r"u_crossing_reset\.u_\w+_sync\.", "sync_2ff"),
    (r"u_crossing_reset\.", "crossing_reset"),
]
UNIT_PATTERNS = [(re.compile(pattern), module) for pattern, module in UNITS]

# Cells that the layout added, by name
ADDED = [
    (r"clkbuf_|clkload", "clock tree buffers"),
    (r"hold\d+$", "hold cells"),
    (r"(rebuffer|fanout|load_slew|max_cap|split|eco)\d*", "repair buffers"),
    (r"remap\d+$", "repair logic"),
    (r"(input|output)\d+$", "port buffers"),
    (r"(FILLER|TAP|PHY|ANTENNA|WELLTAP|DECAP)_", "fill, taps and diodes"),
]
ADDED_PATTERNS = [(re.compile(pattern), row) for pattern, row in ADDED]

TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
MACRO_CELL = re.compile(r"RM_IHPSG13_")
REGISTER_CELL = re.compile(r"sg13g2_(sdf|df)")


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    return path


def unit_of(name):
    """Module and instance label of a hierarchical cell name, or None."""
    name = name.lstrip("\\")
    for pattern, module in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            index = match.group(1) if match.groups() and match.group(1) and match.group(1).isdigit() else None
            return module, f"{module} {index}" if index is not None else module
    if name.startswith("u_"):
        fail(f"no unit for hierarchical name {name}")
    return None


def added_row(name):
    for pattern, row in ADDED_PATTERNS:
        if pattern.match(name):
            return row
    return None


# LEF pin directions

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(need(path)) as reader:
            for line in reader:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) == 2:
                    macro = fields[1]
                    directions[macro] = {}
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = fields[1]
                elif fields[0] == "END" and len(fields) == 2 and fields[1] == macro:
                    macro = pin = None
    if not directions:
        fail("no cells read from the LEF files")
    return directions


# Netlist

class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        text = open(need(path)).read()
        body = text.split(");", 1)[1] if ");" in text else fail(f"no module header in {path}")
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self._port(statement, head)
            elif head == "wire":
                continue
            elif head == "assign":
                match = re.fullmatch(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+)", statement)
                if not match:
                    fail(f"unparsed netlist statement: {statement[:80]}")
                self.loads[match.group(2)].append(("port", match.group(1).replace(" ", "")))
            elif head == "endmodule":
                continue
            else:
                self._instance(statement, directions)
        if not self.cells:
            fail(f"no cells read from {path}")

    def _port(self, statement, kind):
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if not match:
            fail(f"unparsed port declaration: {statement[:80]}")
        names = [match.group(4)]
        if match.group(2):
            high, low = int(match.group(2)), int(match.group(3))
            names = [f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for name in names:
            self.ports[name] = kind
            if kind == "input":
                self.drivers[name] = ("port", name)

    def _instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed netlist statement: {statement[:80]}")
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell not in directions:
            fail(f"cell {cell} of {name} is in no LEF")
        self.cells[name] = cell
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", connections):
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\").strip() for net in value[1:-1].split(",")]
                width = len(nets)
                for position, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - position}]"] = net
            elif value:
                pins[pin] = value.lstrip("\\").strip()
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"pin {pin} of {cell} is in no LEF")
            if direction == "OUTPUT":
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        self.pins[name] = pins

    def input_nets(self, name, directions):
        cell = self.cells[name]
        return [(pin, net) for pin, net in self.pins[name].items() if directions[cell].get(pin) != "OUTPUT"]

    def output_nets(self, name, directions):
        cell = self.cells[name]
        return [net for pin, net in self.pins[name].items() if directions[cell].get(pin) == "OUTPUT"]


def clock_domain(netlist, name, cache):
    """Clock port that reaches a register or macro clock pin through the tree."""
    if name in cache:
        return cache[name]
    pins = netlist.pins[name]
    clock_pins = [pin for pin in pins if pin in ("CLK", "A_CLK", "B_CLK")]
    domain = None
    if clock_pins:
        net = pins[clock_pins[0]]
        for _ in range(64):
            driver = netlist.drivers.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                domain = driver[1]
                break
            cell = netlist.cells[driver[0]]
            source_pins = netlist.pins[driver[0]]
            net = source_pins.get("A", source_pins.get("CLK"))
            if net is None or not (TREE_CELL.match(cell) or cell == "sg13g2_slgcp_1"):
                break
    cache[name] = domain
    return domain


def is_endpoint_cell(cell):
    return bool(MACRO_CELL.match(cell) or REGISTER_CELL.match(cell) or cell == "sg13g2_slgcp_1")


def trace(netlist, directions, start_nets, forward, limit=400):
    """Registers, macros and ports reached from some nets, as (instance, pin)."""
    found = set()
    seen = set()
    pending = list(start_nets)
    while pending and len(seen) < limit:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if forward:
            if netlist.ports.get(net) == "output":
                found.add(("port", net))
            for name, pin in netlist.loads.get(net, []):
                if name == "port" or is_endpoint_cell(netlist.cells[name]):
                    found.add((name, pin))
                else:
                    pending.extend(netlist.output_nets(name, directions))
        else:
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            name, pin = driver
            if name == "port" or is_endpoint_cell(netlist.cells[name]):
                found.add((name, pin))
            else:
                pending.extend(net for _, net in netlist.input_nets(name, directions))
    return found


STAGES = [("4_cts.def", "cts"), ("5_2_route.def", "groute"), ("5_3_eco.def", "eco"), ("5_4_1.def", "wires"),
          ("5_4_wires.def", "wires")]
STAGE_NAMES = list(dict.fromkeys(stage for _, stage in STAGES))


def hold_stages(build):
    """Stage at which each hold cell first appears in the stage layouts."""
    stages = {}
    for file_name, stage in STAGES:
        found = 0
        with open(need(os.path.join(build, file_name))) as reader:
            for line in reader:
                if line.startswith("- hold") or line.startswith("    - hold"):
                    name = line.split()[1]
                    stages.setdefault(name, stage)
                    found += 1
        if found == 0:
            fail(f"no hold cells in {file_name}")
    return stages


def hold_classes(netlist, directions, clocks, timing, stages):
    by_stage = collections.defaultdict(collections.Counter)
    domains = {}
    slacks = collections.defaultdict(list)
    rows = collections.Counter()
    delays = collections.defaultdict(collections.Counter)
    examples = {}
    skews = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        if not re.match(r"hold\d+$", name):
            continue
        sources = trace(netlist, directions, [net for _, net in netlist.input_nets(name, directions)], False)
        sinks = trace(netlist, directions, netlist.output_nets(name, directions), True)
        if not sources or not sinks:
            fail(f"hold cell {name} has no source or no sink")
        kind = classify_hold(netlist, sources, sinks, domains)
        if name not in timing:
            fail(f"hold cell {name} has no timing")
        if timing[name] is None and kind != "scan enable":
            fail(f"hold cell {name} of class {kind} is untimed in func")
        if timing[name] is not None:
            slacks[kind].append(timing[name])
        if name not in stages:
            fail(f"hold cell {name} is in no stage layout")
        by_stage[kind][stages[name]] += 1
        rows[kind] += 1
        delays[kind][cell] += 1
        examples.setdefault(kind, (sorted(sources)[0], sorted(sinks)[0]))
        launch = [clocks[source] for source, _ in sources if source in clocks]
        capture = [clocks[sink] for sink, _ in sinks if sink in clocks]
        if launch and capture:
            skews[kind].append(sum(capture) / len(capture) - sum(launch) / len(launch))
    if not rows:
        fail("no hold cells found")
    return rows, delays, examples, skews, slacks, by_stage


def classify_hold(netlist, sources, sinks, domains):
    if any(pin == "SCD" for _, pin in sinks):
        return "scan chain"
    if any(pin == "RESET_B" for _, pin in sinks):
        return "reset"
    if ("port", "scan_en") in sources:
        return "scan enable"
    if any(name == "port" for name, _ in sources | sinks):
        return "port"
    if any(MACRO_CELL.match(netlist.cells[name]) for name, _ in sources):
        return "SRAM read"
    if any(MACRO_CELL.match(netlist.cells[name]) for name, _ in sinks):
        return "SRAM write"
    source_domains = {clock_domain(netlist, name, domains) for name, _ in sources}
    sink_domains = {clock_domain(netlist, name, domains) for name, _ in sinks}
    if len(source_domains | sink_domains) > 1:
        return "crossing"
    source_units = {(unit_of(name) or (None, None))[1] for name, _ in sources}
    sink_units = {(unit_of(name) or (None, None))[1] for name, _ in sinks}
    if len(source_units | sink_units) == 1:
        return "within a unit"
    return "between units"


# Path reports

PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
LABEL_LINE = re.compile(r"^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+(?:[\^v]\s+)?([a-z].*)$")


def read_paths(path):
    text = open(need(path)).read()
    chunks = text.split("Startpoint: ")[1:]
    if not chunks:
        fail(f"no paths in {path}")
    return [parse_path(chunk, path) for chunk in chunks]


def parse_path(chunk, source):
    lines = chunk.split("\n")
    start = lines[0].split(" (")[0]
    header = "\n".join(lines[:8])
    end_match = re.search(r"Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", header)
    group_match = re.search(r"Path Group: (.+)", header)
    type_match = re.search(r"Path Type: (max|min)", header)
    start_kind = re.search(r"^\S+\s*\n?\s*\(([^)]*)\)", chunk)
    if not (end_match and group_match and type_match and start_kind):
        fail(f"unparsed path header in {source}: {lines[0][:80]}")
    path = {
        "start": start, "start_kind": start_kind.group(1), "end": end_match.group(1),
        "end_kind": end_match.group(2), "group": group_match.group(1).strip(), "type": type_match.group(1),
        "launch": [], "capture": [], "labels": {}, "slack": None,
    }
    section = None
    for line in lines[1:]:
        stripped = line.strip()
        if not stripped or stripped.startswith("---") or stripped.startswith("(") \
                or stripped.startswith("Endpoint:") or stripped.startswith("Path ") \
                or stripped.startswith("Fanout") or stripped.startswith("[WARNING"):
            continue
        if section is None:
            section = "launch"
        match = PIN_LINE.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            path[section].append({"pin": pin, "cell": cell, "delay": float(delay), "time": float(time),
                                  "output": fanout is not None})
            continue
        match = LABEL_LINE.match(line)
        if match:
            first, second, label = match.groups()
            label = label.strip()
            if label == "data arrival time":
                if section == "launch":
                    section = "capture"
                    path["arrival"] = float(second)
                continue
            if label == "data required time":
                path["required"] = float(second)
                section = "done" if section == "capture" else section
                continue
            if label.startswith("slack"):
                path["slack"] = float(second)
                break
            if section == "done":
                continue
            if first is None:
                fail(f"unparsed line in {source}: {line.strip()[:100]}")
            path["labels"].setdefault(section, []).append((label, float(first), float(second)))
            continue
        if section == "done":
            continue
        fail(f"unparsed line in {source}: {line.strip()[:100]}")
    if path["slack"] is None or "arrival" not in path or "required" not in path:
        fail(f"path to {path['end']} in {source} has no arrival, required time or slack")
    return path


def path_figures(path):
    launch, capture = path["launch"], path["capture"]
    if not launch:
        fail(f"path to {path['end']} has no launch section")
    start_instance = path["start"]
    launch_latency = None
    data_from = 0
    edge = path["labels"].get("launch", [(None, 0.0, 0.0)])[0][2]
    for position, line in enumerate(launch):
        instance = line["pin"].rsplit("/", 1)[0]
        if instance == start_instance and not line["output"]:
            launch_latency = line["time"] - edge
            data_from = position + 1
            break
        if line["pin"] == start_instance:
            if position > 0:
                launch_latency = launch[position - 1]["time"] - edge
            data_from = position
            break
    else:
        fail(f"start {start_instance} not found in its path")
    data = launch[data_from:]
    end_pin = data[-1]["pin"]
    capture_edge = path["labels"].get("capture", [(None, 0.0, 0.0)])[0][2]
    capture_latency = capture[-1]["time"] - capture_edge if capture else None
    crpr = sum(first for label, first, _ in path["labels"].get("capture", [])
               if label == "clock reconvergence pessimism")
    cells = [line for line in data if line["output"]]
    wires = [line for line in data if not line["output"]]
    combinational = [line for line in cells[1:] if not line["pin"].endswith("(in)")]
    buffers = [line for line in combinational if TREE_CELL.match(line["cell"])]
    skew = None
    if capture_latency is not None and launch_latency is not None:
        skew = capture_latency - launch_latency + crpr
    if path["group"] == "path delay":
        launch_latency = capture_latency = None
    launch_levels = sum(1 for line in launch[:data_from] if line["output"] and TREE_CELL.match(line["cell"]))
    capture_levels = sum(1 for line in capture if line["output"] and TREE_CELL.match(line["cell"]))
    return {
        "launch_levels": launch_levels,
        "capture_levels": capture_levels,
        "end_pin": end_pin,
        "depth": len(combinational),
        "buffers": len(buffers),
        "cell_delay": sum(line["delay"] for line in cells),
        "wire_delay": sum(line["delay"] for line in wires),
        "buffer_delay": sum(line["delay"] for line in buffers),
        "launch_latency": launch_latency,
        "capture_latency": capture_latency,
        "skew": skew,
        "crpr": crpr,
    }


def path_class(path, netlist):
    launch_clock = re.search(r"clocked by (\S+)\)?$", path["start_kind"])
    capture_clock = re.search(r"clocked by (\S+)\)?$", path["end_kind"])
    return classify(netlist, path["group"], path["start"], "port" in path["start_kind"],
                    launch_clock.group(1) if launch_clock else None, path["end"], "port" in path["end_kind"],
                    capture_clock.group(1) if capture_clock else None,
                    path["launch"][-1]["pin"] if path["launch"] else "")


def classify(netlist, group, start, start_port, start_clock, end, end_port, end_clock, end_pin):
    if group == "asynchronous":
        return "reset"
    if group == "path delay" or (start_clock and end_clock and start_clock != end_clock):
        return "crossing bound"
    if start_port or end_port:
        return "port"
    if end_pin.endswith("/SCD"):
        return "scan chain"
    start_cell = netlist.cells.get(start)
    end_cell = netlist.cells.get(end)
    if start_cell and MACRO_CELL.match(start_cell):
        return "SRAM read"
    if end_cell and MACRO_CELL.match(end_cell):
        return "SRAM write"
    if unit_label(start) == unit_label(end):
        return "within a unit"
    return "between units"


def unit_label(name):
    if "/" not in name and not name.startswith("u_"):
        return f"port {name}"
    unit = unit_of(name)
    return unit[1] if unit else name


def read_underated(path):
    slacks = {}
    with open(need(path)) as reader:
        if reader.readline().rstrip("\n") != "pin\tslack_ns":
            fail(f"no header in {path}")
        for line in reader:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
            slacks[fields[0]] = float(fields[1]) if fields[1] not in ("INF", "-INF") else math.inf
    if not slacks:
        fail(f"no ends in {path}")
    return slacks


def worst_table(paths, underated, netlist, count):
    rows = []
    for path in sorted(paths, key=lambda item: item["slack"])[:count]:
        figures = path_figures(path)
        if figures["end_pin"] not in underated:
            fail(f"end {figures['end_pin']} has no slack without derates")
        rows.append((path, figures, path_class(path, netlist), underated[figures["end_pin"]] - path["slack"]))
    if len(rows) < count:
        fail(f"only {len(rows)} paths, {count} wanted")
    return rows


def class_table(paths, underated, netlist):
    worst = {}
    for path in paths:
        kind = path_class(path, netlist)
        if kind not in worst or path["slack"] < worst[kind]["slack"]:
            worst[kind] = path
    rows = []
    for path in sorted(worst.values(), key=lambda item: item["slack"]):
        figures = path_figures(path)
        if figures["end_pin"] not in underated:
            fail(f"end {figures['end_pin']} has no slack without derates")
        rows.append((path, figures, path_class(path, netlist), underated[figures["end_pin"]] - path["slack"]))
    return rows


def near_period(path, periods, share):
    """Setup ends that a clock faster by a share would fail, by capture unit."""
    counts = collections.defaultdict(lambda: [0, math.inf])
    group = None
    total = 0
    with open(need(path)) as reader:
        for line in reader:
            match = re.match(r"max_delay/setup group (.+)$", line.strip())
            if match:
                group = match.group(1)
                continue
            fields = line.replace("(MET)", "").replace("(VIOLATED)", "").split()
            if len(fields) != 5 or not re.fullmatch(r"-?[\d.]+", fields[4]):
                continue
            if group is None:
                fail(f"end before any group in {path}")
            slack = float(fields[4])
            total += 1
            period = periods.get(group, periods["core_clk"])
            if slack >= period - period / (1 + share):
                continue
            name = fields[0]
            unit = unit_label(name.rsplit("/", 1)[0]) if "/" in name else f"port {name}"
            module = unit.split()[0] if not unit.startswith("port") else "ports"
            key = (group, module)
            counts[key][0] += 1
            counts[key][1] = min(counts[key][1], slack)
    if total == 0:
        fail(f"no ends in {path}")
    rows = [[group, f"``{module}``" if module != "ports" else module, str(count), f"{worst:+.3f}"]
            for (group, module), (count, worst) in sorted(counts.items(), key=lambda item: -item[1][0])]
    below = sum(count for count, _ in counts.values())
    rows.append(["Total", "", str(below), ""])
    core = periods["core_clk"]
    title = (f"Setup ends short of a {100 * share:.0f}% faster clock at the slow corner "
             f"(slack under {core - core / (1 + share):.3f} ns for core_clk), of {total} ends")
    return rst_table(title, ["Group", "Capture unit", "Ends", "Worst"], rows)


def format_worst(rows, title):
    header = ["#", "Slack", "Class", "Launch unit", "Capture unit", "Depth (buf)", "Cell", "Wire",
              "Buf+wire", "Skew", "Derate"]
    table = []
    for number, (path, figures, kind, derate) in enumerate(rows, 1):
        skew = "n/a" if figures["skew"] is None else f"{figures['skew']:+.3f}"
        table.append([str(number), f"{path['slack']:+.4f}", kind, unit_label(path["start"]),
                      unit_label(path["end"]), f"{figures['depth']} ({figures['buffers']})",
                      f"{figures['cell_delay']:.3f}", f"{figures['wire_delay']:.3f}",
                      f"{figures['buffer_delay'] + figures['wire_delay']:.3f}", skew, f"{derate:.3f}"])
    return rst_table(title, header, table)


def format_ends(rows):
    lines = []
    for number, (path, figures, _, _) in enumerate(rows, 1):
        launch = "n/a" if figures["launch_latency"] is None else \
            f"{figures['launch_latency']:.3f} ns/{figures['launch_levels']}"
        capture = "n/a" if figures["capture_latency"] is None else \
            f"{figures['capture_latency']:.3f} ns/{figures['capture_levels']}"
        lines.append(f"{number:>2}  {path['start']}  ->  {figures['end_pin']}  (clock {launch} -> {capture})")
    return "\n".join(lines)


def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


# Clock trees

def clock_table(sinks_path, buffers_path, corner):
    sinks = read_tsv(sinks_path, ["clock", "sink", "cell", "levels", "gate", "arrival_max_ns", "arrival_min_ns"])
    buffers = read_tsv(buffers_path, ["clock", "buffer", "cell", "level", "gate"])
    groups = collections.OrderedDict()
    for clock in ("core_clk", "link_clk"):
        groups[(clock, "whole tree")] = lambda row, clock=clock: row["clock"] == clock
        groups[(clock, "ungated sinks")] = lambda row, clock=clock: row["clock"] == clock and not row["gate"]
        groups[(clock, "gated branches")] = lambda row, clock=clock: row["clock"] == clock and bool(row["gate"])
    table = []
    for (clock, part), test in groups.items():
        ends = [row for row in sinks if test(row) and row["cell"] != "sg13g2_slgcp_1"]
        if not ends:
            if part == "whole tree":
                fail(f"no sinks of {clock} in {sinks_path}")
            continue
        arrivals = [float(row["arrival_max_ns"]) for row in ends]
        levels = [int(row["levels"]) for row in ends]
        count = sum(1 for row in buffers if test(row))
        gates = len({row["gate"] for row in ends if row["gate"]})
        table.append([clock, part, str(len(ends)), str(gates), f"{min(arrivals):.3f}", f"{max(arrivals):.3f}",
                      f"{sum(arrivals) / len(arrivals):.3f}", f"{max(arrivals) - min(arrivals):.3f}",
                      f"{min(levels)} to {max(levels)}", str(count)])
    header = ["Clock", "Part", "Sinks", "Gates", "Min", "Max", "Mean", "Skew", "Levels", "Buffers"]
    macro_rows = []
    for clock in ("core_clk",):
        for kind, pattern in (("bank macros", r"RM_IHPSG13_2P"), ("peak-list macros", r"RM_IHPSG13_1P"),
                              ("registers", r"sg13g2_sdf")):
            arrivals = [float(row["arrival_max_ns"]) for row in sinks
                        if row["clock"] == clock and re.match(pattern, row["cell"])]
            if arrivals:
                macro_rows.append([clock, kind, str(len(arrivals)), f"{min(arrivals):.3f}",
                                   f"{max(arrivals):.3f}", f"{sum(arrivals) / len(arrivals):.3f}"])
    text = rst_table(f"Clock trees at the {corner} corner (late arrivals, ns)", header, table)
    text += "\n" + rst_table(f"Clock arrival by sink kind at the {corner} corner (ns)",
                             ["Clock", "Sinks", "Count", "Min", "Max", "Mean"], macro_rows)
    return text


def read_tsv(path, columns):
    rows = []
    with open(need(path)) as reader:
        header = reader.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"unexpected header in {path}: {header}")
        for line in reader:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"no rows in {path}")
    return rows


# Power

def power_groups(report):
    figures = report.get("figures", {})
    keys = ["clock_power_mw", "sequential_power_mw", "macro_power_mw", "combinational_power_mw",
            "leakage_power_mw", "power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")
    total = figures["power_mw"]
    parts = ["clock_power_mw", "sequential_power_mw", "macro_power_mw", "combinational_power_mw"]
    if abs(sum(figures[key] for key in parts) - total) > 0.01 * total:
        fail("power groups in report.json do not add up to power_mw")
    names = {"clock_power_mw": "Clock tree", "sequential_power_mw": "Registers",
             "macro_power_mw": "SRAM macros (estimate)", "combinational_power_mw": "Combinational logic"}
    rows = [[names[key], f"{figures[key]:.2f}", f"{100 * figures[key] / total:.1f}%"] for key in parts]
    rows.append(["Leakage (within the groups)", f"{figures['leakage_power_mw']:.3f}",
                 f"{100 * figures['leakage_power_mw'] / total:.2f}%"])
    rows.append(["Total", f"{total:.2f}", "100%"])
    text = rst_table("Power by group (sign-off figures, mW)", ["Group", "Power", "Share"], rows)
    return text, total


def register_gates(sinks_path):
    """Clock gate of each register and macro, empty where none."""
    gates = {}
    for row in read_tsv(sinks_path, ["clock", "sink", "cell", "levels", "gate", "arrival_max_ns", "arrival_min_ns"]):
        gates[row["sink"].replace("\\", "").rsplit("/", 1)[0]] = row["gate"].replace("\\", "")
    return gates


def power_units(instances_path, netlist, directions, gates):
    registers = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    tree = {}
    named = collections.defaultdict(lambda: [0, 0.0])
    attributed = collections.defaultdict(lambda: [0, 0.0])
    added = collections.defaultdict(lambda: [0, 0.0])
    orphans = [0, 0.0]
    total = 0.0
    owner_cache = {}
    with open(need(instances_path)) as reader:
        header = reader.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {instances_path}: {header}")
        for line in reader:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {instances_path}: {line.strip()[:80]}")
            name, cell = fields[0], fields[1]
            try:
                watts = float(fields[5])
            except ValueError:
                fail(f"unparsed power in {instances_path}: {line.strip()[:80]}")
            total += watts
            unit = unit_of(name)
            if unit:
                named[unit[0]][0] += 1
                named[unit[0]][1] += watts
                if REGISTER_CELL.match(cell):
                    if name not in gates:
                        fail(f"register {name} is on no clock tree")
                    split = registers[unit[0]]
                    offset = 0 if gates[name] else 2
                    split[offset] += 1
                    split[offset + 1] += watts
                continue
            row = added_row(name)
            if row == "clock tree buffers":
                tree[name] = watts
            if row:
                added[row][0] += 1
                added[row][1] += watts
                continue
            if not re.match(r"_\d+_$", name):
                fail(f"instance {name} is neither hierarchical, added by the layout nor synthesized")
            owner = owner_unit(netlist, directions, name, owner_cache)
            if owner:
                attributed[owner][0] += 1
                attributed[owner][1] += watts
            else:
                orphans[0] += 1
                orphans[1] += watts
    return named, attributed, added, orphans, total * 1000, registers, tree


def tree_power(buffers_path, tree):
    buffers = read_tsv(buffers_path, ["clock", "buffer", "cell", "level", "gate"])
    parts = collections.defaultdict(lambda: [0, 0.0])
    for row in buffers:
        name = row["buffer"].replace("\\", "")
        if name not in tree:
            fail(f"clock buffer {name} has no power")
        part = parts[(row["clock"], "behind a gate" if row["gate"] else "ahead of the gates")]
        part[0] += 1
        part[1] += tree[name]
    if sum(count for count, _ in parts.values()) != len(tree):
        fail("clock buffers of the power list and of the trees differ")
    rows = [[clock, part, str(count), f"{watts * 1000:.2f}"]
            for (clock, part), (count, watts) in sorted(parts.items())]
    return rst_table("Clock buffer power by part of the tree (mW)", ["Clock", "Part", "Buffers", "Power"], rows)


def format_registers(registers):
    rows = []
    totals = [0, 0.0, 0, 0.0]
    for module in sorted(registers, key=lambda key: -(registers[key][1] + registers[key][3])):
        split = registers[module]
        totals = [total + value for total, value in zip(totals, split)]
        rows.append([f"``{module}``", str(split[2]), f"{split[3] * 1000:.2f}", str(split[0]),
                     f"{split[1] * 1000:.2f}"])
    rows.append(["Total", str(totals[2]), f"{totals[3] * 1000:.2f}", str(totals[0]), f"{totals[1] * 1000:.2f}"])
    per_ungated = totals[3] / totals[2] * 1e6 if totals[2] else 0.0
    per_gated = totals[1] / totals[0] * 1e6 if totals[0] else 0.0
    text = rst_table("Register power by clock gating (mW)",
                     ["Unit", "Ungated", "mW", "Gated", "mW"], rows)
    return text + f"\nMean power of a register: {per_ungated:.2f} uW ungated, {per_gated:.2f} uW gated.\n"


def gated_branches(sinks_path, buffers_path, corner):
    sinks = read_tsv(sinks_path, ["clock", "sink", "cell", "levels", "gate", "arrival_max_ns", "arrival_min_ns"])
    buffers = read_tsv(buffers_path, ["clock", "buffer", "cell", "level", "gate"])
    groups = collections.defaultdict(lambda: {"gates": set(), "sinks": [], "buffers": 0})
    for row in sinks:
        if row["gate"] and row["cell"] != "sg13g2_slgcp_1":
            unit = unit_of(row["gate"].replace("\\", ""))
            group = groups[(row["clock"], unit[0] if unit else "none")]
            group["gates"].add(row["gate"])
            group["sinks"].append(float(row["arrival_max_ns"]))
    for row in buffers:
        if row["gate"]:
            unit = unit_of(row["gate"].replace("\\", ""))
            groups[(row["clock"], unit[0] if unit else "none")]["buffers"] += 1
    rows = []
    for (clock, module), group in sorted(groups.items(), key=lambda item: -len(item[1]["sinks"])):
        arrivals = group["sinks"]
        if not arrivals:
            fail(f"gated branch of {module} has buffers and no sinks")
        rows.append([clock, f"``{module}``", str(len(group["gates"])), str(len(arrivals)), str(group["buffers"]),
                     f"{min(arrivals):.3f}", f"{max(arrivals):.3f}"])
    return rst_table(f"Gated branches by unit at the {corner} corner (late arrivals, ns)",
                     ["Clock", "Unit", "Gates", "Sinks", "Buffers", "Min", "Max"], rows)


def owner_unit(netlist, directions, name, cache):
    """Unit of the registers that a synthesized cell without a name feeds."""
    if name in cache:
        return cache[name]
    if name not in netlist.cells:
        fail(f"instance {name} of the power list is not in the netlist")
    sinks = trace(netlist, directions, netlist.output_nets(name, directions), True, limit=60)
    votes = collections.Counter()
    for sink, _ in sorted(sinks):
        unit = unit_of(sink) if sink != "port" else None
        if unit:
            votes[unit[0]] += 1
    owner = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None
    cache[name] = owner
    return owner


def format_units(named, attributed, added, orphans, total_mw):
    rows = []
    modules = set(named) | set(attributed)
    for module in sorted(modules, key=lambda key: -(named[key][1] + attributed[key][1])):
        own, extra = named[module], attributed[module]
        power = (own[1] + extra[1]) * 1000
        label = f"``{module}`` (estimate)" if module in ("bank_sram", "peak_sram") else f"``{module}``"
        rows.append([label, str(own[0]), f"{own[1] * 1000:.2f}", str(extra[0]), f"{extra[1] * 1000:.2f}",
                     f"{power:.2f}", f"{100 * power / total_mw:.1f}%"])
    for row_name in [row for _, row in ADDED]:
        count, watts = added.get(row_name, [0, 0.0])
        rows.append([row_name, str(count), f"{watts * 1000:.2f}", "", "", f"{watts * 1000:.2f}",
                     f"{100 * watts * 1000 / total_mw:.1f}%"])
    rows.append(["synthesized, no register reached", "", "", str(orphans[0]), f"{orphans[1] * 1000:.2f}",
                 f"{orphans[1] * 1000:.2f}", f"{100 * orphans[1] * 1000 / total_mw:.1f}%"])
    rows.append(["Total", "", "", "", "", f"{total_mw:.2f}", "100%"])
    header = ["Unit or row", "Named cells", "mW", "Synthesized cells", "mW", "Power (mW)", "Share"]
    return rst_table("Power by unit (per-instance file, mW)", header, rows)


def format_holds(rows, delays, examples, skews, slacks, by_stage):
    table = []
    for kind, count in rows.most_common():
        cells = ", ".join(f"{delays[kind][cell]} {cell.replace('sg13g2_', '')}"
                          for cell in sorted(delays[kind], key=lambda key: -delays[kind][key]))
        skew = f"{sum(skews[kind]) / len(skews[kind]):+.3f}" if skews[kind] else "n/a"
        ordered = sorted(slack for slack, _ in slacks[kind])
        stage_counts = [str(by_stage[kind][stage]) for stage in STAGE_NAMES]
        if ordered:
            median = f"{ordered[len(ordered) // 2]:.3f}"
            needed = sum(1 for slack, delay in slacks[kind] if slack < delay)
            share = f"{100 * needed / len(ordered):.0f}%"
        else:
            median, share = "untimed in func", "n/a"
        table.append([kind, str(count)] + stage_counts + [skew, median, share, cells])
    total = sum(rows.values())
    stage_totals = [str(sum(by_stage[kind][stage] for kind in rows)) for stage in STAGE_NAMES]
    table.append(["Total", str(total)] + stage_totals + ["", "", "", ""])
    text = rst_table("Hold cells by class (skew: mean capture less launch clock at the fast corner, ns)",
                     ["Class", "Cells"] + STAGE_NAMES +
                     ["Skew", "Median slack", "Slack under own delay", "Kinds"], table)
    lines = ["Example of each class (source pin, sink pin):", ""]
    for kind in rows:
        (source, source_pin), (sink, sink_pin) = examples[kind]
        lines.append(f"- {kind}: {source}/{source_pin} -> {sink}/{sink_pin}")
    return text + "\n" + "\n".join(lines) + "\n"


# Every end at the record's period

END_COLUMNS = ["group", "role", "start", "start_clock", "end", "end_clock", "slack_ns"]
BANK_MACRO = re.compile(r"u_event_path\.u_bank\[(\d+)\]\.u_bank_sram\.u_sram$")
SLACK_TOLERANCE = 0.0005


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_ends(path, netlist):
    """Worst path of each end, one row for each end and path group, with its class."""
    rows = []
    for row in read_tsv(path, END_COLUMNS):
        try:
            row["slack"] = float(row["slack_ns"])
        except ValueError:
            fail(f"unparsed slack in {path}: {row['slack_ns']}")
        row["start_port"] = "/" not in row["start"]
        row["end_port"] = "/" not in row["end"]
        row["start_instance"] = instance_of(row["start"])
        row["end_instance"] = instance_of(row["end"])
        clocks = [None if row[key] == "none" else row[key] for key in ("start_clock", "end_clock")]
        row["class"] = classify(netlist, row["group"], row["start_instance"], row["start_port"], clocks[0],
                                row["end_instance"], row["end_port"], clocks[1], row["end"])
        rows.append(row)
    return rows


def worst_by_end(rows):
    """The worst row of each end over its path groups."""
    worst = {}
    for row in rows:
        if row["end"] not in worst or row["slack"] < worst[row["end"]]["slack"]:
            worst[row["end"]] = row
    return list(worst.values())


def summary(rows):
    failing = [row["slack"] for row in rows if row["slack"] < 0]
    return len(rows), len(failing), sum(failing), min(row["slack"] for row in rows)


def check_agreement(report, ends):
    """The record's worst slacks against sign-off's, to the picosecond."""
    table = []
    worst = {}
    for check, delay in (("setup", "max"), ("hold", "min")):
        for corner, full in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")):
            recorded = min(row["slack"] for row in ends[(delay, corner)])
            signed = signed_slack(report, check, full)
            apart = abs(recorded - signed) * 1000
            print(f"record: {check} at {corner} worst {recorded:+.4f} ns, sign-off {signed:+.4f} ns, "
                  f"{apart:.2f} ps apart")
            if abs(recorded - signed) > SLACK_TOLERANCE:
                fail(f"worst {check} slack at {corner} {recorded:+.6f} ns is not sign-off's {signed:+.6f} ns")
            worst.setdefault(check, []).append(recorded)
            table.append([f"{check.capitalize()}, {corner} corner", f"{recorded:+.4f} ns", f"{signed:+.4f} ns",
                          f"{apart:.1f} ps"])
    for check in ("setup", "hold"):
        overall = figure(report, f"{check}_slack_ns")
        recorded = min(worst[check])
        if abs(recorded - overall) > SLACK_TOLERANCE:
            other = [key for key, value in report["figures"].items()
                     if key.startswith(f"{check}_slack_") and "_func_" not in key
                     and abs(value - overall) <= SLACK_TOLERANCE]
            if not other:
                fail(f"sign-off's {check}_slack_ns {overall:+.6f} is not the record's worst {recorded:+.6f} ns")
            print(f"record: sign-off's {check}_slack_ns comes from {other[0]}, outside functional mode")
            continue
        table.append([f"{check.capitalize()}, sign-off's figure", f"{recorded:+.4f} ns", f"{overall:+.4f} ns",
                      f"{abs(recorded - overall) * 1000:.1f} ps"])
    return rst_table("Worst slack of the record and of sign-off", ["Check", "This record", "Sign-off", "Apart"],
                     table)


def class_summary(rows, title):
    """Ends, failing ends and TNS by the class of each end's worst path, and WNS over every path."""
    by_class = collections.defaultdict(list)
    for row in worst_by_end(rows):
        by_class[row["class"]].append(row)
    worst = dict(worst_of(rows, lambda row: row["class"]))
    table = []
    for kind, row in worst.items():
        count, failing, total, _ = summary(by_class[kind]) if by_class[kind] else (0, 0, 0.0, None)
        table.append([kind, str(count), str(failing), f"{total:.3f}", f"{row['slack']:+.4f}"])
    count, failing, total, least = summary(worst_by_end(rows))
    table.append(["Total", str(count), str(failing), f"{total:.3f}", f"{least:+.4f}"])
    return rst_table(title, ["Class", "Ends", "Failing", "TNS", "WNS"], table)


def module_of(instance, port):
    if port:
        return "ports"
    unit = unit_of(instance)
    return unit[0] if unit else instance


def failing_units(rows, title):
    """Failing ends by capture unit, class and launch unit."""
    groups = collections.defaultdict(list)
    for row in rows:
        if row["slack"] < 0:
            groups[(row["group"], module_of(row["end_instance"], row["end_port"]), row["class"])].append(row)
    units = collections.defaultdict(list)
    for (group, module, _), members in groups.items():
        units[(group, module)].extend(members)
    table = []
    for (group, module), members in sorted(units.items(), key=lambda item: -len(item[1])):
        count, failing, total, worst = summary(members)
        table.append([group, f"``{module}``", "", "", str(failing), f"{total:.3f}", f"{worst:+.4f}"])
        parts = [(key, value) for key, value in groups.items() if key[:2] == (group, module)]
        if len(parts) == 1 and len({module_of(row["start_instance"], row["start_port"]) for row in members}) == 1:
            table[-1][2] = parts[0][0][2]
            table[-1][3] = ", ".join(sorted({module_of(row["start_instance"], row["start_port"])
                                             for row in members}))
            continue
        for (_, _, kind), part in sorted(parts, key=lambda item: -len(item[1])):
            launch = collections.Counter(module_of(row["start_instance"], row["start_port"]) for row in part)
            for source, _ in launch.most_common():
                subset = [row for row in part if module_of(row["start_instance"], row["start_port"]) == source]
                count, failing, total, worst = summary(subset)
                table.append(["", "", kind, source, str(failing), f"{total:.3f}", f"{worst:+.4f}"])
    _, failing, total, _ = summary(rows)
    table.append(["Total", "", "", "", str(failing), f"{total:.3f}", ""])
    return rst_table(title, ["Group", "Capture unit", "Class", "Launch unit", "Failing", "TNS", "WNS"], table)


def read_split(path):
    split = {}
    for row in read_tsv(path, ["end", "group", "slack_ns", "data_ns", "launch_clock_ns", "capture_clock_ns"]):
        try:
            split[(row["end"], row["group"])] = tuple(float(row[key]) for key in
                                                      ("slack_ns", "data_ns", "launch_clock_ns",
                                                       "capture_clock_ns"))
        except ValueError:
            fail(f"unparsed line in {path}: {row}")
    return split


def full_path(paths, row):
    """The full path of an end, which the session must have written."""
    for path in paths.get(row["end"], []):
        if path["group"] == row["group"] and abs(path["slack"] - row["slack"]) <= 0.0001:
            return path
    fail(f"no full path of {row['group']} end {row['end']} at {row['slack']:+.4f} ns")


def index_paths(paths):
    index = collections.defaultdict(list)
    for path in paths:
        index[path_figures(path)["end_pin"]].append(path)
    return index


def split_rows(picks, paths, split, netlist):
    """Full figures and derate split of some ends, as (label, path, figures, class, split)."""
    rows = []
    for label, row in picks:
        path = full_path(paths, row)
        key = (row["end"], row["group"])
        if key not in split:
            fail(f"end {row['end']} of group {row['group']} has no derate split")
        if abs(split[key][0] - row["slack"]) > 0.0001:
            fail(f"end {row['end']} has {split[key][0]:+.4f} ns in the derate split, {row['slack']:+.4f} ns timed")
        rows.append((label, path, path_figures(path), row["class"], split[key][1:]))
    return rows


def format_split(rows, title, label_name):
    header = [label_name, "Slack", "Launch unit", "Capture unit", "Depth (buf)", "Cell", "Wire", "Buf+wire",
              "Skew", "Derate", "Data", "Launch clk", "Capture clk"]
    table = []
    for label, path, figures, _, parts in rows:
        skew = "n/a" if figures["skew"] is None else f"{figures['skew']:+.3f}"
        table.append([label, f"{path['slack']:+.4f}", unit_label(path["start"]), unit_label(path["end"]),
                      f"{figures['depth']} ({figures['buffers']})", f"{figures['cell_delay']:.3f}",
                      f"{figures['wire_delay']:.3f}", f"{figures['buffer_delay'] + figures['wire_delay']:.3f}",
                      skew, f"{sum(parts):.3f}"] + [f"{part:.3f}" for part in parts])
    ends = [f"{label}: {path['start']}  ->  {figures['end_pin']}  (clock "
            + ("n/a" if figures["launch_latency"] is None else
               f"{figures['launch_latency']:.3f} ns/{figures['launch_levels']}")
            + " -> " + ("n/a" if figures["capture_latency"] is None else
                        f"{figures['capture_latency']:.3f} ns/{figures['capture_levels']}") + ")"
            for label, path, figures, _, _ in rows]
    return rst_table(title, header, table) + "\n::\n\n" + "\n".join("   " + line for line in ends) + "\n"


def worst_of(rows, key):
    worst = {}
    for row in rows:
        label = key(row)
        if label is not None and (label not in worst or
                                  (row["slack"], row["end"]) < (worst[label]["slack"], worst[label]["end"])):
            worst[label] = row
    return sorted(worst.items(), key=lambda item: (item[1]["slack"], item[1]["end"]))


def sink_arrivals(sinks_path):
    arrivals = {}
    for row in read_tsv(sinks_path, ["clock", "sink", "cell", "levels", "gate", "arrival_max_ns", "arrival_min_ns"]):
        arrivals[row["sink"].replace("\\", "")] = float(row["arrival_max_ns"])
    return arrivals


def bank_table(rows, paths, arrivals):
    """Read and write ends of each bank macro side by side."""
    banks = collections.defaultdict(lambda: {"read": [], "write": []})
    for row in rows:
        start = BANK_MACRO.match(row["start_instance"])
        end = BANK_MACRO.match(row["end_instance"])
        if start and not row["end_port"]:
            banks[int(start.group(1))]["read"].append(row)
        if end and row["end"].rsplit("/", 1)[1].startswith("A_"):
            banks[int(end.group(1))]["write"].append(row)
    if not banks:
        fail("no bank macro ends")
    table = []
    for bank in sorted(banks):
        sides = banks[bank]
        if not sides["read"] or not sides["write"]:
            fail(f"bank {bank} has no read or no write ends")
        macro = f"u_event_path.u_bank[{bank}].u_bank_sram.u_sram"
        clock = arrivals.get(f"{macro}/B_CLK")
        if clock is None or f"{macro}/A_CLK" not in arrivals:
            fail(f"bank {bank} macro has no clock arrival")
        readers = {row["end_instance"] for row in sides["read"] if ".bin_read[" in row["end_instance"]}
        reader_clocks = [arrivals[f"{name}/CLK"] for name in readers if f"{name}/CLK" in arrivals]
        if not reader_clocks or len(reader_clocks) != len(readers):
            fail(f"bank {bank} has bin read registers without a clock arrival")
        lead = sum(reader_clocks) / len(reader_clocks) - clock
        read = summary(sides["read"])
        write = summary(sides["write"])
        worst_read = min(sides["read"], key=lambda row: row["slack"])
        worst_write = min(sides["write"], key=lambda row: row["slack"])
        skews = []
        for row in (worst_read, worst_write):
            figures = path_figures(full_path(paths, row))
            skews.append("n/a" if figures["skew"] is None else f"{figures['skew']:+.3f}")
        earlier = max(0.0, -read[3])
        table.append([str(bank), f"{clock:.3f}", f"{arrivals[macro + '/A_CLK'] - clock:+.3f}", f"{lead:+.3f}",
                      f"{read[3]:+.4f}", str(read[1]), f"{read[2]:.3f}", skews[0],
                      f"{write[3]:+.4f}", str(write[1]), f"{write[2]:.3f}", skews[1],
                      worst_write["end"].rsplit("/", 1)[1], f"{earlier:.3f}", f"{write[3] - earlier:+.4f}"])
    header = ["Bank", "B_CLK", "A_CLK-B_CLK", "Lead", "Read WNS", "Failing", "TNS", "Skew",
              "Write WNS", "Failing", "TNS", "Skew", "Worst write pin", "Earlier", "Write then"]
    return rst_table("Bank macros at the slow corner: read ends (B_CLK to the registers) and write ends "
                     "(registers to A_* pins). Clocks are late arrivals, lead is the bin read registers' "
                     "mean clock less B_CLK, skew is that of the worst path, earlier is the shift of the "
                     "macro clock that the worst read needs, and write then is the worst write after it (ns)",
                     header, table)


def reset_table(ends):
    """Recovery and removal of the ends that each synchroniser's held register drives."""
    table = []
    for corner in ("slow", "fast"):
        for delay, check in (("max", "recovery"), ("min", "removal")):
            groups = collections.defaultdict(list)
            for row in ends[(delay, corner)]:
                if row["group"] != "asynchronous":
                    continue
                match = re.match(r"(u_\w+_reset)\.held\b", row["start_instance"])
                source = match.group(1) if match else ("port " + row["start"] if row["start_port"]
                                                        else unit_label(row["start_instance"]))
                groups[source].append(row)
            if not groups:
                fail(f"no {check} ends at the {corner} corner")
            for source, members in sorted(groups.items()):
                count, failing, _, worst = summary(members)
                worst_end = min(members, key=lambda row: row["slack"])
                table.append([corner, check, source, str(count), str(failing), f"{worst:+.4f}",
                              unit_label(worst_end["end_instance"])])
    if not any(row[2] == "u_core_reset" for row in table):
        fail("no recovery ends from u_core_reset.held")
    return rst_table("Recovery and removal by source (ns)",
                     ["Corner", "Check", "Source", "Ends", "Failing", "Worst", "Worst end's unit"], table)


def run_period(arguments, report, netlist):
    """Sections of every end at the record's period."""
    record = arguments.record
    ends = {}
    for delay in ("max", "min"):
        for corner in ("slow", "fast"):
            rows = read_ends(os.path.join(record, f"all_{delay}_{corner}.tsv"), netlist)
            ends[(delay, corner)] = rows
            print(f"record: {len(rows)} {delay} ends at the {corner} corner")
    sections = [check_agreement(report, ends)]
    period = float(arguments.period)

    setup = worst_by_end(ends[("max", "slow")])
    sections.append(class_summary(ends[("max", "slow")], f"Setup ends by class at the slow corner, core_clk at "
                                                         f"{period:.3f} ns (TNS and WNS in ns)"))
    sections.append(failing_units(setup, f"Failing setup ends by capture unit at {period:.3f} ns, "
                                         "with their class and launch unit (ns)"))
    count, failing, total, worst = summary(setup)
    print(f"record: setup at slow {failing} of {count} ends failing, TNS {total:.3f} ns, WNS {worst:+.4f} ns")

    paths = index_paths(read_paths(os.path.join(record, "end_paths_slow.txt")))
    split = read_split(os.path.join(record, "derate_split_slow.tsv"))
    for row in setup:
        if row["slack"] < 0:
            full_path(paths, row)
    print("record: every failing end has its full path in end_paths_slow.txt")
    classes = split_rows(worst_of(ends[("max", "slow")], lambda row: row["class"]), paths, split, netlist)
    sections.append(format_split(classes, "Worst setup path of each class at the slow corner, with the derate "
                                          "split between the data path and the clock paths (ns)", "Class"))
    units = split_rows(worst_of(setup, lambda row: module_of(row["end_instance"], row["end_port"])
                                if row["slack"] < 0 else None), paths, split, netlist)
    sections.append(format_split(units, "Worst failing setup path of each capture unit at the slow corner (ns)",
                                 "Capture unit"))
    arrivals = sink_arrivals(os.path.join(record, "clock_sinks_slow.tsv"))
    sections.append(bank_table(ends[("max", "slow")], paths, arrivals))
    sections.append(reset_table(ends))
    for corner in ("fast", "slow"):
        sections.append(class_summary(ends[("min", corner)], f"Hold ends by class at the {corner} corner (ns)"))
    return sections


# Inputs and main

def check_inputs(arguments):
    report_path = need(os.path.join(arguments.signoff, "report.json"))
    report = json.load(open(report_path))
    for key in ("figures", "inputs", "verdict"):
        if key not in report:
            fail(f"{report_path} has no {key}")
    inputs = [os.path.join(arguments.build, "6_final.def"), os.path.join(arguments.build, "6_final.v"),
              os.path.join(arguments.signoff, "parasitics", "slow_1p08V_125C.spef"),
              os.path.join(arguments.signoff, "parasitics", "fast_1p32V_m40C.spef")]
    if power_ran(report):
        inputs.append(os.path.join(arguments.signoff, "power", "instances.tsv"))
    for path in inputs:
        need(path)
    signed_period = figure(report, "period_core_clk_ns")
    if abs(signed_period - float(arguments.period)) > 1e-9:
        fail(f"sign-off timed core_clk at {signed_period} ns, the record at {arguments.period} ns")
    sdc_hash = hashlib.sha256(open(need(arguments.sdc), "rb").read()).hexdigest()
    signed = report["inputs"].get("constraints/func.sdc")
    if signed != sdc_hash:
        fail(f"{arguments.sdc} differs from the constraints that sign-off read")
    definition = os.path.join(arguments.build, "6_final.def")
    signed_def = report["inputs"].get(os.path.normpath(definition), report["inputs"].get("build/flow/6_final.def"))
    def_hash = hashlib.sha256()
    with open(definition, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 24), b""):
            def_hash.update(block)
    if signed_def != def_hash.hexdigest():
        fail(f"{definition} differs from the layout that sign-off read")
    print(f"record: inputs found, verdict {report['verdict']}, constraints and layout as signed off, "
          f"core_clk at {arguments.period} ns")
    return report


def power_ran(report):
    if not isinstance(report.get("not_run"), list):
        fail("report.json has no list of checks not run")
    return "power" not in report["not_run"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["inputs", "tables"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--period", required=True, help="core_clk period of the record, ns")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()
    try:
        report = check_inputs(arguments)
        if arguments.step == "inputs":
            return 0
        run(arguments, report)
    except RecordError as error:
        print(f"record: FAIL, {error}")
        return 1
    return 0


def figure(report, key):
    if key not in report["figures"]:
        fail(f"report.json has no {key}")
    return report["figures"][key]


def signed_slack(report, check, corner):
    return figure(report, f"{check}_slack_func_{corner}_ns")


def run(arguments, report):
    record = arguments.record
    directions = read_directions(arguments.lef)
    netlist = Netlist(os.path.join(arguments.build, "6_final.v"), directions)
    print(f"record: {len(netlist.cells)} cells read from the netlist")

    sections = []
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        paths = read_paths(os.path.join(record, f"paths_{corner}.txt"))
        underated = read_underated(os.path.join(record, f"underated_{corner}.tsv"))
        rows = worst_table(paths, underated, netlist, arguments.count)
        extra = read_paths(os.path.join(record, f"class_paths_{corner}.txt"))
        classes = class_table(paths + extra, underated, netlist)
        title = f"Worst {arguments.count} {check} ends in func at the {corner} corner (ns)"
        sections.append(format_worst(rows, title))
        sections.append(f"Ends of the {check} table:\n\n::\n\n" +
                        "\n".join("   " + line for line in format_ends(rows).split("\n")) + "\n")
        sections.append(format_worst(classes, f"Worst {check} path of each class at the {corner} corner (ns)"))
        sections.append(f"Ends of the {check} class table:\n\n::\n\n" +
                        "\n".join("   " + line for line in format_ends(classes).split("\n")) + "\n")
        classes = collections.Counter(kind for _, _, kind, _ in rows)
        print(f"record: {check} classes " + ", ".join(f"{kind} {count}" for kind, count in classes.items()))
    period_sections = run_period(arguments, report, netlist)
    first = len(period_sections)
    sections = period_sections + sections

    clocks = {}
    for row in read_tsv(os.path.join(record, "clock_sinks_fast.tsv"),
                        ["clock", "sink", "cell", "levels", "gate", "arrival_max_ns", "arrival_min_ns"]):
        clocks[row["sink"].replace("\\", "").rsplit("/", 1)[0]] = float(row["arrival_max_ns"])
    timing = {}
    for row in read_tsv(os.path.join(record, "hold_cells_fast.tsv"), ["cell", "slack_min_ns", "delay_ns"]):
        if row["slack_min_ns"] == "untimed" and row["delay_ns"] == "untimed":
            timing[row["cell"]] = None
        else:
            timing[row["cell"]] = (float(row["slack_min_ns"]), float(row["delay_ns"]))
    stages = hold_stages(arguments.build)
    periods = {clock: figure(report, f"period_{clock}_ns") for clock in ("core_clk", "link_clk")}
    sections.insert(first + 2, near_period(os.path.join(record, "all_ends_slow.txt"), periods, 0.1))
    holds, delays, examples, skews, slacks, by_stage = hold_classes(netlist, directions, clocks, timing, stages)
    sections.append(format_holds(holds, delays, examples, skews, slacks, by_stage))
    print("record: hold cells " + ", ".join(f"{kind} {count}" for kind, count in holds.most_common()))

    for corner in ("slow", "fast"):
        sections.append(clock_table(os.path.join(record, f"clock_sinks_{corner}.tsv"),
                                    os.path.join(record, f"clock_buffers_{corner}.tsv"), corner))
    sections.append(gated_branches(os.path.join(record, "clock_sinks_slow.tsv"),
                                   os.path.join(record, "clock_buffers_slow.tsv"), "slow"))

    if power_ran(report):
        group_text, total = power_groups(report)
        sections.append(group_text)
        gates = register_gates(os.path.join(record, "clock_sinks_slow.tsv"))
        named, attributed, added, orphans, unit_total, registers, tree = power_units(
            os.path.join(arguments.signoff, "power", "instances.tsv"), netlist, directions, gates)
        if abs(unit_total - total) > 0.01 * total:
            fail(f"per-instance power adds up to {unit_total:.2f} mW, sign-off gives {total:.2f} mW")
        sections.append(format_units(named, attributed, added, orphans, unit_total))
        sections.append(format_registers(registers))
        sections.append(tree_power(os.path.join(record, "clock_buffers_slow.tsv"), tree))
        print(f"record: power {unit_total:.2f} mW over instances, sign-off {total:.2f} mW")
    else:
        print(f"record: power skipped, {arguments.signoff} ran no power check (report.json lists it as not run)")
        sections.append("Power: not recorded, since the sign-off run did not measure it.\n")

    target = os.path.join(record, "tables.rst")
    with open(target, "w") as writer:
        writer.write("\n\n".join(sections))
    print(f"record: tables in {target}")


if __name__ == "__main__":
    sys.exit(main())
