# -----------------------------------------------------------------------------
# fill_shapes.py  metal filler rectangles of the final GDS
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="toe")
args = parser.parse_args()

FILLER = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill shapes: no top cell {args.top} in {args.gds}")

# Filler of every cell below the top, the database's own fill cell too
lines = []
for name, number in LAYERS.items():
    index = layout.find_layer(number, FILLER)
    if index is None:
        continue
    count = 0
    for shape in top.begin_shapes_rec(index).each():
        if not shape.shape().is_box():
            sys.exit(f"fill shapes: filler on {name} that is not a rectangle")
        box = shape.shape().box.transformed(shape.trans())
        lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")
        count += 1
    print(f"fill shapes: {name} {count}")

if not lines:
    sys.exit(f"fill shapes: no filler in {args.gds}")
with open(args.out, "w") as stream:
    stream.write(f"dbu {layout.dbu}\n" + "\n".join(lines) + "\n")
