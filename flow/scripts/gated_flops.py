# -----------------------------------------------------------------------------
# gated_flops.py  flops behind clock gates in a synthesized netlist
# -----------------------------------------------------------------------------

import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--gates", action="store_true", help="list the flops of every gate")
args = parser.parse_args()

text = open(args.netlist).read()
cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)

# gate outputs, then flops by the net on their clock pin
gate_of = {}
flops = []
for master, name, body in cells:
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if master.startswith("sg13g2_slgcp"):
        gate_of[pins["GCLK"]] = name.lstrip("\\")
    elif master.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dlhr", "sg13g2_dllr")):
        flops.append((name.lstrip("\\"), pins["CLK"]))

per_gate = collections.Counter(gate_of[clock] for _, clock in flops if clock in gate_of)
gated = sum(per_gate.values())
free = collections.Counter(clock for _, clock in flops if clock not in gate_of)

print(f"flops          {len(flops):6d}")
print(f"behind a gate  {gated:6d}  {100.0 * gated / max(len(flops), 1):5.1f} %")
print(f"gates          {len(gate_of):6d}")
for clock, count in free.most_common():
    print(f"on {clock:11s} {count:6d}")

if args.gates:
    for gate, count in sorted(per_gate.items()):
        print(f"{count:6d}  {gate}")
