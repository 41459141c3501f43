#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_files.py  source list and top from design.json
# -----------------------------------------------------------------------------
import argparse
import json
import os
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
parser = argparse.ArgumentParser()
parser.add_argument("key", choices=["files", "inc", "top"])
parser.add_argument("--design", default=os.path.join(root, "design.json"))
args = parser.parse_args()

if not os.path.exists(args.design):
    sys.exit("design_files: %s is missing" % args.design)
design = json.load(open(args.design))

if args.key == "top":
    print(design["top"])
    sys.exit(0)

# Paths in design.json count from the project root
paths = []
for name in design.get(args.key) or []:
    path = os.path.join(root, name)
    if not os.path.exists(path):
        sys.exit("design_files: %s is missing" % name)
    paths.append(path)
if args.key == "files" and not paths:
    sys.exit("design_files: design.json lists no files")
print(" ".join(paths))
