#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import os
import re
import sys
from collections import defaultdict

BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
PEAK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
ROW_HEIGHT = 3.78
FIRST_STAGE = re.compile(r"\.stage(\\?\[\d+\\?\])?\$")
failures = []
open_items = set()


def check(ok, text, key=None):
    """Print one result; a miss under a key that signoff/pending lists stays open."""
    if ok:
        print("ok    " + text)
    elif key in open_items:
        print(f"OPEN  {text} (signoff/pending: {key})")
    else:
        print("FAIL  " + text)
        failures.append(text)


def read_pending(path):
    """Keys of the open items in a pending list."""
    keys = set()
    if os.path.isfile(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_settings(path):
    """Read the plain 'set name value' lines of the flow settings."""
    values = {}
    text = open(path).read()
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M):
        value = value.strip()
        value = value.replace("$::env(PDK_ROOT)", os.environ.get("PDK_ROOT", "/opt/pdk"))
        value = value.replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", ""))
        for known, known_value in values.items():
            value = value.replace("${" + known + "}", known_value).replace("$" + known, known_value)
        values[name] = value.strip("{}\" ")
    for name, body in re.findall(r"^set (\w+) \{(.*?)\}", text, re.M | re.S):
        values[name] = " ".join(body.split())
    return values


def overlap(a, b):
    """Area shared by two boxes (x0, y0, x1, y1)."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_lef(paths):
    """Return size and pin directions of every macro in the LEF files."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
    return sizes, directions


def read_def(path):
    """Read the die, rows, components, pins and nets of a DEF file."""
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    section = None
    record = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
            layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif stripped.startswith("ROW "):
            words = stripped.split()
            layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif stripped.split()[:1] and stripped.split()[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
            record += " " + stripped
            if stripped.endswith(";"):
                parse_record(layout, section, record.strip())
                record = ""
    return layout


def parse_record(layout, section, record):
    if section == "COMPONENTS":
        words = record.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if place:
            layout["components"][words[1]] = (words[2], float(place.group(2)), float(place.group(3)), place.group(4))
        else:
            layout["components"][words[1]] = (words[2], None, None, None)
    elif section == "PINS":
        name = record.split()[1]
        net = re.search(r"\+ NET (\S+)", record).group(1)
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        layout["pins"][name] = (net, layer.group(1) if layer else None,
                                (float(place.group(2)), float(place.group(3))) if place else None)
        layout.setdefault("directions", {})[name] = direction.group(1) if direction else None
    elif section == "NETS":
        name = record.split()[1]
        body = record.split("+")[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
    elif section == "BLOCKAGES":
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if record.startswith("- PLACEMENT") and box:
            layout["blockages"].append(tuple(float(n) for n in box.groups()))


def main():
    arguments = sys.argv[1:]
    region_override = None
    if "--region-limits" in arguments:
        index = arguments.index("--region-limits")
        region_override = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) not in (3, 4):
        sys.exit("usage: check_floorplan.py PLACED.def flow/settings.tcl SYNTH.v [signoff/pending] [--region-limits 'NAME PCT ...']")
    def_path, settings_path, synth_path = arguments[:3]
    if len(arguments) == 4:
        open_items.update(read_pending(arguments[3]))
    for path in (def_path, settings_path, synth_path):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  missing input {path}")
    settings = read_settings(settings_path)
    for name in ("layout_settings.tcl", "region_limits.tcl"):
        path = os.path.join(os.path.dirname(settings_path), name)
        if not os.path.isfile(path):
            sys.exit(f"FAIL  missing input {path}")
        settings.update(read_settings(path))
    if region_override is not None:
        settings["region_limits"] = region_override
    print(f"check: reading {def_path}")
    layout = read_def(def_path)
    lefs = [settings["cell_lef"]] + [f"{settings['kit_ref']}/sg13g2_sram/lef/{macro}.lef" for macro in (BANK, PEAK)]
    sizes, directions = read_lef(lefs)
    dbu = layout["dbu"]
    components = layout["components"]
    check(len(components) > 0 and len(layout["nets"]) > 0, f"layout has {len(components)} cells and {len(layout['nets'])} nets")

    # Outline: 4:1, long edges north and south, within 7 mm2
    x0, y0, x1, y1 = (value / dbu for value in layout["die"])
    width, height = x1 - x0, y1 - y0
    check(abs(width / height - 4.0) < 0.01, f"outline {width:.2f} x {height:.2f} um is 4:1 and wide")
    check(width * height / 1e6 <= 7.0, f"die area {width * height / 1e6:.3f} mm2 is at most 7 mm2")

    # Routing and pin layers
    check(settings["signal_layers"] in ("Metal1-Metal5", "Metal2-Metal5"), f"signal layers {settings['signal_layers']}")
    clock_top = settings["clock_layers"].split("-")[-1]
    check(clock_top in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"), f"clock layers {settings['clock_layers']}")
    pin_layers = set(settings["pin_layers"].split())
    check(pin_layers <= {"Metal2", "Metal4"}, f"pin layers {sorted(pin_layers)}")

    # Macros: upright banks facing a channel, flat peak-list macros, on the grid
    banks = sorted((name, c) for name, c in components.items() if c[0] == BANK)
    peaks = sorted((name, c) for name, c in components.items() if c[0] == PEAK)
    check(len(banks) == 8 and len(peaks) == 2, f"{len(banks)} banks and {len(peaks)} peak-list macros")
    grid = round(0.005 * dbu)
    for name, (master, x, y, orient) in banks + peaks:
        check(x is not None and x % grid == 0 and y % grid == 0, f"{name} placed on the manufacturing grid")
    bank_orients = [c[3] for _, c in sorted(banks, key=lambda item: item[1][1])]
    check(bank_orients == ["W", "E"] * 4, f"banks west to east are {' '.join(bank_orients)} (R90 then R270 in each pair)")
    peak_orients = [c[3] for _, c in sorted(peaks, key=lambda item: item[1][1])]
    check(peak_orients == ["W", "E"], f"peak-list macros west to east are {' '.join(peak_orients)} (R90 then R270)")
    bank_long, bank_short = sizes[BANK]
    ordered = sorted(banks, key=lambda item: item[1][1])
    for pair in range(len(ordered) // 2):
        west, east = ordered[2 * pair][1], ordered[2 * pair + 1][1]
        channel = (east[1] - west[1]) / dbu - bank_short
        check(channel >= 0.9 * float(settings["channel_width"]), f"pair {pair} channel {channel:.1f} um wide")
        check(abs(west[2] + bank_long * dbu - y1 * dbu) < 12 * dbu, f"pair {pair} stands at the north edge")
    peak_long = sizes[PEAK][0]
    for name, (master, x, y, orient) in peaks:
        check(abs(y + peak_long * dbu - y1 * dbu) < 12 * dbu, f"{name} stands at the north edge")

    # Keep-outs: no standard cell inside a macro halo, wider on the pin edge
    edge_halo = float(settings["edge_halo"]) * dbu
    pin_halo = float(settings["pin_halo"]) * dbu
    macro_boxes = []
    for name, (master, x, y, orient) in banks + peaks:
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        west = pin_halo if orient == "E" else edge_halo
        east = pin_halo if orient == "W" else edge_halo
        macro_boxes.append((x - west, y - edge_halo, x + w * dbu + east, y + h * dbu + edge_halo))
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if master in (BANK, PEAK) or x is None or master not in sizes:
            continue
        w, h = sizes[master]
        for bx0, by0, bx1, by1 in macro_boxes:
            if x < bx1 and x + w * dbu > bx0 and y < by1 and y + h * dbu > by0:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells inside the macro keep-outs")
    unplaced = sum(1 for c in components.values() if c[1] is None)
    check(unplaced == 0, f"{unplaced} cells without a place")

    # Utilization at freeze: synthesized cell area over the core less the macros
    synth_cells = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", open(synth_path).read(), re.M)
    unknown = sorted({master for master in synth_cells if master not in sizes})
    check(not unknown, f"every synthesized cell has a size ({len(synth_cells)} cells, unknown {unknown[:5]})")
    synth_area = sum(sizes[m][0] * sizes[m][1] for m in synth_cells if m in sizes and m not in (BANK, PEAK))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in synth_cells if m in (BANK, PEAK))
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core_area = (width - 2 * margin_x) * (height - 2 * margin_y)
    utilization = 100.0 * synth_area / (core_area - macro_area)
    frozen_area = float(settings["frozen_cell_area"])
    frozen_utilization = 100.0 * frozen_area / (core_area - macro_area)
    print(f"check: synthesized cell area {synth_area:.1f} um2, core {core_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"check: this netlist fills {utilization:.2f}% of the core less the macros, "
          f"the netlist at freeze {frozen_utilization:.2f}% ({frozen_area:.1f} um2)")
    check(frozen_utilization >= 56.0, f"utilization at freeze {frozen_utilization:.2f}% of the core less the macros (target 56%)",
          "utilization_at_freeze")
    check(width * height <= 6410000, f"die area {width * height:.0f} um2 within the frozen outline's 6,410,000 um2",
          "die_area")

    # Placed density over the rows outside the macros, for information
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                    if c[0] in sizes and c[0] not in (BANK, PEAK) and not c[0].startswith("sg13g2_fill"))
    row_area = sum(sites * step / dbu * ROW_HEIGHT for _, _, sites, step in layout["rows"])
    print(f"check: placed cell area {cell_area / 1e6:.3f} mm2 in {row_area / 1e6:.3f} mm2 of rows, "
          f"{100 * cell_area / row_area:.1f}%")

    # Region densities as placed, each held to the densest placement that routed
    south_top = min(c[2] for _, c in banks) - edge_halo
    regions = [("south", x0 * dbu, y0 * dbu, x1 * dbu, south_top)]
    for pair in range(len(ordered) // 2):
        west, east = ordered[2 * pair][1], ordered[2 * pair + 1][1]
        regions.append((f"channel{pair}", west[1] + bank_short * dbu, west[2], east[1], y1 * dbu))
    by_x = sorted(peaks, key=lambda item: item[1][1])
    peak_short = sizes[PEAK][1]
    regions.append(("centre", by_x[0][1][1] + peak_short * dbu, south_top, by_x[1][1][1], y1 * dbu))
    words = settings["region_limits"].split()
    limits = dict(zip(words[0::2], (float(value) for value in words[1::2])))
    for name, rx0, ry0, rx1, ry1 in regions:
        rows = sum(overlap((x, y, x + sites * step, y + ROW_HEIGHT * dbu), (rx0, ry0, rx1, ry1))
                   for x, y, sites, step in layout["rows"])
        cells = 0.0
        for master, x, y, orient in components.values():
            if x is None or master not in sizes or master in (BANK, PEAK) or master.startswith("sg13g2_fill"):
                continue
            w, h = sizes[master]
            cells += overlap((x, y, x + w * dbu, y + h * dbu), (rx0, ry0, rx1, ry1))
        percent = 100.0 * cells / rows if rows else 100.0
        if name not in limits:
            check(False, f"region {name} has no density limit in the settings")
            continue
        check(percent <= limits[name], f"region {name} at {percent:.1f}% of {rows / dbu / dbu:.0f} um2 of rows (limit {limits[name]:.1f}%)")

    # Pins: ADC and core pins south in lane order, link pins north
    pins = layout["pins"]
    south, north = [], []
    for name, (net, layer, place) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            check(False, f"pin {name} has no place")
            continue
        if layer not in pin_layers:
            check(False, f"pin {name} on {layer}")
        (south if place[1] < (y0 + y1) / 2 * dbu else north).append(name)
    for prefix in ("adc_hg", "adc_lg", "adc_marker", "core_clk", "core_rst_n", "scan_en", "test_mode", "scan_core"):
        misplaced = [name for name in north if name.startswith(prefix)]
        check(not misplaced, f"{prefix} pins on the south edge")
    for prefix in ("link_",):
        misplaced = [name for name in south if name.startswith(prefix)]
        check(not misplaced, f"{prefix} pins on the north edge")
    for bus in ("adc_hg", "adc_lg"):
        xs = [pins[f"{bus}[{12 * lane}]"][2][0] for lane in range(16)]
        check(xs == sorted(xs), f"{bus} lanes run west to east")

    # Scan chains: every scan flop on a chain within one clock domain
    pin_nets = {}
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if inst != "PIN":
                loads[net].append((inst, pin))
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" and layout["directions"].get(pin) == "INPUT":
                drivers[net] = ("PIN", pin)
            elif inst != "PIN" and directions.get((components[inst][0], pin)) == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_root(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 40:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = components[inst][0]
        for source in ("CLK", "A"):
            if (inst, source) in pin_nets and directions.get((master, source)) == "INPUT":
                return clock_root(pin_nets[(inst, source)], depth + 1)
        return None

    port_nets = defaultdict(list)
    for name, (net, _, _) in pins.items():
        port_nets[net].append(name)

    def reached(net, depth=0, inverted=False):
        """Scan inputs and ports that a net reaches through buffers, delay cells and inverter pairs."""
        flops = [inst for inst, pin in loads[net] if pin == "SCD" and not inverted]
        ports = [name for name in port_nets.get(net, []) if depth and not inverted]
        if depth < 20:
            for inst, pin in loads[net]:
                master = components[inst][0]
                if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                    output = "Y" if master.startswith("sg13g2_inv") else "X"
                    more_flops, more_ports = reached(pin_nets[(inst, output)], depth + 1,
                                                     inverted != (output == "Y"))
                    flops += more_flops
                    ports += more_ports
        return flops, ports

    scan_flops = {name for name, c in components.items() if c[0].startswith("sg13g2_sdf")}
    plain_flops = [name for name, c in components.items() if re.match(r"sg13g2_df", c[0])]
    check(not plain_flops, f"{len(plain_flops)} flops without scan")
    on_chain = set()
    expected = {"scan_core": (int(settings["core_chains"]), "core_clk"), "scan_link": (int(settings["link_chains"]), "link_clk")}
    for prefix, (count, clock) in expected.items():
        lengths = []
        for chain in range(count):
            port = f"{prefix}_in[{chain}]"
            if port not in pins:
                check(False, f"{port} missing")
                continue
            net = pins[port][0]
            order = []
            while True:
                next_flops, end_ports = reached(net)
                if len(next_flops) != 1 or next_flops[0] in on_chain:
                    break
                flop = next_flops[0]
                order.append(flop)
                on_chain.add(flop)
                net = pin_nets.get((flop, "Q"))
                if net is None:
                    break
            end_ports = [name for name in end_ports if name.startswith(prefix)]
            check(end_ports == [f"{prefix}_out[{chain}]"], f"{prefix} chain {chain} ends at {end_ports}")
            roots = {clock_root(pin_nets.get((flop, "CLK"))) for flop in order}
            check(roots == {clock}, f"{prefix} chain {chain}: {len(order)} flops clocked by {sorted(map(str, roots))}")
            check(bool(order) and not FIRST_STAGE.search(order[-1]), f"{prefix} chain {chain} does not end on a synchroniser first stage")
            lengths.append(len(order))
        if lengths:
            print(f"check: {prefix} chains of {min(lengths)} to {max(lengths)} flops")
    missing = scan_flops - on_chain
    check(not missing, f"{len(missing)} scan flops on no chain")

    print(f"check: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
