# -----------------------------------------------------------------------------
# size_report.py  cells and area by unit and cell class
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import odb

UNITS = ["u_axi_if", "u_request", "u_order", "u_sched", "u_response", "u_regs", "u_apb",
         "u_payload", "toe"]

CLASSES = ["flops", "logic", "buffers", "ties", "clock gates", "antenna", "macros", "fill"]

# Buffer and inverter sources by instance name, first match wins
SOURCES = [
    ("synthesis",        r"_\d+_$"),
    ("port buffers",     r"(input|output)\d+$|scan_out_buffer_"),
    ("placement repair", r"place\d+$"),
    ("design repair",    r"(fanout|wire|load_slew|split)\d+$"),
    ("timing repair",    r"rebuffer\d+$"),
    ("clock tree",       r"clkbuf_|clkload\d+$|delaybuf_"),
    ("hold repair",      r"hold\d+$"),
    ("ECO",              r"eco_"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--out")
parser.add_argument("--label", default="final")
parser.add_argument("--stages", nargs="*", default=[],
                    help="label=database pairs in flow order, to find the stage that added each buffer")
arguments = parser.parse_args()


def fail(message):
    print(f"size_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"cannot read {path}")
    return database, database.getChip().getBlock()


# =============================================================================
# Cell classes
# =============================================================================
def cell_class(master):
    name = master.getName()
    if master.getType() == "BLOCK":
        return "macros"
    if re.match(r"sg13g2_(fill|decap)", name):
        return "fill"
    if name.startswith("sg13g2_antenna"):
        return "antenna"
    if re.match(r"sg13g2_tie(hi|lo)", name):
        return "ties"
    if re.match(r"sg13g2_s?lgcp", name):
        return "clock gates"
    if re.match(r"sg13g2_(s?df|s?ed|dl[lh])", name):
        return "flops"
    if re.match(r"sg13g2_(buf|inv|dlygate)", name):
        return "buffers"
    if master.getType() != "CORE":
        fail(f"master {name} of type {master.getType()} has no class")
    return "logic"


def source_of(name):
    for source, pattern in SOURCES:
        if re.match(pattern, name):
            return source
    return "other"


# The unit is the first part of a hierarchical name. Reset synchronizers
# and the payload wrappers are instances of the top level.
def unit_of_name(name):
    first = name.split(".")[0] if "." in name else None
    if first is None:
        return None
    if re.fullmatch(r"u_\w+_reset_sync", first):
        return "toe"
    if re.fullmatch(r"u_payload\d+", first):
        return "u_payload"
    if first in UNITS:
        return first
    return None


database, block = read_block(arguments.odb)
dbu = block.getDbUnitsPerMicron()
instances = list(block.getInsts())
if not instances:
    fail(f"{arguments.odb} has no instances")

klass = {}
area = {}
for instance in instances:
    master = instance.getMaster()
    klass[instance] = cell_class(master)
    area[instance] = master.getWidth() * master.getHeight() / dbu / dbu

# =============================================================================
# Units by name, then by connectivity
# =============================================================================
named_unit = {}
for instance in instances:
    if klass[instance] == "fill":
        continue
    named = unit_of_name(instance.getName())
    if named is not None:
        named_unit[instance] = named
unit = dict(named_unit)

# Fanout and fanin of every cell, through signal and clock nets
loads = collections.defaultdict(set)
drivers = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    sources = set()
    sinks = set()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            sources.add(iterm.getInst())
        elif iterm.isInputSignal():
            sinks.add(iterm.getInst())
    for source in sources:
        loads[source] |= sinks
        for sink in sinks:
            drivers[sink].add(source)


# Units that a cell reaches through unnamed cells, stopping at named ones
def cone(start, edges):
    found = set()
    seen = {start}
    stack = [start]
    while stack:
        cell = stack.pop()
        for neighbor in edges.get(cell, ()):
            if neighbor in seen:
                continue
            seen.add(neighbor)
            if neighbor in named_unit:
                found.add(named_unit[neighbor])
            elif klass[neighbor] not in ("flops", "macros", "clock gates"):
                stack.append(neighbor)
    return found


method = collections.Counter()
unattributed = collections.Counter()
for instance in instances:
    if instance in named_unit or klass[instance] == "fill":
        continue
    forward = cone(instance, loads)
    if len(forward) == 1:
        unit[instance] = forward.pop()
        method["output cone"] += 1
        continue
    backward = cone(instance, drivers)
    if len(backward) == 1:
        unit[instance] = backward.pop()
        method["input cone"] += 1
        continue
    unit[instance] = "several units" if forward or backward else "none reached"
    unattributed[klass[instance]] += 1
method["name"] = len(named_unit)

# =============================================================================
# Tables
# =============================================================================
lines = []


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(f"{str(text):<{width}}" if column == 0 else f"{str(text):>{width}}"
                           for column, (text, width) in enumerate(zip(header, widths))).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" if column == 0 else f"{str(text):>{width}}"
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    lines.append("")


counted = [instance for instance in instances if klass[instance] not in ("fill", "macros")]
total_cells = len(counted)
total_area = sum(area[instance] for instance in counted)

title = arguments.title or arguments.odb
source_name = "/".join(arguments.odb.rstrip("/").split("/")[-2:])
lines.append(f".. generated by size_report.py from {source_name}")
lines.append("")
lines.append(f"Cells by unit and class, {title}. Cells are every instance except macros and "
             f"fill, {total_cells:,} in all, with {total_area:,.0f} um2 of cell area.")
lines.append("")

row_units = UNITS + ["several units", "none reached"]
header = ["Unit"] + [name.capitalize() for name in CLASSES if name != "fill"] + ["Cells", "Area (um2)", "Area (%)"]
rows = []
by_unit = collections.defaultdict(collections.Counter)
area_unit = collections.Counter()
for instance in instances:
    if klass[instance] == "fill":
        continue
    by_unit[unit[instance]][klass[instance]] += 1
    if klass[instance] != "macros":
        area_unit[unit[instance]] += area[instance]
for name in row_units:
    counts = by_unit[name]
    cells = sum(counts[k] for k in counts if k != "macros")
    if cells == 0 and counts["macros"] == 0:
        continue
    rows.append([name] + [f"{counts[k]:,}" for k in CLASSES if k != "fill"]
                + [f"{cells:,}", f"{area_unit[name]:,.0f}", f"{100.0 * area_unit[name] / total_area:.1f}"])
all_counts = collections.Counter(klass[instance] for instance in instances)
rows.append(["total"] + [f"{all_counts[k]:,}" for k in CLASSES if k != "fill"]
            + [f"{total_cells:,}", f"{total_area:,.0f}", "100.0"])
table(header, rows)

lines.append(f"Attribution: {method['name']:,} cells by name, {method['output cone']:,} by the unit "
             f"that their output cone reaches, {method['input cone']:,} by their input cone, "
             f"{sum(unattributed.values()):,} not attributed. Fill cells: {all_counts['fill']:,}.")
lines.append("")

# Buffers and inverters by source
buffers = [instance for instance in instances if klass[instance] == "buffers"]
stage_of = {}
stage_labels = []
for pair in arguments.stages:
    label, _, path = pair.partition("=")
    if not path:
        fail(f"stage {pair} is not label=database")
    stage_labels.append(label)
    _, stage_block = read_block(path)
    names = {instance.getName() for instance in stage_block.getInsts()}
    for instance in buffers:
        if instance.getName() in names and instance.getName() not in stage_of:
            stage_of[instance.getName()] = label
if stage_labels:
    stage_labels.append(arguments.label)

source_rows = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
for instance in buffers:
    entry = source_rows[source_of(instance.getName())]
    entry[0] += 1
    entry[1] += area[instance]
    if stage_labels:
        entry[2][stage_of.get(instance.getName(), arguments.label)] += 1
lines.append(f"Buffers and inverters by source, {title}, told by instance name"
             + (", with the stage whose database first holds each." if stage_labels else "."))
lines.append("")
header = ["Source", "Cells", "Area (um2)", "Cells (%)"]
if stage_labels:
    header += stage_labels
rows = []
for source, _ in SOURCES + [("other", None)]:
    if source not in source_rows:
        continue
    count, source_area, stages = source_rows[source]
    row = [source, f"{count:,}", f"{source_area:,.0f}", f"{100.0 * count / total_cells:.1f}"]
    if stage_labels:
        row += [f"{stages[label]:,}" if stages[label] else "" for label in stage_labels]
    rows.append(row)
buffer_area = sum(area[instance] for instance in buffers)
row = ["total", f"{len(buffers):,}", f"{buffer_area:,.0f}", f"{100.0 * len(buffers) / total_cells:.1f}"]
if stage_labels:
    row += [""] * len(stage_labels)
rows.append(row)
table(header, rows)

text = "\n".join(lines)
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write(text)
print(text)
