#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_abstract.py  Liberty abstracts against flat timing, every corner
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
GROUPS = ["axi_in", "axi_out", "phy_in", "phy_out", "apb_in", "apb_out", "irq", "scan_out"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "abstract_timing.tcl")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")

# Physical-only cells (antenna diodes) are not in the timing netlist, and
# their pins in the SPEF are the only ones allowed to be missing.
ALLOWED_WARNING = re.compile(r"^Warning 16(48|50): .* (instance|net) ANTENNA_\d+(:A)? not found\.$")


def run_session(name, libs, netlist, spef, sdc, folder, min_libs=()):
    env = dict(os.environ, ABSTRACT_LIBS=" ".join(libs), ABSTRACT_MIN_LIBS=" ".join(min_libs),
               ABSTRACT_NETLIST=netlist, ABSTRACT_SPEF=spef or "", ABSTRACT_SDC=sdc)
    log = os.path.join(folder, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    figures = {"slack": {}, "insertion": {}, "nominal": {}, "reference": {}, "pin": {}}
    problems = []
    done = False
    for line in open(log):
        line = line.rstrip("\n")
        words = line.split()
        if not words:
            continue
        if words[0] == "SLACK" and len(words) == 4:
            figures["slack"][words[1]] = tuple(None if value == "none" else float(value) for value in words[2:])
        elif words[0] == "INSERTION" and len(words) == 4:
            figures["insertion"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "NOMINAL" and len(words) == 4:
            figures["nominal"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 4:
            figures["pin"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "REFERENCE" and len(words) == 4:
            figures["reference"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "ABSTRACT" and words[1:2] == ["DONE"]:
            done = True
        elif ALLOWED_WARNING.match(line):
            continue
        else:
            problems.append(line)
    if result.returncode != 0 or not done:
        problems.append("session ended without its last line (exit %d)" % result.returncode)
    if problems:
        raise RuntimeError("%s: %d unexpected lines, first: %s (see %s)" % (name, len(problems), problems[0], log))
    return figures


# Budgets against a reference pin become plain delays from the clock edge.
# OpenSTA takes the pin's late arrival for -max delays and its early arrival
# for -min delays; an output delay is measured back from it.
def numeric_sdc(source, target, references, corner):
    lines = []
    for line in open(source):
        match = REFERENCE.search(line)
        if not match:
            lines.append(line)
            continue
        early, late = references[match.group(1)]
        value = re.match(r"\s*set_(input|output)_delay\s+(-?[\d.]+)\s", line)
        if not value:
            raise RuntimeError("unexpected reference pin in %s: %s" % (source, line.strip()))
        sides = [side for side in ("-max", "-min") if " %s " % side in line]
        bare = REFERENCE.sub("", line)
        for side in sides or ["-max", "-min"]:
            arrival = late if side == "-max" else early
            delay = float(value.group(2)) + (arrival if value.group(1) == "input" else -arrival)
            text = bare[:value.start(2)] + "%.4f" % delay + bare[value.end(2):]
            if not sides:
                text = text.replace(" -add_delay", " %s -add_delay" % side, 1)
                if " %s " % side not in text:
                    raise RuntimeError("can't split %s: %s" % (source, line.strip()))
            lines.append(text)
    with open(target, "w") as handle:
        handle.write("# %s with the reference pins' clock arrival at the %s corner added to each delay\n"
                     % (os.path.basename(source), corner))
        handle.writelines(lines)


# A top module holding the abstract, with the block's own ports
def wrapper(netlist, target):
    text = open(netlist).read()
    match = re.search(r"module\s+toe\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise RuntimeError("no module toe in %s" % netlist)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", match.group(2), re.M)
    if not declarations:
        raise RuntimeError("no port declarations in %s" % netlist)
    names = [name for _, _, name in declarations]
    with open(target, "w") as handle:
        handle.write("module toe (%s);\n" % ", ".join(names))
        for direction, width, name in declarations:
            handle.write("  %s %s%s;\n" % (direction, width.strip() + " " if width else "", name))
        handle.write("  toe_abstract u_toe (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (name, name) for name in names))


def abstract_insertion(lib):
    text = open(lib).read()
    found = {}
    for clock in ("clk", "pclk"):
        match = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % clock, text, re.S)
        if not match:
            raise RuntimeError("no pin %s in %s" % (clock, lib))
        values = {}
        for kind, body in re.findall(r"timing_type\s*:\s*(\w+);(.*?)\n      \}", match.group(1), re.S):
            rise = re.search(r'cell_rise\(scalar\)\s*\{\s*values\("([-\d.eE]+)"\)', body)
            if rise:
                values[kind] = float(rise.group(1))
        if set(values) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise RuntimeError("pin %s in %s has no clock tree paths" % (clock, lib))
        found[clock] = (values["min_clock_tree_path"], values["max_clock_tree_path"])
    return found


def check_corner(corner, args):
    folder = os.path.join(args.work, corner)
    os.makedirs(folder, exist_ok=True)
    libs = getattr(args, "libs_" + corner)
    spef = os.path.join(args.spef_dir, CORNERS[corner] + ".spef")
    lib = os.path.join(args.handoff, "toe_%s.lib" % corner)
    min_lib = os.path.join(args.handoff, "toe_%s_min.lib" % corner)
    netlist = os.path.join(args.handoff, "toe.v")
    sdc = os.path.join(args.handoff, "toe_func.sdc")
    for path in [spef, lib, min_lib, netlist, sdc] + libs:
        if not os.path.exists(path):
            raise RuntimeError("%s is missing" % path)

    # The abstract's cell gets a name of its own, so that the wrapper can be toe
    renamed = {}
    for side, source in (("max", lib), ("min", min_lib)):
        renamed[side] = os.path.join(folder, "toe_abstract_%s.lib" % side)
        text = open(source).read()
        text, count = re.subn(r'\bcell\s*\(\s*"?toe"?\s*\)', 'cell ("toe_abstract")', text, count=1)
        if count != 1:
            raise RuntimeError("no cell toe in %s" % source)
        open(renamed[side], "w").write(text)
    top = os.path.join(folder, "abstract_top.v")
    wrapper(netlist, top)

    referenced = run_session("flat_referenced", libs, netlist, spef, sdc, folder)
    plain = os.path.join(folder, "toe_func_%s.sdc" % corner)
    numeric_sdc(sdc, plain, referenced["reference"], corner)

    # The same without derating, which shows the share of on-chip variation
    nominal = os.path.join(folder, "toe_func_%s_nominal.sdc" % corner)
    with open(nominal, "w") as handle:
        handle.writelines(line for line in open(plain) if not line.startswith("set_timing_derate"))

    # The chip reads the late view for both sides and the early view for min
    views = ([libs[0], renamed["max"]], top, None)
    sessions = {"flat": (libs, netlist, spef, plain, folder), "abstract": views + (plain, folder, [renamed["min"]]),
                "flat_nominal": (libs, netlist, spef, nominal, folder),
                "abstract_nominal": views + (nominal, folder, [renamed["min"]])}
    with concurrent.futures.ThreadPoolExecutor(min(len(sessions), args.jobs)) as pool:
        jobs = {name: pool.submit(run_session, name, *inputs) for name, inputs in sessions.items()}
        figures = {name: job.result() for name, job in jobs.items()}
    figures["flat_referenced"] = referenced
    return figures, abstract_insertion(lib)


def show(value):
    return "none" if value is None else "%+.3f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-typ", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns, port group slack")
    parser.add_argument("--insertion-tolerance", type=float, default=0.025, help="ns, clock insertion")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs // 4)) as pool:
        jobs = {corner: pool.submit(check_corner, corner, args) for corner in args.corners}
        for corner, job in jobs.items():
            try:
                results[corner] = job.result()
            except Exception as error:
                failures.append("%s: %s" % (corner, error))

    # Port groups: flat with the reference pins, flat and abstract with plain
    # delays, and both again without derating (shown, not judged). The
    # abstract's input checks keep their built-in derating in the nominal
    # session, so there the input difference is the share of variation.
    print("%-6s %-9s %-5s %9s %9s %9s %8s %9s %9s %8s" % ("corner", "group", "check", "flat ref", "flat", "abstract",
                                                        "diff", "flat nom", "abs nom", "nom diff"))
    for corner in args.corners:
        if corner not in results:
            continue
        figures, _ = results[corner]
        for group in GROUPS:
            for index, check in enumerate(("setup", "hold")):
                values = []
                for session in ("flat_referenced", "flat", "abstract", "flat_nominal", "abstract_nominal"):
                    if group not in figures[session]["slack"]:
                        failures.append("%s %s: no figure from %s" % (corner, group, session))
                        values.append(None)
                    else:
                        values.append(figures[session]["slack"][group][index])
                difference = nominal_difference = None
                if all(value is not None for value in values[:3]):
                    difference = values[2] - values[1]
                    for pair, limit in ((values[2] - values[1], "abstract against flat"),
                                        (values[1] - values[0], "plain against referenced budgets")):
                        if abs(pair) > args.tolerance:
                            failures.append("%s %s %s: %s differs by %.3f ns" % (corner, group, check, limit, pair))
                elif any(value is not None for value in values[:3]):
                    failures.append("%s %s %s: constrained in only some sessions" % (corner, group, check))
                if values[3] is not None and values[4] is not None:
                    nominal_difference = values[4] - values[3]
                print("%-6s %-9s %-5s %9s %9s %9s %8s %9s %9s %8s" % (
                    corner, group, check, show(values[0]), show(values[1]), show(values[2]), show(difference),
                    show(values[3]), show(values[4]), show(nominal_difference)))

    # Clock insertion without derating, from the input of the clock port's
    # driving cell: flat timing against the driving cell's delay at the
    # abstract's pin plus its clock tree path
    print()
    print("%-6s %-5s %-5s %9s %9s %9s %8s %12s" % ("corner", "clock", "edge", "flat", "pin", "abstract", "diff",
                                                  "flat derated"))
    for corner in args.corners:
        if corner not in results:
            continue
        figures, insertion = results[corner]
        referenced = figures["flat_referenced"]
        for clock in ("clk", "pclk"):
            for index, edge in enumerate(("early", "late")):
                flat_value = referenced["nominal"].get(clock, (None, None))[index]
                derated = referenced["insertion"].get(clock, (None, None))[index]
                pin = figures["abstract"]["pin"].get(clock, (None, None))[index]
                if flat_value is None or derated is None or pin is None:
                    failures.append("%s %s: no flat insertion or no arrival at the abstract's pin" % (corner, clock))
                    continue
                model = pin + insertion[clock][index]
                difference = model - flat_value
                if abs(difference) > args.insertion_tolerance:
                    failures.append("%s %s %s insertion: abstract differs by %.3f ns" % (corner, clock, edge, difference))
                print("%-6s %-5s %-5s %9.3f %9.3f %9.3f %+8.3f %12.3f" % (corner, clock, edge, flat_value, pin, model,
                                                                     difference, derated))

    print()
    for failure in failures:
        print("ABSTRACT miss: " + failure)
    if failures:
        print("ABSTRACT CHECK: FAIL (%d)" % len(failures))
        sys.exit(1)
    print("ABSTRACT CHECK: PASS (slack within %.0f ps, insertion within %.0f ps, corners %s)"
          % (args.tolerance * 1000, args.insertion_tolerance * 1000, " ".join(args.corners)))


if __name__ == "__main__":
    main()
