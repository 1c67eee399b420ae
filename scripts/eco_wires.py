#!/usr/bin/env python3
"""Wiring of a metal-only change on a routed DEF.

prune    cuts the wiring that led to pins a net lost, back to where the rest of the net needs it
scratch  writes a DEF in which every held wire is special and only the new connections are nets
splice   adds the scratch session's new wiring to the nets of the pruned DEF

The nets that lost or gained pins are found by comparing the edited DEF with the base release's.
"""
import argparse
import collections
import re
import sys

VIA_LAYERS = {"VIA12": ("M1", "V1", "M2"), "VIA23": ("M2", "V2", "M3"), "VIA34": ("M3", "V3", "M4"),
              "VIA45": ("M4", "V4", "M5"), "VIA56": ("M5", "V5", "M6"), "VIA67": ("M6", "V6", "M7")}


class DefError(Exception):
    pass


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        raise DefError("no %s section" % name)
    end = text.find("\nEND %s" % name, start.start())
    if end < 0:
        raise DefError("%s section has no end" % name)
    return start.start(), end + len("\nEND %s" % name)


def statements(body):
    # one statement per net: from '- name' to the closing ';'
    items = []
    current = []
    for line in body.split("\n"):
        if not current:
            if line.strip().startswith("- "):
                current = [line]
                if line.rstrip().endswith(";"):
                    items.append(current)
                    current = []
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            items.append(current)
            current = []
    if current:
        raise DefError("statement without its closing ';': %s" % current[0].strip())
    return items


class Net:
    def __init__(self, lines):
        self.lines = lines
        head = []
        self.route = []
        in_route = False
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("+ ROUTED") or (in_route and stripped.startswith("NEW ")):
                in_route = True
                self.route.append(line)
            elif in_route:
                raise DefError("unexpected line inside routing: %s" % stripped)
            else:
                head.append(line)
        self.head = head
        text = " ".join(head)
        self.name = text.split()[1]
        self.pins = set()
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
            self.pins.add((unescape(inst), pin))
        self.attributes = ["+" + part for part in text.split("+")[1:]]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error))
    start, end = section(text, "NETS")
    first = text.index("\n", start) + 1
    nets = collections.OrderedDict()
    for lines in statements(text[first:end]):
        net = Net(lines)
        nets[net.name] = net
    return text, (start, end), nets


ELEMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*?)\s*;?\s*$")
POINT = re.compile(r"^\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)$")
RECT = re.compile(r"^RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$")


def parse_element(line, vias):
    match = ELEMENT.match(line)
    if not match:
        raise DefError("unparsed routing line: %s" % line.strip())
    layer, taper, x, y, rest = match.groups()
    x, y = int(x), int(y)
    point = POINT.match(rest)
    if point:
        x2 = x if point.group(1) == "*" else int(point.group(1))
        y2 = y if point.group(2) == "*" else int(point.group(2))
        if x2 != x and y2 != y:
            raise DefError("diagonal segment: %s" % line.strip())
        return {"kind": "segment", "layer": layer, "taper": bool(taper), "a": (x, y), "b": (x2, y2)}
    rect = RECT.match(rest)
    if rect:
        return {"kind": "rect", "layer": layer, "taper": bool(taper), "a": (x, y),
                "box": tuple(int(value) for value in rect.groups())}
    if re.match(r"^\S+$", rest):
        if rest not in vias:
            raise DefError("via %s has no known layers" % rest)
        bottom, cut, top = vias[rest]
        return {"kind": "via", "layer": layer, "taper": bool(taper), "a": (x, y), "via": rest,
                "bottom": bottom, "cut": cut, "top": top}
    raise DefError("unparsed routing line: %s" % line.strip())


def via_layers(text):
    vias = dict(VIA_LAYERS)
    try:
        start, end = section(text, "VIAS")
    except DefError:
        return vias
    for lines in statements(text[text.index("\n", start) + 1:end]):
        body = " ".join(lines)
        name = body.split()[1]
        layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if layers:
            vias[name] = layers.groups()
            continue
        found = []
        for layer in re.findall(r"\+ RECT\s+(\S+)", body):
            if layer not in found:
                found.append(layer)
        metals = sorted([layer for layer in found if layer.startswith("M")], key=lambda layer: int(layer[1:]))
        cuts = [layer for layer in found if layer.startswith("V")]
        if len(metals) != 2 or len(cuts) != 1:
            raise DefError("via %s: layers %s" % (name, found))
        vias[name] = (metals[0], cuts[0], metals[1])
    return vias


def via_metal_shapes(text, tech_lef):
    # metal enclosures of each via, by layer, relative to its origin
    shapes = collections.defaultdict(dict)
    via = layer = None
    for line in open(tech_lef):
        fields = line.replace(";", " ").split()
        if fields[:1] == ["VIA"]:
            via, layer = fields[1], None
        elif via and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif via and layer and fields[:1] == ["RECT"] and layer.startswith("M"):
            shapes[via][layer] = tuple(int(round(float(value) * 1000)) for value in fields[1:5])
        elif via and fields[:2] == ["END", via]:
            via = None
    start, end = section(text, "VIAS")
    for lines in statements(text[text.index("\n", start) + 1:end]):
        body = " ".join(lines)
        name = body.split()[1]
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            shapes[name][layer] = (int(x1), int(y1), int(x2), int(y2))
    return shapes


def read_pins(path):
    # INSTANCE PIN LAYER X1 Y1 X2 Y2, one pin shape a line
    pins = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 7:
            raise DefError("%s:%d: unparsed pin shape line" % (path, number))
        pins[(unescape(fields[0]), fields[1])].append((fields[2], tuple(int(value) for value in fields[3:])))
    return pins


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Graph:
    """Nodes are (layer, x, y); segments are split wherever another node lies on them."""

    def __init__(self, elements, pins, pin_shapes):
        self.elements = elements
        nodes_by_layer = collections.defaultdict(set)
        for element in elements:
            if element["kind"] == "segment":
                nodes_by_layer[element["layer"]].update([element["a"], element["b"]])
            elif element["kind"] == "via":
                nodes_by_layer[element["bottom"]].add(element["a"])
                nodes_by_layer[element["top"]].add(element["a"])
            else:
                nodes_by_layer[element["layer"]].add(element["a"])
        self.edges = []
        for index, element in enumerate(elements):
            if element["kind"] == "segment":
                layer = element["layer"]
                a, b = element["a"], element["b"]
                on = [point for point in nodes_by_layer[layer] if between(point, a, b)]
                on.sort(key=lambda point: (point[0] - a[0]) ** 2 + (point[1] - a[1]) ** 2)
                for first, second in zip(on, on[1:]):
                    self.edges.append((index, (layer,) + first, (layer,) + second))
            elif element["kind"] == "via":
                self.edges.append((index, (element["bottom"],) + element["a"], (element["top"],) + element["a"]))
        self.adjacent = collections.defaultdict(set)
        for number, (_, first, second) in enumerate(self.edges):
            self.adjacent[first].add(number)
            self.adjacent[second].add(number)
        self.attached = collections.defaultdict(set)
        for node in list(self.adjacent):
            for pin in pins:
                for layer, box in pin_shapes.get(pin, []):
                    if layer == node[0] and inside(node[1:], box):
                        self.attached[node].add(pin)


def between(point, a, b):
    if a[0] == b[0] == point[0]:
        return min(a[1], b[1]) <= point[1] <= max(a[1], b[1])
    if a[1] == b[1] == point[1]:
        return min(a[0], b[0]) <= point[0] <= max(a[0], b[0])
    return False


def prune_net(net, lost, kept, pin_shapes, vias, frozen, via_shapes):
    elements = [parse_element(line, vias) for line in net.route]
    graph = Graph(elements, lost | kept, pin_shapes)

    def frozen_edge(edge):
        return bool(set(element_layers(elements[graph.edges[edge][0]])) & frozen)

    # The walk from a lost pin stops at the next junction, at a kept pin, or short of a node that
    # frozen wiring reaches, so that frozen wiring keeps the last wire that it lands on.
    removed_edges = set()
    stubs = []
    for pin in sorted(lost):
        starts = [node for node, attached in graph.attached.items() if pin in attached]
        if not starts:
            raise DefError("net %s: no wire reaches lost pin %s/%s" % (net.name, pin[0], pin[1]))
        for node in starts:
            while True:
                live = [edge for edge in graph.adjacent[node] if edge not in removed_edges]
                if len(live) != 1 or (graph.attached.get(node, set()) & kept):
                    break
                edge = live[0]
                _, first, second = graph.edges[edge]
                far = second if first == node else first
                if frozen_edge(edge) or any(frozen_edge(other) for other in graph.adjacent[far] if other != edge):
                    stubs.append((pin, node))
                    break
                removed_edges.add(edge)
                node = far
            if graph.attached.get(node, set()) & {pin}:
                raise DefError("net %s: wiring at lost pin %s/%s cannot be cut" % (net.name, pin[0], pin[1]))
    # each element keeps the parts of it whose edges survive
    parts = collections.defaultdict(list)
    for number, (index, first, second) in enumerate(graph.edges):
        parts[index].append((number not in removed_edges, first, second))
    live_nodes = set()
    for number, (_, first, second) in enumerate(graph.edges):
        if number not in removed_edges:
            live_nodes.update([first, second])
    new_route = []
    removed = []
    for index, (line, element) in enumerate(zip(net.route, elements)):
        if element["kind"] == "rect":
            if (element["layer"],) + element["a"] in live_nodes:
                new_route.append(line)
            else:
                removed.append(element)
            continue
        pieces = parts[index]
        if all(alive for alive, _, _ in pieces):
            new_route.append(line)
            continue
        if element["kind"] == "via":
            removed.append(element)
            # A removed via whose metal stays in use leaves its enclosure there as a patch, so the kept
            # wiring keeps its shape (a short stub under a frozen via would break the minimum area).
            for layer in (element["bottom"], element["top"]):
                if (layer,) + element["a"] in live_nodes:
                    box = via_shapes[element["via"]][layer]
                    new_route.append("      NEW %s ( %d %d ) RECT ( %d %d %d %d )" % ((layer,) + element["a"] + box))
            continue
        runs = []
        for alive, first, second in pieces:
            if alive:
                if runs and runs[-1][1] == first:
                    runs[-1][1] = second
                else:
                    runs.append([first, second])
            else:
                removed.append(dict(element, a=first[1:], b=second[1:]))
        for first, second in runs:
            taper = "TAPER " if element["taper"] else ""
            new_route.append("      NEW %s %s( %d %d ) ( %d %d )" % (element["layer"], taper, first[1], first[2], second[1], second[2]))
    return new_route, removed, stubs


def segment_length(element):
    if element["kind"] != "segment":
        return 0
    return abs(element["a"][0] - element["b"][0]) + abs(element["a"][1] - element["b"][1])


def element_layers(element):
    if element["kind"] == "via":
        return [element["cut"]]
    return [element["layer"]]


def route_lines(route):
    # rewrite the first element as '+ ROUTED' and close the statement
    out = []
    for number, line in enumerate(route):
        body = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line.rstrip().rstrip(";").rstrip())
        out.append(("      + ROUTED " if number == 0 else "      NEW ") + body)
    return out


def net_text(net, route):
    head = [line.rstrip() for line in net.head]
    if head[-1].endswith(";"):
        head[-1] = head[-1][:-1].rstrip()
    lines = head + route_lines(route)
    lines[-1] += " ;"
    return "\n".join(lines)


def write_nets(text, span, nets, texts, path):
    start, end = span
    body = "\n".join(texts[name] for name in nets)
    out = text[:start] + "NETS %d ;\n" % len(nets) + body + "\nEND NETS" + text[end:]
    with open(path, "w") as handle:
        handle.write(out)


def changes(base_nets, nets):
    lost, gained, new = {}, {}, []
    for name, net in nets.items():
        if name not in base_nets:
            new.append(name)
            continue
        old = base_nets[name].pins
        if old - net.pins:
            lost[name] = old - net.pins
        if net.pins - old:
            gained[name] = net.pins - old
    gone = [name for name in base_nets if name not in nets]
    return lost, gained, new, gone


def command_prune(args):
    _, _, base_nets = read_def(args.base)
    text, span, nets = read_def(args.def_file)
    vias = via_layers(text)
    pin_shapes = read_pins(args.pins)
    lost, gained, new, gone = changes(base_nets, nets)
    if gone:
        raise DefError("nets missing from the edited DEF: %s" % " ".join(gone))
    frozen = set(args.frozen.split(","))
    via_shapes = via_metal_shapes(text, args.tech_lef)
    texts = {name: "\n".join(line.rstrip() for line in net.lines) for name, net in nets.items()}
    report = []
    failed = False
    for name in sorted(lost):
        net = nets[name]
        if not net.route:
            report.append("%s: lost %d pins, no wiring" % (name, len(lost[name])))
            continue
        route, removed, stubs = prune_net(net, lost[name], net.pins, pin_shapes, vias, frozen, via_shapes)
        texts[name] = net_text(net, route) if route else "\n".join(line.rstrip() for line in net.head)
        counts = collections.Counter(layer for element in removed for layer in element_layers(element))
        bad = sorted(set(counts) & frozen)
        if bad:
            failed = True
        report.append("%s: lost %s; removed %s%s%s" % (
            name, " ".join("%s/%s" % pin for pin in sorted(lost[name])),
            " ".join("%s %d" % item for item in sorted(counts.items())) or "nothing",
            "; stub left on frozen wiring at %s" % " ".join("%s %d %d" % node for _, node in stubs) if stubs else "",
            "; FROZEN LAYER %s" % " ".join(bad) if bad else ""))
    write_nets(text, span, nets, texts, args.output)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print("nets that lost pins %d, gained pins %d, new %d" % (len(lost), len(gained), len(new)))
    if failed:
        print("FAIL wiring on a frozen layer would be removed")
        return 1
    return 0


def special_shapes(net, vias, widths, rule_widths, windows=None):
    lines = []
    ndr = None
    for attribute in net.attributes:
        match = re.match(r"\+ NONDEFAULTRULE\s+(\S+)", attribute.strip())
        if match:
            ndr = match.group(1)
    for line in net.route:
        element = parse_element(line, vias)
        layer = element["layer"]
        x, y = element["a"]
        if element["kind"] == "via":
            lines.append("NEW %s 0 ( %d %d ) %s" % (layer, x, y, element["via"]))
        elif element["kind"] == "rect":
            box = element["box"]
            lines.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x + box[0], y + box[1], x + box[2], y + box[3]))
        else:
            width = widths[layer]
            if ndr and not element["taper"]:
                width = rule_widths[ndr].get(layer, width)
            half = width // 2
            (x1, y1), (x2, y2) = sorted([element["a"], element["b"]])
            box = (x1 - half, y1 - half, x2 + half, y2 + half)
            cut = [window for window in windows or [] if window["line"] == line]
            if cut:
                for piece in cut[0]["held"]:
                    lines.append("+ RECT %s ( %d %d ) ( %d %d )" % ((layer,) + piece))
                continue
            lines.append("+ RECT %s ( %d %d ) ( %d %d )" % ((layer,) + box))
    return lines


class Obstacles:
    """Metal rectangles of every net and of the supply nets, binned for queries near a point."""

    def __init__(self, text, nets, vias, widths, rule_widths, via_shapes, pin_shapes, bin_size=2000):
        self.bin_size = bin_size
        self.bins = collections.defaultdict(list)
        for (inst, pin), shapes in pin_shapes.items():
            for layer, box in shapes:
                if layer != "M1":
                    self.add(layer, box, "pin %s/%s" % (inst, pin))
        for name, net in nets.items():
            for line in special_shapes(net, vias, widths, rule_widths):
                for layer, box in shape_boxes(line, via_shapes):
                    self.add(layer, box, name)
        start, end = section(text, "SPECIALNETS")
        for lines in statements(text[text.index("\n", start) + 1:end]):
            name = lines[0].split()[1]
            for line in lines[1:]:
                match = re.match(r"^\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+ SHAPE \S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*?)\s*;?\s*$", line)
                if not match:
                    continue
                layer, width, x, y, rest = match.groups()
                x, y, half = int(x), int(y), int(width) // 2
                point = POINT.match(rest)
                if point:
                    x2 = x if point.group(1) == "*" else int(point.group(1))
                    y2 = y if point.group(2) == "*" else int(point.group(2))
                    (ax, ay), (bx, by) = sorted([(x, y), (x2, y2)])
                    if ay == by:
                        self.add(layer, (ax, ay - half, bx, by + half), name)
                    else:
                        self.add(layer, (ax - half, ay, bx + half, by), name)
                elif rest in via_shapes:
                    for metal, box in via_shapes[rest].items():
                        self.add(metal, (x + box[0], y + box[1], x + box[2], y + box[3]), name)

    def add(self, layer, box, owner):
        for bx in range(box[0] // self.bin_size, box[2] // self.bin_size + 1):
            for by in range(box[1] // self.bin_size, box[3] // self.bin_size + 1):
                self.bins[(bx, by)].append((layer, box, owner))

    def near(self, box):
        seen = set()
        for bx in range(box[0] // self.bin_size, box[2] // self.bin_size + 1):
            for by in range(box[1] // self.bin_size, box[3] // self.bin_size + 1):
                for item in self.bins.get((bx, by), []):
                    layer, other, owner = item
                    if id(item) in seen:
                        continue
                    seen.add(id(item))
                    if other[0] <= box[2] and other[2] >= box[0] and other[1] <= box[3] and other[3] >= box[1]:
                        yield item


def shape_boxes(line, via_shapes):
    # rectangles of one special wiring line as special_shapes writes it
    match = re.match(r"^\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", line)
    if match:
        return [(match.group(1), tuple(int(value) for value in match.groups()[1:]))]
    match = re.match(r"^NEW \S+ 0 \( (-?\d+) (-?\d+) \) (\S+)$", line)
    if match:
        x, y, via = int(match.group(1)), int(match.group(2)), match.group(3)
        return [(metal, (x + box[0], y + box[1], x + box[2], y + box[3])) for metal, box in via_shapes.get(via, {}).items()]
    raise DefError("unparsed special shape: %s" % line)


def tap_windows(net, new_pins, pin_shapes, vias, widths, obstacles):
    # windows cut from the middle of the straight M2 and M3 wires nearest to the new pins
    length = 216
    gap = 36
    targets = [centre(pin, pin_shapes) for pin in new_pins]
    nodes = set()
    elements = [(line, parse_element(line, vias)) for line in net.route]
    for line, element in elements:
        if element["kind"] == "via":
            nodes.add((element["bottom"],) + element["a"])
            nodes.add((element["top"],) + element["a"])
        elif element["kind"] == "segment":
            nodes.update([(element["layer"],) + element["a"], (element["layer"],) + element["b"]])
        else:
            nodes.add((element["layer"],) + element["a"])
    candidates = []
    for line, element in elements:
        if element["kind"] != "segment" or element["layer"] not in ("M2", "M3") or element["taper"]:
            continue
        (x1, y1), (x2, y2) = sorted([element["a"], element["b"]])
        if segment_length(element) < length + 4 * widths[element["layer"]]:
            continue
        horizontal = y1 == y2
        margin = length // 2 + 2 * widths[element["layer"]]
        start, end = (x1, x2) if horizontal else (y1, y2)
        # windows slide along the wire a track at a time
        for centre_along in range(start + margin, end - margin + 1, 36):
            middle = (centre_along, y1) if horizontal else (x1, centre_along)
            low = (middle[0] - length // 2, middle[1]) if horizontal else (middle[0], middle[1] - length // 2)
            high = (middle[0] + length // 2, middle[1]) if horizontal else (middle[0], middle[1] + length // 2)
            # no other wire may join the segment inside the window
            if any(node[0] == element["layer"] and between(node[1:], low, high) for node in nodes):
                continue
            cost = min(abs(middle[0] - x) + abs(middle[1] - y) for x, y in targets)
            half = widths[element["layer"]] // 2
            # the pin stands clear of the held ends by the end-of-line spacing, so the cut makes no marker
            if horizontal:
                held = [(x1 - half, y1 - half, low[0], y1 + half), (high[0], y1 - half, x2 + half, y1 + half)]
                pin = (low[0] + gap, y1 - half, high[0] - gap, y1 + half)
            else:
                held = [(x1 - half, y1 - half, x1 + half, low[1]), (x1 - half, high[1], x1 + half, y2 + half)]
                pin = (x1 - half, low[1] + gap, x1 + half, high[1] - gap)
            candidates.append((cost, {"line": line, "layer": element["layer"], "held": held, "pin": pin}))
    if not candidates:
        raise DefError("net %s: no straight M2 or M3 wire long enough for a tap" % net.name)
    # the nearest window with room for a via onto it from the other layer
    def crowding(window):
        x1, y1, x2, y2 = window["pin"]
        reach = (x1 - 40, y1 - 40, x2 + 40, y2 + 40)
        supply = pins = 0
        for layer, box, owner in obstacles.near(reach):
            if owner == net.name or layer not in ("M2", "M3"):
                continue
            if owner in ("VDD", "VSS"):
                supply += 1
            elif owner.startswith("pin ") and tuple(owner[4:].rsplit("/", 1)) not in net.pins:
                pins += 1
        return supply, pins

    # supply wires and pins on M2 and M3 stand where a landing via cannot move round them
    candidates.sort(key=lambda item: crowding(item[1]) + (item[0],))
    return [candidates[0][1]]


def rule_widths_of(text):
    rules = collections.defaultdict(dict)
    try:
        start, end = section(text, "NONDEFAULTRULES")
    except DefError:
        return rules
    for lines in statements(text[text.index("\n", start) + 1:end]):
        body = " ".join(lines)
        name = body.split()[1]
        for layer, width in re.findall(r"\+ LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body):
            rules[name][layer] = int(width)
    return rules


def read_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER" and not line.startswith(" " * 4):
            layer = fields[1]
        elif layer and fields[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = int(round(float(fields[1]) * 1000))
        elif fields[:1] == ["END"] and layer and fields[1:2] == [layer]:
            layer = None
    return widths


def command_scratch(args):
    _, _, base_nets = read_def(args.base)
    text, span, nets = read_def(args.def_file)
    vias = via_layers(text)
    pin_shapes = read_pins(args.pins)
    widths = read_widths(args.tech_lef)
    rule_widths = rule_widths_of(text)
    lost, gained, new, gone = changes(base_nets, nets)
    obstacles = Obstacles(text, nets, vias, widths, rule_widths, via_metal_shapes(text, args.tech_lef), pin_shapes)
    scratch = collections.OrderedDict()
    held = []
    taps = {}
    for name, net in nets.items():
        if name in new:
            scratch[name] = sorted(net.pins)
        elif name in gained:
            # The new pins reach the held wiring at a window cut from one of its straight wires, which
            # a pin of the scratch net fills, so that the router ends the branch on the net's own metal.
            anchor = tap_windows(net, gained[name], pin_shapes, vias, widths, obstacles)
            scratch[name] = sorted(gained[name])
            taps[name] = anchor
            held.append((name + "__held", net, sorted(net.pins - gained[name])))
        else:
            held.append((name, net, sorted(net.pins)))
    special_start, special_end = section(text, "SPECIALNETS")
    special_body = text[text.index("\n", special_start) + 1:special_end - len("\nEND SPECIALNETS")]
    special_count = int(re.match(r"SPECIALNETS\s+(\d+)", text[special_start:]).group(1))
    specials = [special_body.rstrip("\n")]
    for name, net, pins in held:
        if not net.route:
            continue
        shapes = special_shapes(net, vias, widths, rule_widths, taps.get(name[:-len("__held")]) if name.endswith("__held") else None)
        # vias go in one routed statement, rectangles after it
        via_lines = [line for line in shapes if line.startswith("NEW ")]
        rect_lines = [line for line in shapes if line.startswith("+ RECT")]
        if via_lines:
            via_lines[0] = "+ ROUTED " + via_lines[0][4:]
        connections = " ".join("( %s %s )" % (escape(inst), pin) for inst, pin in pins)
        body = ["    - %s %s+ USE SIGNAL" % (name, connections + " " if connections else "")]
        body += ["      " + line for line in via_lines + rect_lines]
        body[-1] += " ;"
        specials.append("\n".join(body))
    special_text = "SPECIALNETS %d ;\n%s\nEND SPECIALNETS" % (special_count + len(specials) - 1, "\n".join(specials))
    scratch_nets = []
    for name, pins in scratch.items():
        connections = " ".join("( %s %s )" % (escape(inst), pin) for inst, pin in pins)
        if name in taps:
            connections += " ( PIN eco_tap_%s )" % name
        scratch_nets.append("    - %s %s + USE SIGNAL ;" % (name, connections))
    scratch_text = "\n".join(scratch_nets)
    pins_start, pins_end = section(text, "PINS")
    pins_body = text[text.index("\n", pins_start) + 1:pins_end - len("\nEND PINS")]
    pins_count = int(re.match(r"PINS\s+(\d+)", text[pins_start:]).group(1))
    tap_pins = []
    # one pin a tapped net, with a shape in each of its windows, of which the router reaches one
    for name, windows in taps.items():
        shapes = "".join("        + LAYER %s ( %d %d ) ( %d %d )\n" % ((window["layer"],) + window["pin"]) for window in windows)
        tap_pins.append("    - eco_tap_%s + NET %s + DIRECTION INPUT + USE SIGNAL\n      + PORT\n%s"
                        "        + FIXED ( 0 0 ) N ;" % (name, name, shapes))
    pins_text = "PINS %d ;\n%s\n%s\nEND PINS" % (pins_count + len(tap_pins), pins_body.rstrip("\n"), "\n".join(tap_pins))
    out = (text[:pins_start] + pins_text + text[pins_end:special_start] + special_text + text[special_end:span[0]] +
           "NETS %d ;\n%s\nEND NETS" % (len(scratch), scratch_text) + text[span[1]:])
    with open(args.output, "w") as handle:
        handle.write(out)
    with open(args.nets, "w") as handle:
        for name, pins in scratch.items():
            handle.write("%s %s\n" % (name, " ".join("%s/%s" % pin for pin in pins)))
    for name, pins in scratch.items():
        print("route %s: %s" % (name, " ".join("%s/%s" % pin for pin in pins)))
    # each tapped net with the layers of its released wiring and the window where the branch meets it
    for name, windows in taps.items():
        used = collections.Counter(layer for line in base_nets[name].route
                                   for layer in element_layers(parse_element(line, vias)))
        x1, y1, x2, y2 = windows[0]["pin"]
        print("tap %s: released wiring %s; window on %s at %.3f %.3f um" % (
            name, " ".join("%s %d" % item for item in sorted(used.items())), windows[0]["layer"],
            (x1 + x2) / 2000, (y1 + y2) / 2000))
    print("scratch nets %d, held nets %d" % (len(scratch), len(held)))
    return 0


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def centre(pin, pin_shapes):
    shapes = pin_shapes.get(pin)
    if not shapes:
        raise DefError("no shape for pin %s/%s" % pin)
    box = shapes[0][1]
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def distance(first, second, pin_shapes):
    a, b = centre(first, pin_shapes), centre(second, pin_shapes)
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def command_splice(args):
    text, span, nets = read_def(args.def_file)
    _, _, routed = read_def(args.routed)
    vias = via_layers(text)
    allowed = set(args.allowed.split(","))
    scratch = {}
    for line in open(args.nets):
        fields = line.split()
        if fields:
            scratch[fields[0]] = fields[1:]
    texts = {name: "\n".join(line.rstrip() for line in net.lines) for name, net in nets.items()}
    failed = False
    report = []
    for name in scratch:
        if name not in routed or not routed[name].route:
            report.append("%s: FAIL no wiring from the scratch route" % name)
            failed = True
            continue
        added = [parse_element(line, vias) for line in routed[name].route]
        counts = collections.Counter(layer for element in added for layer in element_layers(element))
        bad = sorted(set(counts) - allowed)
        if bad:
            failed = True
        net = nets[name]
        texts[name] = net_text(net, net.route + routed[name].route)
        report.append("%s: added %s%s" % (name, " ".join("%s %d" % item for item in sorted(counts.items())),
                                          "; FAIL layer %s" % " ".join(bad) if bad else ""))
    write_nets(text, span, nets, texts, args.output)

    # every pin of each net the change touched must be joined by its wiring
    final_text, _, final_nets = read_def(args.output)
    _, _, base_nets = read_def(args.base)
    pin_shapes = read_pins(args.pins)
    lost, gained, new, _ = changes(base_nets, final_nets)
    touched = sorted(set(lost) | set(gained) | set(new))
    for name in touched:
        net = final_nets[name]
        pins = {pin for pin in net.pins if pin[0] != "PIN"}
        if len(net.pins) < 2:
            report.append("%s: one pin, nothing to join" % name)
            continue
        elements = [parse_element(line, vias) for line in net.route]
        graph = Graph(elements, pins, pin_shapes)
        component = {}
        for start in graph.adjacent:
            if start in component:
                continue
            stack = [start]
            component[start] = start
            while stack:
                node = stack.pop()
                for edge in graph.adjacent[node]:
                    _, first, second = graph.edges[edge]
                    other = second if first == node else first
                    if other not in component:
                        component[other] = start
                        stack.append(other)
        reached = collections.defaultdict(set)
        for node, attached in graph.attached.items():
            for pin in attached:
                reached[pin].add(component[node])
        missing = sorted(pin for pin in pins if not reached[pin])
        groups = set()
        for pin in pins:
            groups |= reached[pin]
        joined = len(groups) == 1 and not missing
        if not joined:
            failed = True
        report.append("%s: %d pins %s%s" % (name, len(pins), "joined" if joined else "NOT JOINED, %d pieces" % len(groups),
                                           ", no wire at %s" % " ".join("%s/%s" % pin for pin in missing) if missing else ""))
    report.append("nets rerouted %d: %d lost pins, %d gained pins, %d new" % (len(touched), len(lost), len(gained), len(new)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failed:
        print("FAIL the new wiring is incomplete or off its layers")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    prune = commands.add_parser("prune")
    prune.add_argument("--base", required=True)
    prune.add_argument("--def", dest="def_file", required=True)
    prune.add_argument("--pins", required=True)
    prune.add_argument("--frozen", required=True)
    prune.add_argument("--tech-lef", required=True)
    prune.add_argument("--report", required=True)
    prune.add_argument("-o", "--output", required=True)
    scratch = commands.add_parser("scratch")
    scratch.add_argument("--base", required=True)
    scratch.add_argument("--def", dest="def_file", required=True)
    scratch.add_argument("--pins", required=True)
    scratch.add_argument("--tech-lef", required=True)
    scratch.add_argument("--nets", required=True)
    scratch.add_argument("-o", "--output", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--def", dest="def_file", required=True)
    splice.add_argument("--base", required=True)
    splice.add_argument("--pins", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--allowed", required=True)
    splice.add_argument("--report", required=True)
    splice.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        return {"prune": command_prune, "scratch": command_scratch, "splice": command_splice}[args.command](args)
    except DefError as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
