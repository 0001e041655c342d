#!/usr/bin/env python3
# Pin order of the block

import csv
import sys

EDGES = ["south", "north", "west", "east"]


def read_pins(path):
    """Signal pins of a DEF: name, layer and placed centre in um, and the die box."""
    pins = []
    die = None
    units = 1000.0
    pin = None
    in_pins = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "PINS":
                in_pins = True
            elif not in_pins:
                continue
            elif words[0] == "-" and pin is None:
                pin = {"name": words[1], "special": "SPECIAL" in words}
            elif pin is not None and words[:2] == ["+", "LAYER"]:
                pin.setdefault("layer", words[2])
            elif pin is not None and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                pin["x"] = float(words[3]) / units
                pin["y"] = float(words[4]) / units
            elif words[0] == "END" and words[1] == "PINS":
                break
            if pin is not None and words[-1] == ";":
                if not pin["special"]:
                    pins.append(pin)
                pin = None
    return pins, die


def edge_of(pin, die):
    """Nearest die edge to a pin centre."""
    x0, y0, x1, y1 = die
    gaps = [pin["y"] - y0, y1 - pin["y"], pin["x"] - x0, x1 - pin["x"]]
    return EDGES[gaps.index(min(gaps))]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py LAYOUT.def PIN_ORDER.csv")
    def_path, out_path = sys.argv[1], sys.argv[2]
    pins, die = read_pins(def_path)
    if die is None or not pins:
        sys.exit(f"pin order: FAIL, no die or no signal pins in {def_path}")
    unplaced = [pin["name"] for pin in pins if "x" not in pin or "layer" not in pin]
    if unplaced:
        sys.exit(f"pin order: FAIL, {len(unplaced)} pins without a place, first {unplaced[0]}")

    # Sort by edge, then west to east or south to north
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]),
                               pin["x"] if pin["edge"] in ("south", "north") else pin["y"],
                               pin["name"]))

    # Write one row a pin
    with open(out_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "edge", "layer", "x_um", "y_um"])
        for pin in pins:
            writer.writerow([pin["name"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
    counts = ", ".join(f"{edge} {sum(pin['edge'] == edge for pin in pins)}" for edge in EDGES)
    print(f"pin order: {len(pins)} pins ({counts}) in {out_path}")


if __name__ == "__main__":
    main()
