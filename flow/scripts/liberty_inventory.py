#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# liberty_inventory.py  Liberty files read by each tool, with revisions
# -----------------------------------------------------------------------------
"""Lists the Liberty files that the flow, the ECO, the views, the own reports
and the sign-off command read, by path, library revision and content hash,
and fails when any of them reads a file outside the flow's own list (the
platform's copies, for example) or when a reader's files cannot be found."""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

LIB_PATH = re.compile(r'(/[^\s"\'{}\[\]]+\.lib)\b')
REVISION = re.compile(r'^\s*revision\s*:\s*"?\$?(?:Revision:\s*)?([0-9.]+)', re.M)

# Readers: a name and the log or script files that show what it read
READERS = [
    ("flow", "flow/logs/ihp-sg13g2/toe/base/[1-6]_*.log"),
    ("ECO", "flow/logs/ihp-sg13g2/toe/eco*/7_eco.log"),
    ("views", "flow/logs/ihp-sg13g2/toe/views/*.log"),
    ("own reports", "flow/logs/ihp-sg13g2/toe/eco/clock_report_*.log"),
    ("command", "signoff/full/**/*.tcl"),
]


def revision(path):
    with open(path, errors="replace") as handle:
        head = handle.read(20000)
    match = REVISION.search(head)
    return match.group(1) if match else "none"


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()[:12]


def diff_lines(first, second):
    result = subprocess.run(["diff", first, second], capture_output=True, text=True)
    return result.stdout.count("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the build folder")
    parser.add_argument("--flow-list", required=True,
                        help="file with the flow's Liberty files, one per line")
    args = parser.parse_args()

    with open(args.flow_list) as handle:
        allowed = [os.path.realpath(line.strip()) for line in handle if line.strip()]
    if not allowed:
        print("LIBERTY FAIL  the flow's list is empty")
        return 1

    failures = []
    print(f"{'reader':<12} {'revision':<9} {'sha1':<12}  file")
    for reader, pattern in READERS:
        files = glob.glob(os.path.join(args.build, pattern), recursive=True)
        if not files:
            failures.append(f"{reader}: no log or script matches {pattern}")
            continue
        paths = set()
        for name in files:
            with open(name, errors="replace") as handle:
                paths.update(LIB_PATH.findall(handle.read()))
        # The block's own timing views are written, not read
        results = os.path.realpath(os.path.join(args.build, "flow", "results"))
        paths = {p for p in paths if os.path.isfile(p) and not os.path.realpath(p).startswith(results + "/")}
        if not paths:
            failures.append(f"{reader}: no Liberty file is named in {pattern}")
            continue
        for path in sorted(paths):
            real = os.path.realpath(path)
            source = real
            # The command reads its own patched copies; each is traced to the
            # listed file that it differs least from
            if real not in allowed and real.startswith(os.path.realpath(args.build) + "/signoff/"):
                candidates = [c for c in allowed
                              if os.path.basename(c).split("_")[0] == os.path.basename(real).split("_")[0]
                              or os.path.basename(real).startswith("macro")]
                platform = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"),
                                                  "platforms/ihp-sg13g2/lib/*.lib"))
                ranked = sorted((diff_lines(c, real), c) for c in candidates + platform)
                source = ranked[0][1] if ranked else real
            state = "" if source in allowed else "  NOT ON THE FLOW'S LIST"
            if state:
                failures.append(f"{reader}: {path}")
            shown = path if source == real else f"{path} (copy of {source})"
            print(f"{reader:<12} {revision(real):<9} {digest(real):<12}  {shown}{state}")

    if failures:
        for failure in failures:
            print(f"LIBERTY FAIL  {failure}")
        return 1
    print("LIBERTY PASS  every reader reads only the flow's Liberty files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
