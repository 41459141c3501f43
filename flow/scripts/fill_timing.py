# -----------------------------------------------------------------------------
# fill_timing.py  timing with and without grounded filler
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--plain", required=True, help="report.json of the run without filler")
parser.add_argument("--filled", required=True, help="report.json of the run on the grounded-filler copy")
parser.add_argument("--plain-clock", nargs=3, required=True, metavar=("SLOW", "TYP", "FAST"))
parser.add_argument("--filled-clock", nargs=3, required=True, metavar=("SLOW", "TYP", "FAST"))
parser.add_argument("--report", required=True)
args = parser.parse_args()

INSERTION_LIMIT = 2.7
SKEW_LIMIT      = 0.6
CORNERS         = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

problems = []


def figures(path):
    try:
        with open(path) as stream:
            return json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"no figures in {path}: {error}")
        return {}


def clock_figures(path):
    found = {}
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        problems.append(f"no clock report {path}: {error}")
        return found
    for key, pattern in (("insertion", r"^insertion largest\s+([0-9.]+) ns"),
                         ("skew", r"^skew registers\s+([0-9.]+) ns")):
        match = re.search(pattern, text, re.MULTILINE)
        if match:
            found[key] = float(match.group(1))
        else:
            problems.append(f"no '{key}' line in {path}")
    if "CLOCK REPORT: PASS" not in text:
        problems.append(f"clock report {path} did not pass")
    return found


plain = figures(args.plain)
filled = figures(args.filled)

# Slack of each mode and corner
rows = []
for mode in ("func", "shift"):
    for check in ("setup", "hold"):
        for corner in CORNERS:
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in plain or key not in filled:
                problems.append(f"figure {key} missing")
                continue
            rows.append((f"{check} {mode} {corner}", plain[key], filled[key]))
            if filled[key] < 0:
                problems.append(f"{check} {mode} {corner} negative with filler: {filled[key]:.3f} ns")

# Clock insertion and register skew at every corner
for corner, plain_log, filled_log in zip(CORNERS, args.plain_clock, args.filled_clock):
    before = clock_figures(plain_log)
    after = clock_figures(filled_log)
    for key, limit in (("insertion", INSERTION_LIMIT), ("skew", SKEW_LIMIT)):
        if key in before and key in after:
            rows.append((f"clk {key} {corner}", before[key], after[key]))
            if after[key] > limit:
                problems.append(f"clk {key} {corner} {after[key]:.3f} ns over {limit} ns with filler")

lines = [f"{'figure':<38} {'no filler':>10} {'filler':>10} {'change':>9}"]
for name, before, after in rows:
    lines.append(f"{name:<38} {before:>10.4f} {after:>10.4f} {after - before:>+9.4f}")
lines += [f"FAIL {problem}" for problem in problems]
lines.append("FILL TIMING: " + ("FAIL" if problems else "PASS"))
print("\n".join(lines))
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
sys.exit(1 if problems else 0)
