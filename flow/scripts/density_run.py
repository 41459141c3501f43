# -----------------------------------------------------------------------------
# density_run.py  judges the separate density-deck run
# -----------------------------------------------------------------------------

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: density_run.py REPORT")
try:
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    print(f"density run: no readable report: {error}")
    sys.exit(1)

# The run is --only drc, so drc is the one check it must hold
checks = report.get("checks", {})
drc = checks.get("drc")
if not drc or not drc.get("items"):
    print("density run: no drc items in the report")
    sys.exit(1)

held = []
failed = []
for name, check in checks.items():
    for item in check.get("items", []):
        if item.get("status") == "pass":
            continue
        if str(item.get("pending", "")).startswith("tool:"):
            held.append(f"{name}/{item['name']}")
        else:
            failed.append(f"{name}/{item['name']}: {item.get('text', '')[:100]}")

print(f"density run {report.get('name')}: {report.get('verdict')}, "
      f"{sum(len(check.get('items', [])) for check in checks.values())} items")
for line in held:
    print(f"open under a tool row: {line}")
for line in failed:
    print(f"FAIL {line}")
sys.exit(1 if failed else 0)
