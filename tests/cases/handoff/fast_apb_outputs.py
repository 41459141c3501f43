#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fast_apb_outputs.py  abstract with the APB outputs 50 ps too early
# -----------------------------------------------------------------------------
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
changed = 0


def earlier(match):
    global changed
    changed += 1
    numbers = ", ".join("%.5f" % (float(value) - 0.050) for value in match.group(2).split(","))
    return '%s values("%s")' % (match.group(1), numbers)


# The delay tables of every output pin named apb_*
pieces = re.split(r"(?=\n\s*pin\(\")", text)
for index, piece in enumerate(pieces):
    if re.match(r'\n\s*pin\("apb_', piece) and re.search(r"direction\s*:\s*output", piece):
        pieces[index] = re.sub(r'(cell_(?:rise|fall)\(\w+\)\s*\{[^}]*?)values\("([^"]*)"\)', earlier, piece)
if not changed:
    sys.exit("fast_apb_outputs: no delay table of an apb_ output in %s" % source)
open(target, "w").write("".join(pieces))
print("fast_apb_outputs: %d delay tables 50 ps earlier" % changed)
