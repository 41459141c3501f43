# -----------------------------------------------------------------------------
# keepout_shapes.py  clock and critical wires for the fill keep-out
# -----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["KEEPOUT_ODB"])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

# Clock nets, then the nets of setup paths near the limit
nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
if not nets:
    sys.exit("keep-out shapes: no clock net in the database")
clock_count = len(nets)
with open(os.environ["KEEPOUT_NETS"]) as stream:
    for name in stream.read().split():
        # The database escapes the brackets of bus bits
        net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            sys.exit(f"keep-out shapes: no net {name} in the database")
        if net.getSigType() == "SIGNAL":
            nets.append(net)

lines = []
length = {}
for net in nets:
    wire = net.getWire()
    if wire is None:
        sys.exit(f"keep-out shapes: net {net.getName()} has no routed wire")
    kind = "clock" if net.getSigType() == "CLOCK" else "critical"
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia() or segment.layer is None:
                continue
            lines.append(f"{kind} {segment.layer.getName()} {shape.xMin() / scale:.3f} {shape.yMin() / scale:.3f} "
                         f"{shape.xMax() / scale:.3f} {shape.yMax() / scale:.3f}")
            length[kind] = length.get(kind, 0) + max(shape.getDX(), shape.getDY()) / scale

with open(os.environ["KEEPOUT_OUT"], "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"keep-out shapes: {len(lines)} segments, {clock_count} clock nets ({length.get('clock', 0):.0f} um), "
      f"{len(nets) - clock_count} critical nets ({length.get('critical', 0):.0f} um)")
