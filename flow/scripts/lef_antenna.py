#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_antenna.py  antenna areas on the block abstract's signal pins
# -----------------------------------------------------------------------------
import argparse
import re
import sys


# Gate and diffusion area of every cell pin, from the cell views
def cell_areas(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                areas.setdefault((macro, pin), [0.0, 0.0])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                entry = areas[(macro, pin)]
                entry[index] = max(entry[index], float(words[1]))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract from write_abstract_lef")
    parser.add_argument("--port-pins", required=True, help="port, direction and cell pins of each signal port")
    parser.add_argument("--cells", nargs="+", required=True, help="LEF of the standard cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = cell_areas(args.cells)
    if not areas:
        sys.exit("lef_antenna: no cell pins in %s" % " ".join(args.cells))

    # Sum over the cells on each port's net
    totals = {}
    for line in open(args.port_pins):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit("lef_antenna: unreadable line in %s: %s" % (args.port_pins, line.strip()))
        port, _, pins = fields
        gate = diffusion = 0.0
        for item in pins.split():
            master, name = item.split(":", 1)
            if (master, name) not in areas:
                sys.exit("lef_antenna: %s:%s on port %s is in no cell view" % (master, name, port))
            gate += areas[(master, name)][0]
            diffusion += areas[(master, name)][1]
        totals[port] = (gate, diffusion)

    # Insert the areas after each signal pin's USE, on the pin's own layer
    lines = open(args.lef).read().split("\n")
    output = []
    pin = None
    written = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        output.append(line)
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["USE", "SIGNAL"] and pin in totals:
            layer = None
            for ahead in lines[index + 1:]:
                match = re.match(r"\s*LAYER\s+(\S+)", ahead)
                if match:
                    layer = match.group(1)
                    break
            if layer is None:
                sys.exit("lef_antenna: pin %s has no layer" % pin)
            gate, diffusion = totals[pin]
            if diffusion > 0:
                output.append("    ANTENNADIFFAREA %.4f LAYER %s ;" % (diffusion, layer))
            if gate > 0:
                output.append("    ANTENNAMODEL OXIDE1 ;")
                output.append("      ANTENNAGATEAREA %.4f LAYER %s ;" % (gate, layer))
            written.add(pin)
        index += 1

    missing = sorted(set(totals) - written)
    if missing:
        sys.exit("lef_antenna: %d ports not in %s, first %s" % (len(missing), args.lef, missing[0]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print("lef_antenna: %d signal pins, %d with gate area, %d with diffusion area"
          % (len(written), sum(1 for gate, _ in totals.values() if gate > 0),
             sum(1 for _, diffusion in totals.values() if diffusion > 0)))


if __name__ == "__main__":
    main()
