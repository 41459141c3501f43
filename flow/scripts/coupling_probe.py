# -----------------------------------------------------------------------------
# coupling_probe.py  wire capacitance beside grounded filler
# -----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
tech.readLef(os.environ["PROBE_TECH_LEF"])
design = Design(tech)
technology = tech.getDB().getTech()
chip = odb.dbChip_create(tech.getDB(), technology)
block = odb.dbBlock_create(chip, "probe")
block.setDieArea(odb.Rect(0, 0, 1200000, 700000))

ground = odb.dbNet_create(block, "VSS")
ground.setSigType("GROUND")
ground.setSpecial()
stripes = odb.dbSWire_create(ground, "ROUTED")

# One minimum-width wire of 500 um on each layer for each case, 20 um apart:
# alone, between two 5 um filler stripes at each spacing, under or over a
# 10 um filler plate on the next layer (TopMetal1 above Metal5), and between
# two 5 um fill shapes of the database (dbFill) at 0.42 um.
LENGTH  = 500000
BOTTOM  = 50000
SPACES  = [420, 600, 800, 1000, 1500, 2000, 3000]
METALS  = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
cases = []
column = 0
for name in METALS:
    layer = technology.findLayer(name)
    width = layer.getWidth()
    levels = {other.getRoutingLevel(): other for other in technology.getLayers()
              if other.getType() == "ROUTING" and other.getName() in METALS + ["TopMetal1"]}
    for case in [None] + SPACES + ["above", "below", "fill"]:
        net = odb.dbNet_create(block, f"probe_{name}_{case}")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        x = 20000 + column * 20000
        column += 1
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, BOTTOM)
        encoder.addPoint(x, BOTTOM + LENGTH)
        encoder.end()
        if isinstance(case, int):
            odb.dbSBox_create(stripes, layer, x - width // 2 - case - 5000, BOTTOM, x - width // 2 - case,
                              BOTTOM + LENGTH, "STRIPE")
            odb.dbSBox_create(stripes, layer, x + width // 2 + case, BOTTOM, x + width // 2 + case + 5000,
                              BOTTOM + LENGTH, "STRIPE")
        elif case == "fill":
            odb.dbFill_create(block, False, 0, layer, x - width // 2 - 420 - 5000, BOTTOM, x - width // 2 - 420,
                              BOTTOM + LENGTH)
            odb.dbFill_create(block, False, 0, layer, x + width // 2 + 420, BOTTOM, x + width // 2 + 420 + 5000,
                              BOTTOM + LENGTH)
        elif case is not None:
            other = levels.get(layer.getRoutingLevel() + (1 if case == "above" else -1))
            if other is None:
                net.destroy(net)
                continue
            odb.dbSBox_create(stripes, other, x - 5000, BOTTOM, x + 5000, BOTTOM + LENGTH, "STRIPE")
        cases.append((name, case, net.getName()))

design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {os.environ['PROBE_RULES']}")

# Capacitance per um, alone and added by the filler
lines = [f"{'layer':<8} {'filler':<12} {'fF_per_um':>10} {'added':>8} {'added_pct':>10}"]
alone = {}
for name, case, net_name in cases:
    value = block.findNet(net_name).getTotalCapacitance(0, True) / (LENGTH / 1000)
    if case is None:
        alone[name] = value
    label = "none" if case is None else (f"{case / 1000:.2f} um" if isinstance(case, int) else case)
    label = "dbFill 0.42" if case == "fill" else label
    added = value - alone[name]
    lines.append(f"{name:<8} {label:<12} {value:>10.4f} {added:>8.4f} {100 * added / alone[name]:>9.0f}%")
print("\n".join(lines))
if not alone:
    sys.exit("coupling probe: no case extracted")
