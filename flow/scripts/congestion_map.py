# -----------------------------------------------------------------------------
# congestion_map.py  global-route track usage by gcell
# -----------------------------------------------------------------------------

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--csv", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = float(tech.getDbUnitsPerMicron())

# The router stores capacity and usage of every gcell and layer in the database.
# Usage counts every track taken: wires, blockages and the reserve of the
# layer adjustments.
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"congestion_map: {arguments.odb} holds no gcell grid, so it was not globally routed")
xs = list(grid.getGridX())
ys = list(grid.getGridY())
die = block.getDieArea()
xs_end = xs[1:] + [die.xMax()]
ys_end = ys[1:] + [die.yMax()]

layers = []
for name in arguments.layers.split():
    layer = tech.findLayer(name)
    if layer is None:
        sys.exit(f"congestion_map: no layer {name}")
    layers.append(layer)

capacity_total = {layer.getName(): 0.0 for layer in layers}
usage_total = {layer.getName(): 0.0 for layer in layers}
full = 0
with open(arguments.csv, "w") as handle:
    handle.write("x0,y0,x1,y1,usage_percent,full_layers\n")
    for i, (x0, x1) in enumerate(zip(xs, xs_end)):
        for j, (y0, y1) in enumerate(zip(ys, ys_end)):
            capacity = usage = 0.0
            full_layers = 0
            for layer in layers:
                layer_capacity = grid.getCapacity(layer, i, j)
                layer_usage = grid.getUsage(layer, i, j)
                capacity += layer_capacity
                usage += layer_usage
                capacity_total[layer.getName()] += layer_capacity
                usage_total[layer.getName()] += layer_usage
                if layer_capacity > 0 and layer_usage >= layer_capacity:
                    full_layers += 1
            share = 100.0 * usage / capacity if capacity > 0 else 100.0
            full += full_layers > 0
            handle.write(f"{x0 / dbu:.3f},{y0 / dbu:.3f},{x1 / dbu:.3f},{y1 / dbu:.3f},{share:.2f},{full_layers}\n")

if sum(capacity_total.values()) == 0:
    sys.exit(f"congestion_map: {arguments.odb} has no routing capacity stored")

print(f"gcells {len(xs)} x {len(ys)}, {full} with a full layer")
for name in capacity_total:
    share = 100.0 * usage_total[name] / capacity_total[name] if capacity_total[name] else 0.0
    print(f"{name:8s} capacity {capacity_total[name]:10.0f} usage {usage_total[name]:10.0f} {share:6.2f}%")

# Die and macros
with open(arguments.outline, "w") as handle:
    handle.write(f"die {die.xMin() / dbu:.3f} {die.yMin() / dbu:.3f} {die.xMax() / dbu:.3f} {die.yMax() / dbu:.3f}\n")
    for instance in block.getInsts():
        if instance.getMaster().getType() != "BLOCK":
            continue
        box = instance.getBBox()
        handle.write(f"macro {instance.getName()} {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} "
                     f"{box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}\n")
