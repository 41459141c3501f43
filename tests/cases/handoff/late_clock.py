#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# late_clock.py  abstract with the clk tree paths 50 ps too late
# -----------------------------------------------------------------------------
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
changed = 0


def later(match):
    global changed
    changed += 1
    numbers = ", ".join("%.5f" % (float(value) + 0.050) for value in match.group(1).split(","))
    return 'values("%s")' % numbers


# Every table of the clock tree path arcs of the pin clk
pieces = re.split(r"(?=\n\s*pin\(\")", text)
for index, piece in enumerate(pieces):
    if not re.match(r'\n\s*pin\("clk"\)', piece):
        continue
    arcs = re.split(r"(?=\n\s*timing\(\))", piece)
    for number, arc in enumerate(arcs):
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", arc):
            arcs[number] = re.sub(r'values\("([^"]*)"\)', later, arc)
    pieces[index] = "".join(arcs)
if not changed:
    sys.exit("late_clock: no clock tree path of clk in %s" % source)
open(target, "w").write("".join(pieces))
print("late_clock: %d clock tree tables 50 ps later" % changed)
