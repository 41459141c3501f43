# -----------------------------------------------------------------------------
# ground_fill.py  filler as grounded metal in a database copy
# -----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["GROUND_FILL_ODB"])
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}

# The extractor reads no dbFill shape, so the database's own fill goes too:
# the GDS holds it, and it comes back below with the rest.
for fill in list(block.getFills()):
    odb.dbFill_destroy(fill)

# Every filler rectangle of the GDS joins VSS as a stripe. Grounded filler
# holds more charge than the floating filler of the chip, so the extraction
# bounds the filler's capacitance from above.
ground = block.findNet("VSS")
if ground is None:
    sys.exit("ground fill: no VSS net")
wire = odb.dbSWire_create(ground, "ROUTED")
counts = {}
with open(os.environ["GROUND_FILL_SHAPES"]) as stream:
    header = stream.readline().split()
    if len(header) != 2 or header[0] != "dbu":
        sys.exit("ground fill: no dbu line at the head of the shape file")
    scale = float(header[1]) * block.getDbUnitsPerMicron()
    for line in stream:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            sys.exit(f"ground fill: unreadable shape line '{line.strip()}'")
        left, bottom, right, top = (int(round(int(value) * scale)) for value in fields[1:])
        odb.dbSBox_create(wire, layers[fields[0]], left, bottom, right, top, "STRIPE")
        counts[fields[0]] = counts.get(fields[0], 0) + 1

for name in sorted(counts):
    print(f"ground fill: {name} {counts[name]}")
if not counts:
    sys.exit("ground fill: no filler rectangle")
design.writeDb(os.environ["GROUND_FILL_OUT"])
