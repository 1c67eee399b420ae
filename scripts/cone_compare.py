#!/usr/bin/env python3
"""Compares the fan-in cones of every register in two synthesized netlists of one block.

A cone runs back from a register's D pin to registers, macros and ports. For each register the
report gives the cone's gates in both netlists and the registers and ports that only one of them
reads. Registers whose inputs differ are among the cones that a change alters. The report is read,
not judged: synthesis may restructure logic far from the change, and a cone can change its function
without reading anything new.
"""
import argparse
import collections
import fnmatch
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram|fakeregfile)")
BUS_BIT = re.compile(r"\[\d+\]$")


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    start = text.find("module ")
    if start < 0:
        sys.exit("FAIL %s holds no module" % path)
    body = text[text.index(");", start) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module", "endmodule", "inout"):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells[name.lstrip("\\").strip()] = (master, connections)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        cells["assign " + left] = ("assign", {"A": right, "Y": left})
    if not cells:
        sys.exit("FAIL %s holds no cells" % path)
    return cells


def register_name(name):
    # the RTL name of a register cell: without the synthesis suffix, the bus bit kept
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name).strip()


def cones(cells):
    driver = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = name
    result = {}
    for name, (master, connections) in cells.items():
        if not SEQUENTIAL.match(master) or "D" not in connections:
            continue
        gates = set()
        inputs = set()
        stack = [connections["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None:
                inputs.add("port " + BUS_BIT.sub("", net) if not net.startswith("1'b") else "constant")
                continue
            master_of_source, source_pins = cells[source]
            if SEQUENTIAL.match(master_of_source):
                inputs.add(register_name(source))
                continue
            gates.add(source)
            for pin, other in source_pins.items():
                if pin not in OUTPUTS:
                    stack.append(other)
        result[register_name(name)] = (gates, inputs)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the release's synthesized netlist")
    parser.add_argument("--changed", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--show", action="append", default=[], help="registers whose cones are listed, * as wildcard")
    args = parser.parse_args()

    base = cones(parse(args.base))
    changed = cones(parse(args.changed))
    if set(base) != set(changed):
        print("FAIL the netlists hold different registers: %s" % " ".join(sorted(set(base) ^ set(changed))[:10]))
        return 1
    differing = []
    for register in sorted(base):
        base_gates, base_inputs = base[register]
        gates, inputs = changed[register]
        if base_inputs != inputs:
            differing.append(register)
            print("%s: %d gates, %d in the change; reads %s; no longer reads %s" % (
                register, len(base_gates), len(gates),
                " ".join(sorted(inputs - base_inputs)) or "nothing new",
                " ".join(sorted(base_inputs - inputs)) or "nothing less"))
    total_base = len(set().union(*(base[register][0] for register in differing))) if differing else 0
    total = len(set().union(*(changed[register][0] for register in differing))) if differing else 0
    print("registers whose cones read other inputs: %d of %d; their cones hold %d gates in the base and %d in the change"
          % (len(differing), len(base), total_base, total))
    # the cones of the registers that the change is meant to alter, whether or not their inputs moved
    shown = [register for register in sorted(base) if any(fnmatch.fnmatchcase(register, pattern) for pattern in args.show)]
    for register in shown:
        print("%s: %d gates in the base, %d in the change" % (register, len(base[register][0]), len(changed[register][0])))
    if shown:
        print("cones of the %d registers named: %d gates in the base, %d in the change" % (
            len(shown), len(set().union(*(base[register][0] for register in shown))),
            len(set().union(*(changed[register][0] for register in shown)))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
