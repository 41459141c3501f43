#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# restrict_library.py  restricted Liberty and LEF views of the kit
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
GROUP_HEAD = re.compile(r"([A-Za-z_]+)\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)


def closing_brace(text, start):
    depth = 0
    index = start
    in_string = False
    while index < len(text):
        char = text[index]
        if char == '"' and text[index - 1] != "\\":
            in_string = not in_string
        elif not in_string:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return index
        index += 1
    raise ValueError("unbalanced braces")


def child_groups(text, start, end):
    groups = []
    index = start
    while True:
        match = GROUP_HEAD.search(text, index, end)
        if not match:
            return groups
        stop = closing_brace(text, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip(), match.start(), stop + 1))
        index = stop + 1


def line_start(text, index):
    return text.rfind("\n", 0, index) + 1


# Cell features read from Liberty
def describe_cell(text, start, end):
    body_start = text.index("{", start) + 1
    inputs = set()
    preset = False
    for kind, name, child_start, child_end in child_groups(text, body_start, end):
        body = text[child_start:child_end]
        if kind == "pin" and re.search(r"direction\s*:\s*\"?input", body):
            inputs.add(name)
        elif kind == "bus" and re.search(r"direction\s*:\s*\"?input", body):
            inputs.add(name)
        elif kind in ("ff", "ff_bank") and re.search(r"\bpreset\s*:", body):
            preset = True
    return inputs, preset


# Exclusion rule
def exclusion_reason(name, inputs, preset):
    base = re.sub(r"^sg13g2_", "", name)
    drive = base.rsplit("_", 1)[-1]
    if drive == "1" and len(inputs) >= 4:
        return "drive 1 with %d inputs" % len(inputs)
    if re.match(r"mux4_", base):
        return "4:1 multiplexer"
    if preset:
        return "asynchronous set"
    if re.match(r"dly", base):
        return "delay cell"
    return None


def cells_of(text):
    clean = strip_comments(text)
    library = GROUP_HEAD.search(clean)
    lib_end = closing_brace(clean, library.end() - 1)
    cells = []
    for kind, name, start, end in child_groups(clean, library.end(), lib_end):
        if kind == "cell":
            inputs, preset = describe_cell(clean, start, end)
            cells.append((name, start, end, inputs, preset))
    return cells


def restrict_liberty(source, target, excluded):
    text = open(source).read()
    pieces = []
    position = 0
    removed = []
    for name, start, end, _, _ in cells_of(text):
        if name in excluded:
            pieces.append(text[position:line_start(text, start)])
            position = end
            if text[position:position + 1] == "\n":
                position += 1
            removed.append(name)
    pieces.append(text[position:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    return removed


def restrict_lef(source, target, excluded):
    text = open(source).read()
    removed = []

    def drop(match):
        if match.group(1) in excluded:
            removed.append(match.group(1))
            return ""
        return match.group(0)

    pattern = re.compile(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*\n", re.S | re.M)
    result = pattern.sub(drop, text)
    with open(target, "w") as handle:
        handle.write(result)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell"))
    parser.add_argument("--out", default="build/lib")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Rule applied to the slow view, then checked against the others
    reference = os.path.join(args.kit, "lib", "sg13g2_stdcell_%s.lib" % CORNERS[0])
    excluded = {}
    for name, _, _, inputs, preset in cells_of(open(reference).read()):
        reason = exclusion_reason(name, inputs, preset)
        if reason:
            excluded[name] = reason
    if not excluded:
        sys.exit("restrict_library: the rule found no cell to remove")

    for corner in CORNERS:
        source = os.path.join(args.kit, "lib", "sg13g2_stdcell_%s.lib" % corner)
        target = os.path.join(args.out, os.path.basename(source))
        removed = restrict_liberty(source, target, excluded)
        if sorted(removed) != sorted(excluded):
            sys.exit("restrict_library: %s lacks %s" % (source, sorted(set(excluded) - set(removed))))

    source = os.path.join(args.kit, "lef", "sg13g2_stdcell.lef")
    removed = restrict_lef(source, os.path.join(args.out, "sg13g2_stdcell.lef"), excluded)
    if sorted(removed) != sorted(excluded):
        sys.exit("restrict_library: LEF lacks %s" % sorted(set(excluded) - set(removed)))

    with open(os.path.join(args.out, "excluded.txt"), "w") as handle:
        for name in sorted(excluded):
            handle.write(name + "\n")
    for name in sorted(excluded):
        print("removed %-24s %s" % (name, excluded[name]))
    print("removed %d cells, views in %s" % (len(excluded), args.out))


if __name__ == "__main__":
    main()
