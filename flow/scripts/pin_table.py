#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_table.py  signal pins of the abstract by edge, as an RST table
# -----------------------------------------------------------------------------
import argparse
import re
import sys

EDGES = ["north", "east", "west", "south"]


def read_pins(path):
    size = None
    pins = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            name = None
        elif name and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, [float(value) for value in words[1:5]]))
    if size is None:
        sys.exit("pin_table: no SIZE in %s" % path)
    return size, pins


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if abs(y1 - height) < 1e-3:
        return "north", (x0 + x1) / 2
    if abs(x1 - width) < 1e-3:
        return "east", (y0 + y1) / 2
    if abs(x0) < 1e-3:
        return "west", (y0 + y1) / 2
    if abs(y0) < 1e-3:
        return "south", (x0 + x1) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()
    size, pins = read_pins(args.lef)

    # Buses by base name, each with its edge, layer and span
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit("pin_table: %s has %d shapes" % (name, len(pin["shapes"])))
        layer, box = pin["shapes"][0]
        edge, position = edge_of(box, size)
        if edge is None:
            sys.exit("pin_table: %s is on no edge" % name)
        base = re.sub(r"\[\d+\]$", "", name)
        key = (base, edge, layer, pin["direction"])
        groups.setdefault(key, []).append(position)

    rows = []
    for (base, edge, layer, direction), positions in groups.items():
        rows.append((EDGES.index(edge), min(positions), base, len(positions), direction, edge, layer, max(positions)))
    rows.sort()
    header = ("Port", "Width", "Dir", "Edge", "Layer", "From (um)", "To (um)")
    short = {"input": "in", "output": "out", "inout": "inout"}
    table = [header] + [(base, str(count), short[direction], edge, layer,
                         "%.2f" % first, "%.2f" % last)
                        for _, first, base, count, direction, edge, layer, last in rows]
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
