#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cut_chain.py  netlist copy with chain 3 cut midway
# -----------------------------------------------------------------------------
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scan"))
from scan_chains import Netlist  # noqa: E402

source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()
flops, ending = Netlist(text).trace(3)
if ending != "scan_out[3]":
    sys.exit(f"cut_chain: chain 3 ends at {ending} before the cut")

# Scan input of the middle flop tied low
victim = flops[len(flops) // 2]
escaped = re.escape("\\" + victim + " ") if re.search(r"[^\w]", victim) else re.escape(victim) + r"\s"
match = re.search(r"^\s*sg13g2_sdf\w+\s+" + escaped + r"\s*\(.*?\);", text, re.M | re.S)
if not match:
    sys.exit(f"cut_chain: {victim} not found")
instance = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", match.group(0), count=1)
pathlib.Path(target).write_text(text[:match.start()] + instance + text[match.end():])
print(f"cut_chain: SCD of {victim} (flop {len(flops) // 2 + 1} of {len(flops)} in chain 3) tied low")
