#!/usr/bin/env python3
# Congestion map of the global route

import re
import struct
import sys
import zlib

import numpy

GCELL = 7.2
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
UNDER_MACROS = {"Metal5"}
MACROS = ("RM_IHPSG13_",)


def read_def(path):
    """Die size and the boxes of the macros, in um."""
    units, die, macros, sizes = 1000.0, None, [], {}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif line.lstrip().startswith("- ") and any(m in line for m in MACROS):
            place = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                macros.append((line.split()[2], float(place.group(1)) / units, float(place.group(2)) / units,
                               place.group(3)))
    if die is None:
        sys.exit("congestion map: FAIL, no DIEAREA in " + path)
    return units, die, macros


def macro_sizes(lef_paths):
    sizes, name = {}, None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def colour(ratio):
    """Blue below half, through green and yellow, to red at 100% and above."""
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 90, 200)), (0.7, (40, 180, 80)),
             (0.85, (240, 220, 40)), (1.0, (230, 40, 30))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return [low_rgb[i] + share * (high_rgb[i] - low_rgb[i]) for i in range(3)]
    return stops[-1][1]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: congestion_map.py ROUTE.guide LAYOUT.def OUT.png MACRO.lef...")
    guide_path, def_path, png_path = sys.argv[1:4]
    units, (die_x, die_y), macros = read_def(def_path)
    sizes = macro_sizes(sys.argv[4:])
    columns, rows = int(die_x / GCELL) + 1, int(die_y / GCELL) + 1
    demand = numpy.zeros((rows, columns))
    capacity = numpy.zeros((rows, columns))
    for layer, pitch in PITCH.items():
        capacity += GCELL / pitch

    # Take Metal2 to Metal4 off over the macros
    blocked = numpy.zeros((rows, columns), dtype=bool)
    for master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"congestion map: FAIL, no size for {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        blocked[int(y / GCELL):int((y + height) / GCELL) + 1, int(x / GCELL):int((x + width) / GCELL) + 1] = True
    capacity[blocked] = sum(GCELL / PITCH[layer] for layer in UNDER_MACROS)

    # Count each guide once in every gcell that it covers
    guides = 0
    for line in open(guide_path):
        words = line.split()
        if len(words) != 5 or words[4] not in PITCH:
            continue
        x0, y0, x1, y1 = (float(word) / units for word in words[:4])
        demand[int(y0 / GCELL):max(int(y1 / GCELL), int(y0 / GCELL) + 1),
               int(x0 / GCELL):max(int(x1 / GCELL), int(x0 / GCELL) + 1)] += 1
        guides += 1
    if guides == 0:
        sys.exit("congestion map: FAIL, no guides on Metal2 to Metal5 in " + guide_path)
    ratio = demand / capacity
    print(f"congestion map: {guides} guides on {columns} x {rows} gcells of {GCELL} um")
    for share in (0.7, 0.85, 1.0):
        print(f"congestion map: {100.0 * (ratio >= share).mean():.1f}% of gcells at {int(share * 100)}% or more")

    # Draw north up, two pixels a gcell
    image = numpy.array([[colour(value) for value in row] for row in ratio[::-1]])
    image = image.repeat(2, axis=0).repeat(2, axis=1)
    write_png(png_path, image)
    print(f"congestion map: wrote {png_path}")


if __name__ == "__main__":
    main()
