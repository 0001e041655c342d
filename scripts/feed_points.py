#!/usr/bin/env python3
# Supply feed points of the block

import math
import sys

# Chip straps on TopMetal2, as the integration notes bound them
STRAP_PITCH_MAX = 200.0
EDGE_DISTANCE_MAX = 100.0
ROW_HEIGHT = 3.78
NETS = ["VDD", "VSS"]


def read_layout(path):
    """Row span and the TopMetal1 shapes of each supply pin of a DEF, in um."""
    units = 1000.0
    rows = []
    shapes = {net: [] for net in NETS}
    net, boxes, in_pins = None, [], False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append(float(words[4]) / units)
            elif words[0] == "PINS":
                in_pins = True
            elif not in_pins:
                continue
            elif words[0] == "END" and words[1] == "PINS":
                break
            elif words[0] == "-":
                net = words[1] if words[1] in NETS else None
                boxes = []
            elif net and words[:3] == ["+", "LAYER", "TopMetal1"]:
                boxes.append([float(words[index]) / units for index in (4, 5, 8, 9)])
            elif net and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                x, y = float(words[3]) / units, float(words[4]) / units
                for x0, y0, x1, y1 in boxes:
                    shapes[net].append((x + x0, y + y0, x + x1, y + y1))
                boxes = []
    return min(rows), max(rows) + ROW_HEIGHT, shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: feed_points.py LAYOUT.def SOURCES.toml")
    def_path, out_path = sys.argv[1], sys.argv[2]
    core_south, core_north, shapes = read_layout(def_path)
    for net in NETS:
        if not shapes[net]:
            sys.exit(f"feed points: FAIL, no TopMetal1 shapes of {net} in {def_path}")

    # Space the chip straps evenly, the outer ones at the largest distance from the core edges
    first = core_south + EDGE_DISTANCE_MAX
    last = core_north - EDGE_DISTANCE_MAX
    intervals = math.ceil((last - first) / STRAP_PITCH_MAX)
    pitch = (last - first) / intervals
    lines = [first + index * pitch for index in range(intervals + 1)]
    print(f"feed points: core {core_south:.2f} to {core_north:.2f} um, "
          f"{len(lines)} chip straps a net at {pitch:.2f} um")

    # Put a point at each crossing with a TopMetal1 strap of the same net
    text = ["[power]"]
    for net in NETS:
        straps = sorted(shapes[net])
        text.append(f"sources.{net} = [")
        points = 0
        for x0, y0, x1, y1 in straps:
            x = (x0 + x1) / 2
            row = [f'["TopMetal1", {x:.2f}, {y:.2f}]' for y in lines if y0 <= y <= y1]
            points += len(row)
            text.append("  " + ", ".join(row) + ",")
        text.append("]")
        print(f"feed points: {net} {len(straps)} straps, {points} points")
    with open(out_path, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"feed points: wrote {out_path}")


if __name__ == "__main__":
    main()
