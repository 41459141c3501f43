#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  scan chain tracing and testbench setup
# -----------------------------------------------------------------------------
import argparse
import re
import sys

CHAINS = 8
FOLLOWERS = ("sg13g2_buf_", "sg13g2_dlygate")
DRIVEN = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\")


class Netlist:
    def __init__(self, text):
        self.ports = [(kind, name, int(msb) - int(lsb) + 1 if msb else 1)
                      for kind, msb, lsb, name in PORT.findall(text)]
        self.instances = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            name = net_name(name)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if net:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigns = {}
        for target, source in ASSIGN.findall(text):
            self.assigns.setdefault(net_name(source), []).append(net_name(target))

    # Scan flops and scan outputs behind a net, through buffers and assigns
    def scan_loads(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current))
            pending.extend(self.assigns.get(current, []))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    found.append(("flop", name))
                elif pin == "A" and master.startswith(FOLLOWERS) and pins.get("X"):
                    pending.append(pins["X"])
        return found

    # Flops of a chain in shift order, and the port or problem that ends it
    def trace(self, index):
        flops = []
        net = f"scan_in[{index}]"
        limit = sum(1 for master, _ in self.instances.values() if master.startswith("sg13g2_sdf"))
        while len(flops) <= limit:
            loads = self.scan_loads(net)
            if len(loads) != 1:
                return flops, f"{len(loads)} scan loads after {len(flops)} flops"
            kind, name = loads[0]
            if kind == "port":
                return flops, name
            flops.append(name)
            net = self.instances[name][1].get("Q", "")
        return flops, "loop"


def setup_lines(netlist, lengths):
    lines = [f"localparam integer TRACED_LENGTH_{index} = {length};"
             for index, length in enumerate(lengths)]
    connections = []
    for kind, name, width in netlist.ports:
        if name in DRIVEN or name == "scan_out":
            connections.append(f".{name}({name})")
        elif kind == "input":
            connections.append(f".{name}({width}'b0)")
    lines.append("`define TOE_PORTS " + ", ".join(connections))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--setup", help="testbench include to write")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())

    lengths = []
    for index in range(CHAINS):
        flops, ending = netlist.trace(index)
        complete = ending == f"scan_out[{index}]"
        lengths.append(len(flops) if complete else 0)
        print(f"TRACE chain {index}: {len(flops)} flops to {ending}")

    if args.setup:
        with open(args.setup, "w") as handle:
            handle.write("\n".join(setup_lines(netlist, lengths)) + "\n")
    return 0 if all(lengths) else 1


if __name__ == "__main__":
    sys.exit(main())
