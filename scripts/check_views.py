#!/usr/bin/env python3
# Hand-off view check

import csv
import os
import re
import sys

TOP = "event_processor"
CLOCKS = ["core_clk", "link_clk"]
MODELS = ["slow", "fast", "125_slow", "125_fast", "shift_slow", "shift_fast"]

# Scan ports of the shift models and the clocks that they shift on
SCAN_CLOCKS = {"scan_core": "core_clk", "scan_link": "link_clk"}
ENABLE = "scan_en"
HELD = "test_mode"
failures = []


def judge(ok, what):
    print(f"{'pass' if ok else 'FAIL'}  {what}")
    if not ok:
        failures.append(what)


def netlist_ports(path):
    """Port bits of the top module, with their directions."""
    text = open(path).read()
    start = text.find(f"module {TOP}")
    if start < 0:
        return {}
    end = text.find(";", text.find("(", start))
    body = text[end:text.find("endmodule", end)]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_pins(path):
    """Pin names, supply pins' layers and obstruction layers of the abstract."""
    pins, supply_layers, obstructions = set(), {}, set()
    pin, use, in_obs = None, None, False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use = words[1], None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER" and pin and use in ("POWER", "GROUND"):
            supply_layers.setdefault(pin, set()).add(words[1])
        elif words[0] == "LAYER" and in_obs:
            obstructions.add(words[1])
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pins.add(pin)
            pin = None
        elif words[0] == "OBS":
            in_obs = True
    return pins, supply_layers, obstructions


def liberty_cell(path):
    """Pins of the cell, and each pin's arcs as (related pin, type, largest value)."""
    pins = {}
    pin = None
    arc = None
    table = ""
    for line in open(path):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            pins[pin] = []
            continue
        if pin is None:
            continue
        if re.match(r"\s*timing\(\)", line):
            arc = {"related": None, "type": None, "values": [], "firsts": []}
            pins[pin].append(arc)
        elif arc is not None:
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                arc["type"] = match.group(1)
            match = re.match(r"\s*(\w+)\(", line)
            if match and match.group(1) != "values":
                table = match.group(1)
            if "values(" in line or line.lstrip().startswith('"'):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line)]
                if "values(" in line and numbers and ("constraint" in table or table.startswith("cell_")):
                    arc["firsts"].append(numbers[0])
                arc["values"] += numbers
    return pins


def clock_to_output(pins, ports):
    """Largest clock-to-output delay of each output."""
    delays = {}
    for name, arcs in pins.items():
        if ports.get(name) != "output":
            continue
        values = [max(arc["values"]) for arc in arcs
                  if arc["type"] in ("rising_edge", "falling_edge") and arc["values"]]
        if values:
            delays[name] = max(values)
    return delays


def first_value(arc):
    """Value at the smallest slew and load, the larger of rise and fall."""
    return max(arc["firsts"]) if arc["firsts"] else None


def check_scan_arcs(corner, cell, ports):
    """Setup and hold on each scan input and the enable, clock-to-output on each scan output."""
    missing = []
    wanted_inputs = {name: [clock] for name in ports for prefix, clock in SCAN_CLOCKS.items()
                     if name.startswith(prefix + "_in[")}
    wanted_outputs = {name: clock for name in ports for prefix, clock in SCAN_CLOCKS.items()
                      if name.startswith(prefix + "_out[")}

    # The enable reaches the chains of both clocks
    wanted_inputs[ENABLE] = CLOCKS
    for name, clocks in sorted(wanted_inputs.items()):
        for clock in clocks:
            kinds = {arc["type"] for arc in cell.get(name, []) if arc["related"] == clock}
            for kind in ("setup_rising", "hold_rising"):
                if kind not in kinds:
                    missing.append(f"{name} {kind} to {clock}")
    for name, clock in sorted(wanted_outputs.items()):
        kinds = {arc["type"] for arc in cell.get(name, []) if arc["related"] == clock}
        if "rising_edge" not in kinds:
            missing.append(f"{name} rising_edge to {clock}")
    count = sum(len(clocks) for clocks in wanted_inputs.values()) + len(wanted_outputs)
    judge(not missing, f"{corner} lib: shift arcs on {count - len(missing)} of {count} scan ports and clocks"
          + (f", missing {', '.join(missing[:4])}" + (" and more" if len(missing) > 4 else "") if missing else ""))
    judge(not cell.get(HELD), f"{corner} lib: {HELD} untimed, held by case analysis")

    # Report the arcs of the first chain of each clock and of the enable
    for name in ("scan_core_in[0]", "scan_core_out[0]", "scan_link_in[0]", "scan_link_out[0]", ENABLE):
        values = []
        for arc in sorted(cell.get(name, []), key=lambda arc: (arc["related"], arc["type"])):
            value = first_value(arc)
            if value is not None:
                values.append(f"{arc['type']} {arc['related']} {value:.3f}")
        print(f"note  {corner} lib: {name} {', '.join(values) or 'no arcs'} ns")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_views.py VIEWS_DIR [SDC_NAME=CORE_PERIOD_NS ...]")
    views = sys.argv[1]
    # The constraints view of each speed grade, with the core period it must give
    grades = {}
    for argument in sys.argv[2:]:
        name, _, period = argument.partition("=")
        try:
            grades[name] = float(period)
        except ValueError:
            sys.exit(f"views: FAIL, unparsed grade argument {argument}")
    files = {
        "gds": f"{TOP}.gds", "lef": f"{TOP}.lef", "netlist": f"{TOP}.v", "sdc": f"{TOP}.sdc",
        **{f"sdc {name}": name for name in grades if name != f"{TOP}.sdc"},
        "pins": f"{TOP}_pins.csv", "slow": f"{TOP}_slow.lib", "fast": f"{TOP}_fast.lib",
        "125_slow": f"{TOP}_125_slow.lib", "125_fast": f"{TOP}_125_fast.lib",
        "shift_slow": f"{TOP}_shift_slow.lib", "shift_fast": f"{TOP}_shift_fast.lib",
        "spef_slow": f"{TOP}_slow.spef", "spef_fast": f"{TOP}_fast.spef",
    }
    print(f"views: checking {views}")

    # Check that every view is there and not empty
    for kind, name in files.items():
        path = os.path.join(views, name)
        judge(os.path.isfile(path) and os.path.getsize(path) > 0, f"{kind}: {name} is written")
    if failures:
        sys.exit(f"views: FAIL, {len(failures)} checks")
    path = {kind: os.path.join(views, name) for kind, name in files.items()}

    # Read the ports from the netlist
    ports = netlist_ports(path["netlist"])
    fill = sum(1 for line in open(path["netlist"]) if re.match(r"\s*sg13g2_fill_", line))
    judge(len(ports) > 0, f"netlist: {len(ports)} port bits of {TOP}")
    judge(fill == 0, f"netlist: {fill} fill cells")

    # Check the abstract
    pins, supply_layers, obstructions = lef_pins(path["lef"])
    missing = sorted(set(ports) - pins)
    judge(not missing, f"lef: {len(ports) - len(missing)} of {len(ports)} ports"
          + (f", first missing {missing[0]}" if missing else ""))
    for supply in ("VDD", "VSS"):
        judge(supply_layers.get(supply) == {"TopMetal1"},
              f"lef: {supply} on {', '.join(sorted(supply_layers.get(supply, []))) or 'no layer'}")
    wanted = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    judge(obstructions == wanted, f"lef: obstructions on {', '.join(sorted(obstructions)) or 'no layer'}")

    # Check each timing model
    output_delays = {}
    cells = {}
    for corner in MODELS:
        cell = cells[corner] = liberty_cell(path[corner])
        missing = sorted(set(ports) - set(cell))
        judge(not missing, f"{corner} lib: {len(ports) - len(missing)} of {len(ports)} ports"
              + (f", first missing {missing[0]}" if missing else ""))
        for clock in CLOCKS:
            kinds = {arc["type"] for arcs in cell.values() for arc in arcs if arc["related"] == clock}
            judge({"setup_rising", "hold_rising", "rising_edge"} <= kinds,
                  f"{corner} lib: {clock} arcs {', '.join(sorted(kinds)) or 'none'}")
        output_delays[corner] = clock_to_output(cell, ports)

    # Compare clock-to-output between the corners
    outputs = {name for name, direction in ports.items() if direction == "output"}
    for prefix in ("", "125_", "shift_"):
        slow, fast = output_delays[prefix + "slow"], output_delays[prefix + "fast"]
        common = sorted(set(slow) & set(fast))
        label = f"{prefix.rstrip('_')} lib" if prefix else "lib"
        judge(set(slow) == outputs and set(fast) == outputs,
              f"{label}: {len(common)} of {len(outputs)} outputs with clock-to-output arcs at both corners")
        slower = [name for name in common if fast[name] >= slow[name]]
        if common:
            worst_slow = max(common, key=lambda name: slow[name])
            worst_fast = max(common, key=lambda name: fast[name])
            judge(not slower, f"{label}: fast clock-to-output below slow on every output "
                  f"(largest {fast[worst_fast]:.3f} ns fast, {slow[worst_slow]:.3f} ns slow)"
                  + (f", not on {slower[0]}" if slower else ""))

    # Check the shift arcs of the scan ports
    for corner in ("shift_slow", "shift_fast"):
        check_scan_arcs(corner, cells[corner], ports)

    # Check the parasitics and the constraints
    for corner in ("slow", "fast"):
        with open(path[f"spef_{corner}"]) as spef:
            head = spef.read(4096)
        judge(f'*DESIGN "{TOP}"' in head, f"{corner} spef: design {TOP}")
    sdc_views = {"sdc": path["sdc"], **{f"sdc {name}": path[f"sdc {name}"] for name in grades if name != f"{TOP}.sdc"}}
    for label, sdc_path in sdc_views.items():
        sdc = open(sdc_path).read()
        for clock in CLOCKS:
            judge(re.search(rf"create_clock -name {clock}\b", sdc) is not None, f"{label}: clock {clock}")
        wanted = grades.get(os.path.basename(sdc_path))
        if wanted is not None:
            match = re.search(r"create_clock -name core_clk -period ([0-9.]+)", sdc)
            judge(match is not None and abs(float(match.group(1)) - wanted) < 1e-6,
                  f"{label}: core_clk period {match.group(1) if match else 'not found'} ns, "
                  f"the grade's {wanted} ns")

    # Check the pin order against the ports
    with open(path["pins"]) as table:
        rows = list(csv.DictReader(table))
    listed = [row["pin"] for row in rows]
    judge(sorted(listed) == sorted(ports), f"pins: {len(listed)} rows for {len(ports)} ports")
    edges = {row["edge"] for row in rows}
    judge(edges <= {"south", "north"}, f"pins: edges {', '.join(sorted(edges))}")

    if failures:
        sys.exit(f"views: FAIL, {len(failures)} checks")
    print("views: PASS")


if __name__ == "__main__":
    main()
