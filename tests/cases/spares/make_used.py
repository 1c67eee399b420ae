#!/usr/bin/env python3
# Writes the spare-cell check's cases of a metal-only change from a release lane DEF into a build folder.

import argparse
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;\s*$")
STATEMENT_END = re.compile(r"\s(\+|;)(\s|$)")
# logic cells whose pin A is an input, to take nets from and to move onto spare outputs
BUFFER = re.compile(r"(INV|BUF)x\w+_ASAP7_75t_[RL]$")


class CaseError(Exception):
    pass


def read_layout(path):
    lines = Path(path).read_text().splitlines(keepends=True)
    places = {}
    masters = {}
    rows = {}
    nets = {}
    section = None
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                raise CaseError(f"{path}:{number + 1}: cannot parse the component")
            name, master, x, y = match.groups()
            places[name] = (int(x), int(y))
            masters[name] = master
            rows[name] = number
        elif section == "NETS":
            if start is None:
                if words[:1] != ["-"]:
                    raise CaseError(f"{path}:{number + 1}: cannot parse the start of a net")
                start = number
            if line.rstrip().endswith(";"):
                text = "".join(lines[start:number + 1])
                end = STATEMENT_END.search(text)
                if end is None:
                    raise CaseError(f"{path}:{start + 1}: cannot parse the end of a net")
                cut = end.start()
                tokens = text[:cut].split()
                if len(tokens) % 4 != 2 or any(tokens[i] != "(" or tokens[i + 3] != ")"
                                               for i in range(2, len(tokens), 4)):
                    raise CaseError(f"{path}:{start + 1}: cannot parse the connections of a net")
                pins = [(tokens[i + 1], tokens[i + 2]) for i in range(2, len(tokens), 4)]
                nets[tokens[1]] = (start, number, pins, text[cut:])
                start = None
    return lines, places, masters, rows, nets


class Change:
    def __init__(self, path):
        self.lines, self.places, self.masters, self.rows, self.nets = read_layout(path)
        self.net_of = {pin: net for net, (_, _, pins, _) in self.nets.items() for pin in pins}
        self.added = {}
        self.edited = set()
        self.removed = set()
        self.patch = []
        self.taken = set()

    def centre(self, cluster):
        members = [self.places[name] for name in self.places if name.startswith(f"spare_{cluster}_")]
        if not members:
            raise CaseError(f"no spare cluster {cluster} in the layout")
        return (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))

    def logic_near(self, cluster):
        """The buffer or inverter nearest to a cluster that no spare and no clock touch, and not taken yet."""
        cx, cy = self.centre(cluster)
        best = None
        for name, (x, y) in self.places.items():
            if name in self.taken or name.startswith(("spare_", "clk")) or not BUFFER.match(self.masters[name]):
                continue
            net = self.net_of.get((name, "A"))
            if net is None or net.startswith("clk") or any(instance.startswith("spare_")
                                                           for instance, _ in self.pins(net)):
                continue
            distance = math.hypot(x - cx, y - cy)
            if best is None or (distance, name) < best:
                best = (distance, name)
        if best is None:
            raise CaseError(f"no logic cell to use near spare cluster {cluster}")
        self.taken.add(best[1])
        return best[1]

    def pins(self, net):
        return self.added[net] if net in self.added else self.nets[net][2]

    def disconnect(self, pin):
        net = self.net_of.pop(pin, None)
        if net is None:
            raise CaseError(f"{pin[0]}/{pin[1]} is on no net")
        self.pins(net).remove(pin)
        self.edited.add(net)

    def connect(self, pin, net, listed=True):
        if pin in self.net_of:
            self.disconnect(pin)
        if net not in self.nets and net not in self.added:
            self.added[net] = []
        self.pins(net).append(pin)
        self.net_of[pin] = net
        self.edited.add(net)
        if listed:
            self.patch.append(f"{pin[0]}/{pin[1]} {net}")

    def remove(self, name):
        for pin in [pin for pin in self.net_of if pin[0] == name]:
            self.disconnect(pin)
        del self.places[name]
        self.removed.add(name)

    def write(self, path, title):
        # Edited nets keep their old routing, which the check does not read.
        dropped = {self.rows[name] for name in self.removed}
        rewritten = {}
        for net in self.edited & set(self.nets):
            start, end, pins, tail = self.nets[net]
            rewritten[start] = f"    - {net}{connections(pins)}{tail}"
            dropped.update(range(start + 1, end + 1))

        out = [f"# {title}, written by tests/cases/spares/make_used.py\n"]
        for number, line in enumerate(self.lines):
            words = line.split()
            if number in rewritten:
                out.append(rewritten[number])
            elif number in dropped:
                continue
            elif words[:1] == ["COMPONENTS"] and len(words) == 3:
                out.append(f"COMPONENTS {int(words[1]) - len(self.removed)} ;\n")
            elif words[:1] == ["NETS"] and len(words) == 3:
                out.append(f"NETS {int(words[1]) + len(self.added)} ;\n")
            elif words[:2] == ["END", "NETS"]:
                out += [f"    - {net}{connections(pins)} + USE SIGNAL ;\n" for net, pins in self.added.items()]
                out.append(line)
            else:
                out.append(line)
        Path(path).write_text("".join(out))


def connections(pins):
    return "".join(f" ( {instance} {pin} )" for instance, pin in pins)


def used_change(change):
    # two gates of cluster 9 as an AND2 into a buffer's input
    first, second, load = (change.logic_near(9) for _ in range(3))
    change.connect(("spare_9_nand2_0", "A"), change.net_of[(first, "A")])
    change.connect(("spare_9_nand2_0", "B"), change.net_of[(second, "A")])
    change.connect(("spare_9_nand2_0", "Y"), "eco_case_0")
    change.connect(("spare_9_inv_0", "A"), "eco_case_0")
    change.connect(("spare_9_inv_0", "Y"), "eco_case_1")
    change.connect((load, "A"), "eco_case_1", listed=False)

    # the XOR2 of cluster 12 on two nets with its output open, and its flop's QN into a buffer
    first, second, third, load = (change.logic_near(12) for _ in range(4))
    change.connect(("spare_12_xor2_0", "A"), change.net_of[(first, "A")])
    change.connect(("spare_12_xor2_0", "B"), change.net_of[(second, "A")])
    change.connect(("spare_12_flop_1", "D"), change.net_of[(third, "A")])
    change.connect((load, "A"), change.net_of[("spare_12_flop_1", "QN")], listed=False)
    change.patch.append(f"spare_12_flop_1/QN {change.net_of[('spare_12_flop_1', 'QN')]}")

    # a buffer's input tied low by the TIELO of cluster 3
    change.connect((change.logic_near(3), "A"), "spare_3_low", listed=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release DEF of the lane")
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        change = Change(args.base)
        used_change(change)
        change.write(out / "used.def", "spare cells used by a metal-only change, every spare pin in used.patch")
        patch = "".join(f"{line}\n" for line in change.patch)
        (out / "used.patch").write_text(patch)
        (out / "unparsed.patch").write_text(patch + "spare_9_inv_0/Y\n")

        loose = Change(args.base)
        used_change(loose)
        loose.disconnect(("spare_10_nor2_0", "A"))
        loose.connect(("spare_10_oai22_1", "B1"), loose.net_of[(loose.logic_near(10), "A")], listed=False)
        loose.write(out / "loose.def", "used.def with two loose spare inputs of cluster 10")

        gone = Change(args.base)
        used_change(gone)
        gone.remove("spare_5_buf_1")
        gone.write(out / "gone.def", "used.def without spare_5_buf_1")
    except (CaseError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print(f"spare cases of {args.base} in {out}: used.def, used.patch, unparsed.patch, loose.def, gone.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
