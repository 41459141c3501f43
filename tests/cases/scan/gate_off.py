#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_off.py  netlist copy with one clock gate held off
# -----------------------------------------------------------------------------
import pathlib
import re
import sys

source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()

# Both enables of the first clock gate tied low, so its flops stop shifting
# while the chain wiring stays intact.
match = re.search(r"^\s*sg13g2_slgcp_1\s+(\\\S+|\S+)\s*\(.*?\);", text, re.M | re.S)
if not match:
    sys.exit("gate_off: no sg13g2_slgcp_1 in the netlist")
instance = re.sub(r"\.(GATE|SCE)\([^)]*\)", r".\1(1'b0)", match.group(0))
pathlib.Path(target).write_text(text[:match.start()] + instance + text[match.end():])
print(f"gate_off: GATE and SCE of {match.group(1).strip()} tied low")
