#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# count_excluded.py  excluded cell instances at every flow stage
# -----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

# Files of each stage, main file first
STAGES = {
    "synthesis": ["1_2_yosys.v", "1_synth.odb"],
    "floorplan": ["2_floorplan.odb", "2_1_floorplan.odb", "2_2_floorplan_macro.odb",
                  "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb"],
    "placement": ["3_place.odb", "3_1_place_gp_skip_io.odb", "3_2_place_iop.odb",
                  "3_3_place_gp.odb", "3_4_place_resized.odb", "3_5_place_dp.odb"],
    "cts":       ["4_cts.odb", "4_1_cts.odb"],
    "route":     ["5_route.odb", "5_1_grt.odb", "5_2_route.odb"],
    "fill":      ["5_3_fillcell.odb"],
    "finish":    ["6_final.odb", "6_final.v", "6_1_fill.odb"],
}

# Files of each timing ECO round, in the round's own results folder. The last
# round's database is the final one.
ROUND = ["6_final.odb", "6_final.v", "6_1_fill.odb"]

INSTANCE = re.compile(r"^\s*\\?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)

ODB_SCRIPT = r"""
foreach path $::env(COUNT_ODB_FILES) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set masters {}
  foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
  dict for {name count} $masters { puts "COUNT $path $name $count" }
  puts "DONE $path"
  odb::dbDatabase_destroy $db
}
"""


def verilog_masters(path):
    counts = {}
    for master, _ in INSTANCE.findall(open(path).read()):
        if master == "module":
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def odb_masters(paths):
    if not paths:
        return {}
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_SCRIPT)
    env = dict(os.environ, COUNT_ODB_FILES=" ".join(paths))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                            env=env, capture_output=True, text=True)
    os.unlink(script.name)
    counts = {path: None for path in paths}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DONE"]:
            counts[words[1]] = counts[words[1]] or {}
        elif words[:1] == ["COUNT"]:
            counts.setdefault(words[1], None)
            if counts[words[1]] is None:
                counts[words[1]] = {}
            counts[words[1]][words[2]] = int(words[3])
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", help="flow results folder")
    parser.add_argument("--stages", nargs="+", default=list(STAGES), choices=list(STAGES))
    parser.add_argument("--rounds", nargs="+", default=[], metavar="NAME=FOLDER",
                        help="results folder of each ECO round, in order; the last holds the final database")
    parser.add_argument("--files", nargs="+", default=[], help="netlists or databases outside the flow")
    parser.add_argument("--report", help="cell list of every stage, written here")
    parser.add_argument("--excluded", default="build/lib/excluded.txt")
    args = parser.parse_args()

    if not os.path.exists(args.excluded):
        sys.exit("count_excluded: %s is missing, run the library step first" % args.excluded)
    excluded = set(open(args.excluded).read().split())
    if not excluded:
        sys.exit("count_excluded: %s lists no cell" % args.excluded)

    # Files to count, by stage
    plan = []
    failed = False
    if args.results:
        for stage in args.stages:
            names = STAGES[stage]
            files = [os.path.join(args.results, name) for name in names
                     if os.path.exists(os.path.join(args.results, name))]
            for name in names:
                if os.path.join(args.results, name) not in files:
                    print("%-10s missing %s" % (stage, name))
                    failed = True
            plan.append((stage, files))
    for round_spec in args.rounds:
        name, _, folder = round_spec.partition("=")
        if not folder:
            sys.exit("count_excluded: --rounds takes NAME=FOLDER, not %s" % round_spec)
        files = [os.path.join(folder, file_name) for file_name in ROUND]
        for path in files:
            if not os.path.exists(path):
                print("%-10s missing %s" % (name, path))
                failed = True
        plan.append((name, [path for path in files if os.path.exists(path)]))
    for path in args.files:
        if not os.path.exists(path):
            print("%-10s missing %s" % ("file", path))
            failed = True
        else:
            plan.append(("file", [path]))

    databases = [path for _, files in plan for path in files if path.endswith(".odb")]
    odb_counts = odb_masters(databases)

    report = []
    for stage, files in plan:
        if not files:
            continue
        total = 0
        found = {}
        for path in files:
            masters = odb_counts.get(path) if path.endswith(".odb") else verilog_masters(path)
            if masters is None:
                print("%-10s unreadable %s" % (stage, path))
                failed = True
                continue
            if not masters:
                print("%-10s no instances in %s" % (stage, path))
                failed = True
                continue
            report.append("")
            report.append("%s  %s  %d instances" % (stage, path, sum(masters.values())))
            for name, count in sorted(masters.items()):
                report.append("  %-36s %8d%s" % (name, count, "  excluded" if name in excluded else ""))
            report.append("  %-36s %8d" % ("excluded", sum(count for name, count in masters.items() if name in excluded)))
            for name, count in masters.items():
                if name in excluded:
                    found[name] = found.get(name, 0) + count
                    total += count
        names = " ".join(os.path.basename(path) for path in files)
        detail = " ".join("%s=%d" % item for item in sorted(found.items()))
        print("%-10s %6d excluded  %s%s" % (stage, total, names, ("  " + detail) if detail else ""))
        if total:
            failed = True

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("Cells of each stage, by master, against %s (%d excluded masters)\n" % (args.excluded, len(excluded)))
            handle.write("\n".join(report) + "\n")
            handle.write("\nEXCLUDED CELLS: %s\n" % ("FAIL" if failed else "PASS"))
        print("cell list written: %s" % args.report)

    if failed:
        print("EXCLUDED CELLS: FAIL")
        sys.exit(1)
    print("EXCLUDED CELLS: PASS")


if __name__ == "__main__":
    main()
