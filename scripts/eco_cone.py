#!/usr/bin/env python3
"""Writes the router commands that bring the fan-in cones of changed registers from a synthesized netlist
into a layout database.

The cones are traced back from each named register's D pin to registers, macros and ports. Every gate of
a cone becomes a new instance with the prefix, every net inside it a new net, and each net that a cone
reads from a register, macro or port outside it is found in the database by the procedure boundary_net,
which the stage script defines. Registers of the netlist that the database lacks are listed with
add_register, so that the stage script makes them as scan flops.
"""

import argparse
import fnmatch
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"DFF|SDF|ICG|DLL|DHL|fakeram|fakeregfile|nlf_lane")


def fail(message):
    print(f"eco_cone: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not directions:
        fail("no MACRO in the LEF files")
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def parse_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0][2]
    inputs = set()
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if match:
            names = [net_name(name) for name in match.group(5).split(",")]
            if match.group(1) == "input":
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
                    else:
                        inputs.add(name)
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        if not pins and connections.strip():
            fail(f"{path}: unparsed connections of {name}")
        cells[name] = (master, pins)
    return inputs, cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="changed registers, * as wildcard")
    parser.add_argument("--existing", required=True, help="the database's netlist, for its cell names")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    inputs, cells = parse_netlist(args.netlist)
    existing = set(net_name(name) for name in
                   re.findall(r"^\s*[A-Za-z]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", read_text(args.existing), flags=re.M))
    if not existing:
        fail(f"{args.existing} names no cell")

    def direction(master, pin):
        if master not in directions or pin not in directions[master]:
            fail(f"no direction for {master}/{pin} in the LEF files")
        return directions[master][pin]

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = sorted(name for name, (master, _) in cells.items()
                       if SEQUENTIAL.search(master) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.register))
    for pattern in args.register:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            fail(f"no register of the netlist matches {pattern}")
    new_registers = [name for name in registers if name not in existing]

    # a new register must feed nothing outside the cones
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "input":
                loads.setdefault(net, []).append(name)

    # cone gates, back from each D pin
    cone = set()
    boundary = {}
    stack = [cells[name][1].get("D") for name in registers]
    if None in stack:
        fail("a changed register has no D connection")
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            driver, pin = drivers[net]
            master = cells[driver][0]
            if driver in new_registers:
                continue
            if SEQUENTIAL.search(master):
                boundary[net] = ("register", driver, pin)
                continue
            cone.add(driver)
            for input_pin, input_net in cells[driver][1].items():
                if direction(master, input_pin) == "input":
                    stack.append(input_net)
        elif net in inputs:
            boundary[net] = ("port", net, "")
        else:
            fail(f"net {net} in a cone has no driver")

    for name in new_registers:
        for load in loads.get(cells[name][1].get("QN"), []):
            if load not in cone and load not in registers:
                fail(f"new register {name} feeds {load}, outside the cones")

    # names in the database
    def cell_name(name):
        if name in registers:
            return name
        return args.prefix + re.sub(r"[^A-Za-z0-9]", "", name)

    def new_net(net):
        return args.prefix + "n" + re.sub(r"[^A-Za-z0-9]", "", net)

    lines = []
    lines.append(f"# {len(new_registers)} registers, {len(cone)} gates, from {args.netlist}")
    for name in new_registers:
        lines.append(f"add_register {tcl_word(name)} {cells[name][0]}")
    for name in sorted(cone):
        lines.append(f"make_instance {cell_name(name)} {cells[name][0]}")

    made = set()
    connections = []
    for name in sorted(cone) + new_registers + [name for name in registers if name not in new_registers]:
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if name in registers and pin not in ("D", "QN"):
                continue
            if name in registers and pin == "QN" and name not in new_registers:
                continue
            target = tcl_word(f"{cell_name(name)}/{pin}")
            if net in boundary:
                kind, owner, owner_pin = boundary[net]
                source = f"[boundary_net {kind} {tcl_word(owner)} {owner_pin}]".replace(" ]", "]")
                connections.append(f"connect_pin {source} {target}")
            else:
                if net not in made:
                    made.add(net)
                    lines.append(f"make_net {new_net(net)}")
                connections.append(f"connect_pin {new_net(net)} {target}")
    lines.extend(connections)
    lines.append("set eco_changed_registers {" + " ".join(tcl_word(name) for name in registers if name not in new_registers) + "}")
    lines.append("set eco_new_registers {" + " ".join(tcl_word(name) for name in new_registers) + "}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cone: {len(registers)} registers ({len(new_registers)} new), {len(cone)} gates, {len(made)} nets, "
          f"{len(set(boundary.values()))} boundary signals")


if __name__ == "__main__":
    main()
