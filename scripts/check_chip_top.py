#!/usr/bin/env python3
# Chip top check of the hand-off views

import argparse
import csv
import os
import re
import sys

TOP = "event_processor"
PARTS = ["layout", "abstract", "liberty", "timing", "shift"]
TOLERANCE_NS = 0.020

# A model may read a port up to the hold uncertainty worse than the block,
# which costs the chip margin but hides no miss
PESSIMISM_NS = 0.050
CAP_TOLERANCE = 0.05
CAP_FLOOR_PF = 0.0005
TM2_SPACE_UM = 5.0
TM2_WIDE_UM = 5.0
TM2_RUN_UM = 50.0

# Shift ports: the enable is timed in the shift models, and each clock's first chain is reported
FREED = {"scan_en"}
CHAIN_ENDS = ["scan_core_in[0]", "scan_core_out[0]", "scan_link_in[0]", "scan_link_out[0]"]
failures = []


class Unparsed(Exception):
    pass


def judge(ok, what, details=()):
    print(f"{'pass' if ok else 'FAIL'}  {what}", flush=True)
    if not ok:
        failures.append(what)
        for detail in details:
            print(f"        {detail}", flush=True)
    return ok


def note(what):
    print(f"note  {what}", flush=True)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unparsed(f"{path} is missing or empty")
    return path


# LEF and DEF

def read_tech(path):
    """Routing layer widths and the metal layers of each via."""
    widths, kinds, vias = {}, {}, {}
    block = None
    for line in open(need(path)):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0].upper()
        if block is None:
            if key in ("LAYER", "VIA", "VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS") and len(words) >= 2 \
                    or key in ("PROPERTYDEFINITIONS", "UNITS"):
                block = (key, words[1] if len(words) > 1 else key)
                if key == "VIA":
                    vias[block[1]] = []
            continue
        if key == "END" and (words[1:2] == [block[1]] or block[0] in ("PROPERTYDEFINITIONS", "UNITS")):
            block = None
        elif block[0] == "LAYER" and key == "TYPE":
            kinds[block[1]] = words[1]
        elif block[0] == "LAYER" and key == "WIDTH" and len(words) == 2:
            widths.setdefault(block[1], float(words[1]))
        elif block[0] == "VIA" and key == "LAYER":
            vias[block[1]].append(words[1])
    metals = {name for name, kind in kinds.items() if kind == "ROUTING"}
    vias = {name: [layer for layer in layers if layer in metals] for name, layers in vias.items()}
    if not metals or not vias:
        raise Unparsed(f"{path}: no routing layers or vias")
    return widths, metals, vias


def read_lef(path):
    """The macro of a block abstract: name, size, pins with their shapes, obstructions."""
    macro = {"name": None, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {},
             "obstructions": {}, "layers": set()}
    pin, layer, in_obs = None, None, False
    known = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "SYMMETRY",
             "SITE", "SHAPE", "PROPERTY", "PORT", "#", "END"}
    for number, line in enumerate(open(need(path)), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        macro["layers"].update(words[index + 1] for index, word in enumerate(words[:-1]) if word == "LAYER")
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS":
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs, pin = True, None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if len(box) != 4 or layer is None:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            if in_obs:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin:
                pin["shapes"].append((layer, box))
            else:
                raise Unparsed(f"{path}:{number}: a shape outside a pin or OBS")
        elif key == "POLYGON":
            raise Unparsed(f"{path}:{number}: polygons are not read")
        elif key.startswith("ANTENNA") or key in known:
            if key == "END" and pin and words[1:2] == [pin["name"]]:
                pin = None
            if key == "END" and in_obs and len(words) == 1:
                in_obs = False
        else:
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    if macro["name"] is None or macro["size"] is None:
        raise Unparsed(f"{path}: no MACRO or SIZE")
    return macro


def def_points(tokens):
    """Points of a DEF route: ( x y [ext] ) with * for a repeated coordinate."""
    points, index, last = [], 0, (None, None)
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        points.append((x, y, extension))
        last = (x, y)
        index = close + 1
    return points, index


def read_def(path, with_nets=False):
    """Die, units, components, pins and, if asked, the routed nets of a DEF."""
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "vias": {}}
    section = None
    statement = []
    with open(need(path)) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = tuple(numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "VIAS") or (words[0] == "NETS" and with_nets):
                    section = words[0]
                elif words[0] == "NETS" and not with_nets:
                    break
                continue
            if words[:2] == ["END", section]:
                if section == "PINS" and not with_nets:
                    break
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            parse_def_statement(layout, section, statement, path)
            statement = []
    if layout["units"] is None or layout["die"] is None or not layout["pins"]:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS")
    return layout


def parse_def_statement(layout, section, words, path):
    units = layout["units"]
    if words[0] != "-":
        raise Unparsed(f"{path}: {' '.join(words[:8])}")
    name = words[1]
    if section == "COMPONENTS":
        for key in ("FIXED", "PLACED"):
            if key in words:
                at = words.index(key)
                layout["components"][name] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
    elif section == "VIAS":
        if "+ LAYERS" in " ".join(words):
            at = words.index("LAYERS")
            layout["vias"][name] = [words[at + 1], words[at + 3]]
        else:
            layers = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
            layout["vias"][name] = sorted(set(layers))
    elif section == "PINS":
        pin = {"net": name, "special": "SPECIAL" in words, "direction": None, "use": None, "shapes": []}
        for key in ("NET", "DIRECTION", "USE"):
            if key in words:
                pin[key.lower()] = words[words.index(key) + 1]
        pending = []
        index = 2
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                x0, y0, x1, y1 = (int(words[index + k]) for k in (3, 4, 7, 8))
                pending.append((layer, (x0, y0, x1, y1)))
                index += 10
                continue
            if words[index] in ("FIXED", "PLACED"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient != "N":
                    raise Unparsed(f"{path}: pin {name} placed {orient}, only N is read")
                for layer, (x0, y0, x1, y1) in pending:
                    pin["shapes"].append((layer, ((x + x0) / units, (y + y0) / units,
                                                  (x + x1) / units, (y + y1) / units)))
                pending = []
            index += 1
        if pending:
            raise Unparsed(f"{path}: pin {name} has shapes without a place")
        layout["pins"][name] = pin
    elif section == "NETS":
        layout["nets"][name] = parse_def_net(words, path)


def parse_def_net(words, path):
    """Pins and wire pieces of one routed net: (layer, points, via) for each piece."""
    net = {"terms": [], "pieces": []}
    index = 2
    while index < len(words) and words[index] == "(":
        net["terms"].append((words[index + 1], words[index + 2]))
        index += 4
    layer = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            if index < len(words) and words[index] == "TAPER":
                index += 1
            points, used = def_points(words[index:])
            index += used
            piece = {"layer": layer, "points": points, "via": None, "rect": None}
            if index < len(words) and words[index] == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                piece["rect"] = values
                index += 7
            elif index < len(words) and words[index] not in ("NEW", ";", "+"):
                piece["via"] = words[index]
                index += 1
            net["pieces"].append(piece)
        elif word in ("+", "USE", "SIGNAL", "CLOCK", ";", "SOURCE", "NETLIST", "DIST"):
            index += 1
        else:
            raise Unparsed(f"{path}: net {words[1]} has '{word}'")
    return net


# Connectivity of routed wires

def wire_shapes(net, widths, via_layers, units):
    """Rectangles on metal layers, in um, for the pieces of a routed net."""
    shapes = []
    for piece in net["pieces"]:
        layer, points = piece["layer"], piece["points"]
        half = widths.get(layer, 0.0) * units / 2
        if piece["rect"] is not None:
            x, y, _ = points[0]
            x0, y0, x1, y1 = piece["rect"]
            shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            ea = half if ea is None else ea
            eb = half if eb is None else eb
            if ya == yb:
                low, high = (xa - ea, xb + eb) if xa <= xb else (xb - eb, xa + ea)
                shapes.append((layer, (low, ya - half, high, ya + half)))
            elif xa == xb:
                low, high = (ya - ea, yb + eb) if ya <= yb else (yb - eb, ya + ea)
                shapes.append((layer, (xa - half, low, xa + half, high)))
            else:
                raise ValueError("diagonal wire")
        if len(points) == 1 and piece["via"] is None and piece["rect"] is None:
            x, y, _ = points[0]
            shapes.append((layer, (x, y, x, y)))
        if piece["via"] is not None:
            x, y, _ = points[-1]
            layers = via_layers.get(piece["via"])
            if not layers:
                raise ValueError(f"via {piece['via']} has no known layers")
            shapes.append((frozenset(layers), (x, y, x, y)))
    return [(layer if isinstance(layer, frozenset) else frozenset([layer]), tuple(value / units for value in box))
            for layer, box in shapes]


def touching(first_box, second_box):
    return not (first_box[2] < second_box[0] or second_box[2] < first_box[0]
                or first_box[3] < second_box[1] or second_box[3] < first_box[1])


def connected(shapes, start, goal):
    """Whether shape index goal is reached from shape index start through touching shapes of a shared layer."""
    seen, stack = {start}, [start]
    while stack:
        current = stack.pop()
        if current == goal:
            return True
        layers, box = shapes[current]
        for index, (other_layers, other_box) in enumerate(shapes):
            if index not in seen and layers & other_layers and touching(box, other_box):
                seen.add(index)
                stack.append(index)
    return False


# Liberty

LIBERTY_TOKENS = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    """Groups of a Liberty file as (type, arguments, attributes, subgroups)."""
    text = open(need(path)).read()
    tokens = [token for token in LIBERTY_TOKENS.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif tokens[position] == "(":
                close = position
                depth = 0
                while True:
                    if tokens[close] == "(":
                        depth += 1
                    elif tokens[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                raise Unparsed(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        return attributes, groups

    attributes, groups = group_body()
    if position != len(tokens) or len(groups) != 1 or groups[0][0] != "library":
        raise Unparsed(f"{path}: not one library group")
    return groups[0]


def liberty_pins(library):
    """Cells of a library, each with its pins, their bus and attributes, and their arcs."""
    cells = {}
    for kind, arguments, attributes, groups in library[3]:
        if kind != "cell":
            continue
        pins = {}

        def take(group, bus):
            _, names, pin_attributes, subgroups = group
            arcs = [dict(arc[2]) for arc in subgroups if arc[0] == "timing"]
            for name in names:
                pins[name] = {"attributes": pin_attributes, "arcs": arcs, "bus": bus}

        for group in groups:
            if group[0] == "pin":
                take(group, None)
            elif group[0] == "bus":
                for subgroup in group[3]:
                    if subgroup[0] == "pin":
                        take(subgroup, group)
        cells[arguments[0]] = pins
    return cells


def liberty_types(library):
    return {arguments[0]: attributes for kind, arguments, attributes, _ in library[3] if kind == "type"}


# Views and netlist

def netlist_ports(path):
    """Port bits of the top module of a netlist, with their directions and bus widths."""
    text = open(need(path)).read()
    start = text.find(f"module {TOP}")
    if start < 0:
        raise Unparsed(f"{path}: no module {TOP}")
    end = text.find(";", text.find("(", start))
    body = text[end:text.find("endmodule", end)]
    ports, buses = {}, {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                buses[name] = high - low + 1
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unparsed(f"{path}: no ports of {TOP}")
    return ports, buses


def sdc_view(path):
    """Clocks, each port's clock, case-analysis ports and the ports under a -from bound."""
    clocks, port_clock, constant, bounded = {}, {}, set(), set()
    text = open(need(path)).read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"get_ports \{([^}]+)\}", line)
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = ports
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line).group(1)
            for port in ports:
                port_clock.setdefault(port, set()).add(clock)
        elif words[0] == "set_case_analysis":
            constant.update(ports)
        elif words[0] == "set_max_delay" and "-from" in words and "-to" not in words:
            bounded.update(ports)
    if not clocks:
        raise Unparsed(f"{path}: no clocks")
    return clocks, port_clock, constant, bounded


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if abs(y0) < 1e-6:
        edges.append("south")
    if abs(y1 - height) < 1e-6:
        edges.append("north")
    if abs(x0) < 1e-6:
        edges.append("west")
    if abs(x1 - width) < 1e-6:
        edges.append("east")
    return edges[0] if len(edges) == 1 else None


def same_box(first_box, second_box):
    return all(abs(a - b) < 0.0005 for a, b in zip(first_box, second_box))


# Part 1: the routed test top

def check_layout(args, lef):
    top_dir = args.top_dir
    print(f"layout: test top in {top_dir}", flush=True)
    widths, _, tech_vias = read_tech(args.tech_lef)

    # Check that every supply pin shape is joined to a chip strap of its net
    rows = [line.split() for line in open(need(os.path.join(top_dir, "supply.txt"))) if line.strip()]
    expected = sum(1 for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for _ in pin["shapes"])
    judge(len(rows) == expected, f"supply: {len(rows)} supply pin shapes of {expected} in the abstract looked at")
    for net in sorted({row[0] for row in rows}):
        counts = [int(row[6]) for row in rows if row[0] == net]
        open_shapes = [f"x {float(row[2]):.2f}" for row in rows if row[0] == net and int(row[6]) == 0]
        judge(not open_shapes, f"supply: {net} {len(counts) - len(open_shapes)} of {len(counts)} TopMetal1 pins "
              f"joined by TopVia2, {min(counts)} to {max(counts)} strap crossings each",
              [f"unconnected: {net} pin at {shape}" for shape in open_shapes])

    # Measure rule TM2.bR on the chip's TopMetal2
    check_topmetal2(os.path.join(top_dir, "topmetal2.txt"))

    # Count the router's markers
    markers = [line for line in open(os.path.join(top_dir, "route_drc.rpt"))
               if line.strip().startswith("violation type")] \
        if os.path.isfile(os.path.join(top_dir, "route_drc.rpt")) else None
    if markers is None:
        raise Unparsed(f"{top_dir}/route_drc.rpt is missing")
    kinds = sorted({line.split(":", 1)[1].strip() for line in markers})
    judge(not markers, f"route: {len(markers)} router markers", [f"marker: {kind}" for kind in kinds])

    # Check that each net's wires join its top pin to its block pin
    top = read_def(args.top_def, with_nets=True)
    units = top["units"]
    vias = dict(tech_vias)
    vias.update(top["vias"])
    if "u_block" not in top["components"]:
        raise Unparsed("chip_top.def: no u_block")
    _, block_x, block_y, orient = top["components"]["u_block"]
    if orient != "N":
        raise Unparsed(f"chip_top.def: u_block placed {orient}")
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unrouted = []
    for name, pin in sorted(signal_pins.items()):
        net = top["nets"].get(name)
        top_pin = top["pins"].get(name)
        if net is None or top_pin is None or not net["pieces"]:
            unrouted.append(name)
            continue
        shapes = wire_shapes(net, widths, vias, units)
        start = len(shapes)
        shapes += [(frozenset([layer]), box) for layer, box in top_pin["shapes"][:1]]
        goal = len(shapes)
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        shapes.append((frozenset([layer]), (x0 + block_x / units, y0 + block_y / units,
                                            x1 + block_x / units, y1 + block_y / units)))
        if not connected(shapes, start, goal):
            unrouted.append(name)
    judge(not unrouted, f"route: {len(signal_pins) - len(unrouted)} of {len(signal_pins)} nets join their "
          f"top pin to the block pin", [f"unrouted: {name}" for name in unrouted])

    # Check that the top has a routed pin on each of its four edges
    die = [value / units for value in top["die"]]
    edges = {}
    for name, pin in top["pins"].items():
        if pin["special"] or not pin["shapes"] or name in unrouted:
            continue
        edge = edge_of(pin["shapes"][0][1], die[2], die[3])
        edges[edge] = edges.get(edge, 0) + 1
    counts = ", ".join(f"{edge} {edges.get(edge, 0)}" for edge in ("south", "north", "west", "east"))
    judge(all(edges.get(edge) for edge in ("south", "north", "west", "east")),
          f"route: routed top pins on every edge ({counts})")


def check_topmetal2(path):
    import klayout.db as db
    rows = [line.split() for line in open(need(path)) if line.strip()]
    region = db.Region()
    for row in rows:
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in row[1:5])
        region.insert(db.Box(x0, y0, x1, y1))
    region.merge()
    half = round(TM2_WIDE_UM * 1000 / 2)
    wide = region.sized(-half).sized(half)
    projection = round(TM2_RUN_UM * 1000) + 1
    # Look past other lines, since no line between two others can leave them under the spacing.
    errors = region.separation_check(wide, round(TM2_SPACE_UM * 1000), False, db.Metrics.Euclidian,
                                     None, projection, None, False)
    survey = region.separation_check(wide, round(4 * TM2_SPACE_UM * 1000), False, db.Metrics.Euclidian,
                                     None, projection, None, False)
    least = min((pair.distance() / 1000 for pair in survey.each()), default=None)
    spacing = f"least spacing {least:.2f} um" if least is not None else "no lines within 20 um"
    judge(region.count() > 0 and errors.count() == 0,
          f"TM2.bR: {len(rows)} TopMetal2 shapes, {wide.count()} wider than {TM2_WIDE_UM:g} um, {spacing} "
          f"where they run side by side for over {TM2_RUN_UM:g} um, {errors.count()} facing edges closer than {TM2_SPACE_UM:g} um")


# Part 2: abstract against the layout and the routed block

def check_abstract(args, lef):
    import klayout.db as db
    print(f"abstract: {args.lef} against {args.gds} and {args.block_def}", flush=True)
    width, height = lef["size"]
    judge(lef["name"] == TOP and lef["class"] == "BLOCK" and lef["origin"] == (0.0, 0.0),
          f"lef: macro {lef['name']}, class {lef['class']}, origin {lef['origin']}")

    # Read the GDS top cell, its pin shapes and labels
    layout = db.Layout()
    layout.read(need(args.gds))
    cells = layout.top_cells()
    judge(len(cells) == 1 and cells[0].name == TOP,
          f"gds: top cell {', '.join(cell.name for cell in cells)}")
    cell = cells[0]
    box = cell.dbbox()
    judge(same_box((box.left, box.bottom, box.right, box.top), (0, 0, width, height)),
          f"gds: outline {box.width():.3f} x {box.height():.3f} um against the LEF's {width:.3f} x {height:.3f}")
    gds_layers = {}
    for name, number in args.layer_numbers.items():
        shapes = {}
        labels = []
        pin_index = layout.find_layer(number, 2)
        label_index = layout.find_layer(number, 25)
        if pin_index is not None:
            for shape in cell.shapes(pin_index).each():
                if shape.is_box() or shape.is_polygon():
                    found = shape.dbbox()
                    shapes[(round(found.left, 3), round(found.bottom, 3), round(found.right, 3), round(found.top, 3))] = None
        if label_index is not None:
            for shape in cell.shapes(label_index).each():
                if shape.is_text():
                    text = shape.dtext
                    labels.append((text.string, text.x, text.y))
        for key in shapes:
            inside = [label for label, x, y in labels if key[0] <= x <= key[2] and key[1] <= y <= key[3]]
            shapes[key] = inside
        gds_layers[name] = shapes

    # Read the routed block's pins
    block = read_def(args.block_def)
    units = block["units"]
    die = tuple(value / units for value in block["die"])
    judge(same_box(die, (0, 0, width, height)), f"def: die {die[2]:.3f} x {die[3]:.3f} um against the LEF")

    # Compare every pin of the LEF with the GDS and the DEF
    table = {}
    if args.pins and os.path.isfile(args.pins):
        with open(args.pins) as pin_file:
            table = {row["pin"]: row for row in csv.DictReader(pin_file)}
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = {"layer": [], "edge": [], "def": [], "gds": [], "order": []}
    for name, pin in sorted(signal.items()):
        if len(pin["shapes"]) != 1:
            faults["layer"].append(f"{name} with {len(pin['shapes'])} shapes")
            continue
        layer, shape = pin["shapes"][0]
        if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
            faults["layer"].append(f"{name} on {layer}")
        edge = edge_of(shape, width, height)
        if edge is None:
            faults["edge"].append(name)
        placed = block["pins"].get(name)
        if placed is None or len(placed["shapes"]) != 1 or placed["shapes"][0][0] != layer \
                or not same_box(placed["shapes"][0][1], shape):
            faults["def"].append(name)
        key = tuple(round(value, 3) for value in shape)
        if name not in (gds_layers.get(layer, {}).get(key) or []):
            faults["gds"].append(name)
        row = table.get(name)
        centre = ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)
        if row is None or row["edge"] != edge or row["layer"] != layer \
                or abs(float(row["x_um"]) - centre[0]) > 0.001 or abs(float(row["y_um"]) - centre[1]) > 0.001:
            faults["order"].append(name)
    extra = sorted(name for name, pin in block["pins"].items() if not pin["special"] and name not in signal)
    judge(not extra, f"def: {len(signal)} signal pins of the LEF in the routed block",
          [f"only in the DEF: {name}" for name in extra])
    judge(not faults["layer"], "lef: every signal pin is one shape on Metal2 to Metal5",
          [f"pin shape: {text}" for text in faults["layer"]])
    edges = {}
    for name, pin in signal.items():
        edge = edge_of(pin["shapes"][0][1], width, height)
        edges[edge] = edges.get(edge, 0) + 1
    judge(not faults["edge"], "lef: pins by edge "
          + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items(), key=str)),
          [f"off every edge: {name}" for name in faults["edge"]])
    judge(not faults["def"], f"lef: {len(signal) - len(faults['def'])} of {len(signal)} pins match the routed DEF "
          f"in layer and box", [f"differs from the DEF: {name}" for name in faults["def"]])
    judge(not faults["gds"], f"lef: {len(signal) - len(faults['gds'])} of {len(signal)} pins match a labelled "
          f"pin shape of the GDS", [f"differs from the GDS: {name}" for name in faults["gds"]])
    judge(not faults["order"], f"pins: {len(signal) - len(faults['order'])} of {len(signal)} rows of the pin order "
          f"give the LEF's edge, layer and centre", [f"differs from the pin order: {name}" for name in faults["order"]])

    # Compare the supply pins
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if pin is None:
            judge(False, f"lef: no {net} pin")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = sorted(tuple(round(value, 3) for value in shape) for _, shape in pin["shapes"])
        placed = block["pins"].get(net)
        placed_boxes = sorted(tuple(round(value, 3) for value in shape) for _, shape in placed["shapes"]) \
            if placed else []
        in_gds = [box for box in boxes if box in gds_layers.get("TopMetal1", {})]
        judge(layers == ["TopMetal1"] and boxes == placed_boxes and len(in_gds) == len(boxes),
              f"lef: {net} {len(boxes)} shapes on {', '.join(layers)}, {len(placed_boxes)} in the DEF, "
              f"{len(in_gds)} on the GDS's TopMetal1 pin layer")
    labels = {label for labels in gds_layers.get("TopMetal1", {}).values() for label in labels}
    judge({"VDD", "VSS"} <= labels, f"gds: supply labels {', '.join(sorted(labels)) or 'none'}")

    # Check the obstructions and the free TopMetal2
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        covered = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                      for box in lef["obstructions"].get(layer, []))
        judge(covered, f"lef: {layer} obstructed over the whole block")
    judge(not {"TopMetal2", "TopVia2"} & lef["layers"],
          f"lef: no TopMetal2 or TopVia2 (layers {', '.join(sorted(lef['layers']))})")
    drawn = 0
    for number in (args.layer_numbers["TopMetal2"], args.layer_numbers["TopVia2"]):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number:
                drawn += sum(1 for _ in cell.begin_shapes_rec(index))
    judge(drawn == 0, f"gds: {drawn} shapes on TopMetal2 or TopVia2")


# Part 3: timing models

def check_liberty(args, ports, buses):
    print(f"liberty: {args.slow_lib} and {args.fast_lib}", flush=True)
    clocks, port_clock, constant, bounded = sdc_view(args.sdc)
    clock_ports = {port for ports_of in clocks.values() for port in ports_of}
    budgets = read_budgets(args)
    for corner, path in (("slow", args.slow_lib), ("fast", args.fast_lib)):
        library = read_liberty(path)
        cells = liberty_pins(library)
        types = liberty_types(library)
        judge(list(cells) == [TOP], f"{corner} lib: cells {', '.join(cells) or 'none'}")
        pins = cells.get(TOP, {})

        # Check every port and its direction
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(name for name in set(ports) & set(pins)
                        if pins[name]["attributes"].get("direction") != ports[name])
        judge(not missing and not extra and not turned,
              f"{corner} lib: {len(set(ports) & set(pins))} of {len(ports)} ports, directions as the netlist's",
              [f"missing: {name}" for name in missing] + [f"not a port: {name}" for name in extra]
              + [f"direction: {name}" for name in turned])

        # Check the clocks and buses
        marked = sorted(name for name, pin in pins.items() if pin["attributes"].get("clock") == "true")
        judge(marked == sorted(clock_ports), f"{corner} lib: clock pins {', '.join(marked) or 'none'}, "
              f"SDC clocks on {', '.join(sorted(clock_ports))}")
        wrong = []
        for name, width in sorted(buses.items()):
            bits = [pins.get(f"{name}[{bit}]") for bit in range(width)]
            group = bits[0]["bus"] if bits[0] else None
            type_name = group[2].get("bus_type") if group else None
            bus_type = types.get(type_name, {})
            if group is None or group[1] != [name] or any(bit is None or bit["bus"] is not group for bit in bits) \
                    or int(bus_type.get("bit_width", -1)) != width:
                wrong.append(name)
        judge(not wrong, f"{corner} lib: {len(buses) - len(wrong)} of {len(buses)} buses as buses of their width",
              [f"not a bus of its width: {name}" for name in wrong])

        # Check the arcs of every timed port
        untimed_inputs, missing_arcs = [], []
        for name, direction in sorted(ports.items()):
            if name in clock_ports or name in bounded:
                continue
            kinds = {(arc.get("related_pin"), arc.get("timing_type")) for arc in pins.get(name, {}).get("arcs", [])}
            wanted_clocks = port_clock.get(name, set())
            if name in constant:
                untimed_inputs.append(name)
                if kinds:
                    missing_arcs.append(f"{name} has arcs under case analysis")
                continue
            if not wanted_clocks:
                missing_arcs.append(f"{name} has no budget in the SDC")
                continue
            for clock in wanted_clocks:
                wanted = {(clock, "setup_rising"), (clock, "hold_rising")} if direction == "input" \
                    else {(clock, "rising_edge")}
                if not wanted <= kinds:
                    missing_arcs.append(f"{name} ({', '.join(sorted(f'{k[1]} to {k[0]}' for k in wanted - kinds))} missing)")
        timed = len(ports) - len(clock_ports) - len(bounded) - len(untimed_inputs)
        judge(not missing_arcs, f"{corner} lib: setup and hold arcs on every timed input, clock-to-output on every "
              f"timed output ({timed} ports)", [f"arcs: {text}" for text in missing_arcs])
        note(f"{corner} lib: {', '.join(untimed_inputs)} untimed, held by case analysis in the SDC")

        # Check the resets against the specification: asynchronous or untimed
        for name in sorted(bounded):
            kinds = sorted({f"{arc.get('timing_type')} to {arc.get('related_pin')}"
                            for arc in pins.get(name, {}).get("arcs", [])})
            synchronous = [kind for kind in kinds if not kind.startswith(("recovery_", "removal_"))]
            judge(not synchronous, f"{corner} lib: reset {name} "
                  + (f"timed as {', '.join(kinds)}" if kinds else "untimed")
                  + (", where the specification takes it asynchronous and untimed to a clock" if synchronous else ""))

        # Check the pin capacitances against the block's own port nets
        limit = driver_limit(args, corner)
        implausible, differ = [], []
        for name, direction in sorted(ports.items()):
            value = pins.get(name, {}).get("attributes", {}).get("capacitance")
            if value is None:
                implausible.append(f"{name} without capacitance")
                continue
            value = float(value)
            if direction != "input":
                continue
            if not CAP_FLOOR_PF <= value <= limit:
                implausible.append(f"{name} {value * 1000:.1f} fF")
            own = budgets[corner].get(name)
            if own is None or own[2] is None:
                differ.append(f"{name} has no net capacitance in the block's timing")
            elif abs(value - own[2]) > max(CAP_TOLERANCE * own[2], CAP_FLOOR_PF):
                differ.append(f"{name} {value * 1000:.1f} fF for {own[2] * 1000:.1f} fF")
        inputs = [name for name, direction in ports.items() if direction == "input"]
        caps = [float(pins[name]["attributes"]["capacitance"]) for name in inputs
                if name in pins and "capacitance" in pins[name]["attributes"]]
        judge(not implausible, f"{corner} lib: input capacitances {min(caps) * 1000:.1f} to {max(caps) * 1000:.1f} fF, "
              f"within {CAP_FLOOR_PF * 1000:g} fF and the {limit * 1000:.0f} fF that the budget's driver may drive",
              [f"capacitance: {text}" for text in implausible])
        judge(not differ, f"{corner} lib: input capacitances within {CAP_TOLERANCE:.0%} of the block's own port "
              "nets", [f"capacitance: {text}" for text in differ])

        # Report the clock insertion that the model carries
        for clock in sorted(clock_ports):
            values = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table = table_values(path, clock, kind)
                values.append(f"{table:.3f}" if table is not None else "none")
            note(f"{corner} lib: {clock} insertion {values[0]} to {values[1]} ns at the smallest input slew")


def table_values(path, pin, kind):
    """First value of the cell_rise table of a pin's arc of one type."""
    library = read_liberty_cached(path)
    for group in library[3]:
        if group[0] != "cell":
            continue
        for pin_group in group[3]:
            if pin_group[0] == "pin" and pin_group[1] == [pin]:
                for arc in pin_group[3]:
                    if arc[0] == "timing" and arc[2].get("timing_type") == kind:
                        for table in arc[3]:
                            if table[0] == "cell_rise":
                                values = table[2].get("values")
                                return float(values[0].split(",")[0]) if values else None
    return None


CACHE = {}


def read_liberty_cached(path):
    if path not in CACHE:
        CACHE[path] = read_liberty(path)
    return CACHE[path]


def driver_limit(args, corner):
    """Largest load of the budget's driving cell at a corner, in pF."""
    text = open(need(args.sdc)).read()
    match = re.search(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?", text)
    if not match:
        raise Unparsed(f"{args.sdc}: no set_driving_cell")
    cell, pin = match.groups()
    library = read_liberty_cached(args.cell_libs[corner])
    default = library[2].get("default_max_capacitance")
    for group in library[3]:
        if group[0] == "cell" and group[1] == [cell]:
            for pin_group in group[3]:
                if pin_group[0] == "pin" and pin_group[1] == [pin]:
                    return float(pin_group[2].get("max_capacitance", default))
    raise Unparsed(f"{args.cell_libs[corner]}: no {cell}/{pin}")


def read_budgets(args):
    """Each port's slacks and net capacitance in the block's own timing, by corner."""
    return {corner: read_slacks(os.path.join(args.top_dir, f"block_ports_{corner}.csv")) for corner in ("slow", "fast")}


def read_slacks(path):
    rows = {}
    with open(need(path)) as table:
        for row in csv.DictReader(table):
            def number(text):
                return float("inf") if text in ("INF", "") else float(text)
            capacity = None
            if row["pin_pf"] and row["wire_pf"]:
                capacity = float(row["pin_pf"]) + float(row["wire_pf"])
            rows[row["port"]] = (number(row["setup_ns"]), number(row["hold_ns"]), capacity)
    if not rows:
        raise Unparsed(f"{path}: no ports")
    return rows


def compare_slacks(part, corner, check, index, names, left_out, block, model_side, mode=""):
    """Judge each port's slack on the model against the block's own; returns the ports compared."""
    far, one_sided, compared = [], [], []
    where = f" in {mode}" if mode else ""
    for name in names:
        if name in left_out:
            continue
        own = block.get(name, (None, None))[index]
        model = model_side.get(name, (None, None))[index]
        if own is None or model is None:
            one_sided.append(f"{name} not timed in both")
            continue
        if own == float("inf") or model == float("inf"):
            if own != model:
                one_sided.append(f"{name} {own:.3f} in the block, {model:.3f} on the model")
            continue
        compared.append(name)
        if model - own > TOLERANCE_NS or own - model > PESSIMISM_NS:
            far.append((abs(model - own), f"{name} {own:.3f} in the block, {model:.3f} on the model"))
        elif own - model > TOLERANCE_NS:
            note(f"{part}: {corner} {check} of {name} {(own - model) * 1000:.0f} ps pessimistic on the model")
    far.sort(reverse=True)
    judge(not far and not one_sided and compared,
          f"{part}: {corner} {check}, {len(compared) - len(far)} of {len(compared)} port slacks within "
          f"{TOLERANCE_NS * 1000:.0f} ps of the block's own, or pessimistic by at most "
          f"{PESSIMISM_NS * 1000:.0f} ps",
          [f"off by {gap * 1000:.0f} ps{where}: {text}" for gap, text in far]
          + [f"timed on one side only{where}: {text}" for text in one_sided])
    return compared


# Part 4: port timing through the models against the routed block

def check_timing(args, ports):
    print(f"timing: test top on the models against the routed block, tolerance {TOLERANCE_NS * 1000:.0f} ps", flush=True)
    clocks, _, constant, bounded = sdc_view(args.sdc)
    clock_ports = {port for ports_of in clocks.values() for port in ports_of}
    note(f"timing: clock ports {', '.join(sorted(clock_ports))} left out, whose slack in the block is that of its "
         f"worst inner path and which the model holds only as a minimum period")
    note(f"timing: {', '.join(sorted(constant))} left out, constant by case analysis in this mode")
    if bounded:
        note(f"timing: {', '.join(sorted(bounded))} left out, asynchronous and untimed in the model, "
             f"bounded by the constraints view alone")
    clock_ports |= constant | bounded
    for corner in ("slow", "fast"):
        block = read_slacks(os.path.join(args.top_dir, f"block_ports_{corner}.csv"))
        ideal = read_slacks(os.path.join(args.top_dir, f"top_ports_{corner}_ideal.csv"))
        wired = read_slacks(os.path.join(args.top_dir, f"top_ports_{corner}_wired.csv"))
        for index, check in ((0, "setup"), (1, "hold")):
            compare_slacks("timing", corner, check, index, sorted(ports), clock_ports, block, ideal)
            slacks = [(values[index], name) for name, values in wired.items()
                      if name in ports and name not in clock_ports and values[index] != float("inf")]
            worst = min(slacks) if slacks else (float("nan"), "none")
            moved = max((abs(wired[name][index] - ideal[name][index]), name) for name in wired
                        if name in ideal and name not in clock_ports and wired[name][index] != float("inf"))
            note(f"timing: {corner} {check} on the routed top wires, worst {worst[0]:.3f} ns at {worst[1]}, "
                 f"the wires move a port by at most {moved[0] * 1000:.0f} ps ({moved[1]})")

    # Report what the models leave out
    exceptions = []
    for line in open(need(args.func_sdc)):
        words = line.split()
        if words and words[0] in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path") \
                and ("-to" in words or "-through" in words):
            exceptions.append(" ".join(words))
    note(f"timing: the models leave out {len(exceptions)} exceptions with -to or -through: "
         + "; ".join(exceptions))
    ratios = spef_ratio(args)
    note(f"timing: both SPEF views are one extraction scaled, fast to slow capacitance {ratios}")


# Part 5: scan shift through the shift models against the routed block

def case_analysis(path):
    """Ports held by case analysis in a constraints file as written, not as a view."""
    held = set()
    for line in open(need(path)):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^]}]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    return held


def check_shift(args, ports):
    print(f"shift: test top on the shift models against the routed block in shift, tolerance "
          f"{TOLERANCE_NS * 1000:.0f} ps", flush=True)
    clocks, _, _, bounded = sdc_view(args.sdc)
    clock_ports = {port for ports_of in clocks.values() for port in ports_of}
    held = case_analysis(args.shift_sdc) - FREED
    if not held:
        raise Unparsed(f"{args.shift_sdc}: no port held by case analysis")
    note(f"shift: {', '.join(sorted(held))} left out, constant by case analysis in shift; "
         f"{', '.join(sorted(FREED))} timed, as the shift models time it")
    left_out = clock_ports | bounded | held
    scan_ports = sorted(name for name in ports if name.startswith(("scan_core_", "scan_link_"))) + sorted(FREED)
    for corner in ("slow", "fast"):
        block = read_slacks(os.path.join(args.top_dir, f"block_ports_shift_{corner}.csv"))
        ideal = read_slacks(os.path.join(args.top_dir, f"top_ports_shift_{corner}_ideal.csv"))
        for index, check in ((0, "setup"), (1, "hold")):
            compared = compare_slacks("shift", corner, check, index, sorted(ports), left_out, block, ideal, "shift")
            uncompared = [name for name in scan_ports if name not in compared]
            judge(not uncompared, f"shift: {corner} {check}, {len(scan_ports) - len(uncompared)} of {len(scan_ports)} "
                  f"scan ports and the enable timed in both", [f"not compared: {name}" for name in uncompared])

            # Hold the freed enable to the tester budget
            # Both sign-off modes hold scan_en by case analysis, so its own paths are judged here.
            for name in sorted(FREED):
                own = block.get(name, (None, None))[index]
                judge(own is not None and own >= 0,
                      f"shift: {corner} {check} of {name} in the block at the tester budget, slack >= 0",
                      [f"negative slack in shift: {name} {check} {own} ns in the block"])

            # Report the ends of the first chain of each clock
            for name in CHAIN_ENDS + sorted(FREED):
                own, model = block.get(name, (None, None))[index], ideal.get(name, (None, None))[index]
                if own is not None and model is not None:
                    note(f"shift: {corner} {check} {name} {own:.3f} ns in the block, {model:.3f} ns on the model, "
                         f"{(model - own) * 1000:+.0f} ps")


def spef_ratio(args):
    """Ratio of each net's capacitance, fast to slow, over the first nets of the two SPEF views."""
    totals = []
    for corner in ("slow", "fast"):
        values = {}
        with open(need(os.path.join(args.views, f"{TOP}_{corner}.spef"))) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    words = line.split()
                    values[words[1]] = float(words[2])
                    if len(values) >= 2000:
                        break
        totals.append(values)
    ratios = sorted({round(totals[1][net] / totals[0][net], 3) for net in totals[0]
                     if net in totals[1] and totals[0][net] > 0})
    return ", ".join(f"{ratio:.3f}" for ratio in ratios[:3]) + (" and more" if len(ratios) > 3 else " on every net read")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views as a chip top reads them.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--cell-lib-slow", required=True)
    parser.add_argument("--cell-lib-fast", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--lef")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--only", action="append", choices=PARTS)
    args = parser.parse_args()
    args.lef = args.lef or os.path.join(args.views, f"{TOP}.lef")
    args.slow_lib = args.slow_lib or os.path.join(args.views, f"{TOP}_slow.lib")
    args.fast_lib = args.fast_lib or os.path.join(args.views, f"{TOP}_fast.lib")
    args.top_def = args.top_def or os.path.join(args.top_dir, "chip_top.def")
    args.gds = os.path.join(args.views, f"{TOP}.gds")
    args.sdc = os.path.join(args.views, f"{TOP}.sdc")
    args.pins = os.path.join(args.views, f"{TOP}_pins.csv")
    args.cell_libs = {"slow": args.cell_lib_slow, "fast": args.cell_lib_fast}
    args.layer_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                          "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
    parts = args.only or PARTS
    print(f"chip top: checking {', '.join(parts)}", flush=True)

    for part in parts:
        try:
            lef = read_lef(args.lef) if part in ("layout", "abstract") else None
            ports, buses = netlist_ports(os.path.join(args.views, f"{TOP}.v")) \
                if part in ("liberty", "timing", "shift") else (None, None)
            if part == "layout":
                check_layout(args, lef)
            elif part == "abstract":
                check_abstract(args, lef)
            elif part == "liberty":
                check_liberty(args, ports, buses)
            elif part == "timing":
                check_timing(args, ports)
            else:
                check_shift(args, ports)
        except Exception as error:
            judge(False, f"{part}: can't run, {error}")

    if failures:
        sys.exit(f"chip top: FAIL, {len(failures)} checks")
    print("chip top: PASS")


if __name__ == "__main__":
    main()
