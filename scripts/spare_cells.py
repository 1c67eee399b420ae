#!/usr/bin/env python3
# Spare-cell clusters of a placed or final DEF: their contents, their ties and how near they stand to every
# logic cell.

import argparse
import math
import re
import statistics
import sys

CLUSTER = {"inv": 2, "buf": 2, "nand2": 2, "nor2": 2, "aoi22": 2, "oai22": 2, "xor2": 1, "xnor2": 1,
           "flop": 2, "tiehi": 1, "tielo": 1}
FUNCTIONS = {"INV": "inv", "BUF": "buf", "NAND2": "nand2", "NOR2": "nor2", "AOI22": "aoi22", "OAI22": "oai22",
             "XOR2": "xor2", "XNOR2": "xnor2", "SDFH": "flop", "TIEHI": "tiehi", "TIELO": "tielo"}
TIES = ("tiehi", "tielo")
FLOP_TIED_PINS = ("D",)
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
# function, then drive strength (x1, xp33, x1p5, x12f), then RVT or LVT
ASAP7_MASTER = re.compile(r"([A-Z0-9]+?)x(p?\d+)(p\d+)?f?_ASAP7_75t_[RL]$")
TURNED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | TURNED
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
LISTED_DETAILS = 20


class InputError(Exception):
    pass


class Macro:
    __slots__ = ("width", "height", "klass", "inputs", "outputs")

    def __init__(self):
        self.width = None
        self.height = None
        self.klass = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as lef:
            read_lef(path, lef, macros)
    return macros


def read_lef(path, lef, macros):
    macro = name = pin = None
    pin_direction = pin_use = None
    skip_until = None
    in_obs = False
    for number, line in enumerate(lef, 1):
        line = line.split("#", 1)[0]
        for statement in line.split(";"):
            words = statement.split()
            if not words:
                continue
            where = f"{path}:{number}"

            # blocks outside the macros
            if skip_until:
                if words == skip_until:
                    skip_until = None
                continue
            if macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skip_until = ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "BEGINEXT":
                    skip_until = ["ENDEXT"]
                elif words[0] == "MACRO":
                    if len(words) != 2:
                        raise InputError(f"{where}: cannot parse MACRO line")
                    macro, name = Macro(), words[1]
                continue

            # pins, obstructions and the macro's own statements
            if pin is not None:
                if words == ["END", pin]:
                    if pin_use not in ("POWER", "GROUND"):
                        if pin_direction == "INPUT":
                            macro.inputs.append(pin)
                        elif pin_direction == "OUTPUT":
                            macro.outputs.append(pin)
                    pin = None
                elif words[0] == "DIRECTION" and len(words) > 1:
                    pin_direction = words[1]
                elif words[0] == "USE" and len(words) > 1:
                    pin_use = words[1]
                continue
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue
            if words[0] == "PIN":
                if len(words) != 2:
                    raise InputError(f"{where}: cannot parse PIN line of {name}")
                pin, pin_direction, pin_use = words[1], None, None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "CLASS":
                macro.klass = tuple(words[1:])
            elif words[0] == "SIZE":
                try:
                    if len(words) != 4 or words[2] != "BY":
                        raise ValueError
                    macro.width, macro.height = float(words[1]), float(words[3])
                except ValueError:
                    raise InputError(f"{where}: cannot parse SIZE of {name}") from None
            elif words == ["END", name]:
                if macro.width is None or not macro.klass:
                    raise InputError(f"{path}: macro {name} has no SIZE or no CLASS")
                macros[name] = macro
                macro = name = None
    if macro is not None or pin is not None or skip_until:
        raise InputError(f"{path}: ends inside {'macro ' + name if name else 'a block'}")


class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{where}: cannot parse component: {' '.join(tokens[:6])}")
    component = Component(tokens[1], tokens[2], None, None, None)
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            place = tokens[index + 1:index + 6]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                raise InputError(f"{where}: cannot parse the placement of {tokens[1]}")
            try:
                component.x, component.y = int(place[1]), int(place[2])
            except ValueError:
                raise InputError(f"{where}: cannot parse the placement of {tokens[1]}") from None
            component.orient = place[4]
    return component


def read_def(path):
    """Components, and the connections of every net that touches a spare cell."""
    design = scale = None
    components = []
    spare_nets = []
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    section = None
    statement = []
    net_name = None
    net_pins = []
    in_routing = False
    ended = False

    def finish_net():
        nonlocal net_name, net_pins, in_routing
        counted["NETS"] += 1
        if any(instance.startswith("spare_") for instance, _ in net_pins):
            spare_nets.append((net_name, net_pins))
        net_name, net_pins, in_routing = None, [], False

    with open(path) as source:
        for number, line in enumerate(source, 1):

            # The routing of a net is skipped a line at a time, and only a line that ends a statement
            # is split, because the routed DEFs spend most of their lines there.
            if section == "NETS" and in_routing:
                if ";" not in line:
                    continue
                tokens = line.split()
                if ";" not in tokens:
                    raise InputError(f"{path}:{number}: cannot parse net {net_name}")
                cut = tokens.index(";")
                finish_net()
                tokens = tokens[cut + 1:]
                if not tokens:
                    continue
            else:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                tokens = stripped.split()
            where = f"{path}:{number}"

            if section == "NETS":
                if net_name is None and tokens[:2] == ["END", "NETS"]:
                    section = None
                    continue
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if in_routing:
                        if token == ";":
                            finish_net()
                        index += 1
                    elif net_name is None:
                        if token != "-" or index + 1 >= len(tokens):
                            raise InputError(f"{where}: cannot parse the start of a net")
                        net_name = tokens[index + 1]
                        index += 2
                    elif token == "(":
                        # a connection may carry options, as in ( u1 A + SYNTHESIZED )
                        try:
                            close = tokens.index(")", index + 1)
                        except ValueError:
                            close = index
                        if close < index + 3 or "(" in tokens[index + 1:close]:
                            raise InputError(f"{where}: cannot parse a connection of net {net_name}")
                        net_pins.append((tokens[index + 1], tokens[index + 2]))
                        index = close + 1
                    elif token == "+":
                        in_routing = True
                        index += 1
                    elif token == ";":
                        finish_net()
                        index += 1
                    else:
                        raise InputError(f"{where}: cannot parse net {net_name} at {token}")
                continue

            if section == "COMPONENTS":
                if not statement and tokens[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                for token in tokens:
                    if token == ";":
                        components.append(parse_component(statement, where))
                        counted["COMPONENTS"] += 1
                        statement = []
                    else:
                        statement.append(token)
                continue

            if section is not None:
                if tokens[:2] == ["END", section] or section == tokens[0] == "ENDEXT":
                    section = None
                continue

            # statements and sections of the design
            keyword = tokens[0]
            if keyword == "DESIGN" and len(tokens) > 1:
                design = tokens[1]
            elif keyword == "UNITS":
                try:
                    if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                        raise ValueError
                    scale = float(tokens[3])
                except (IndexError, ValueError):
                    raise InputError(f"{where}: cannot parse UNITS") from None
            elif keyword in ("COMPONENTS", "NETS"):
                if scale is None:
                    raise InputError(f"{where}: {keyword} before UNITS")
                try:
                    declared[keyword] = int(tokens[1])
                except (IndexError, ValueError):
                    raise InputError(f"{where}: cannot parse {keyword} count") from None
                section = keyword
            elif keyword in DEF_SECTIONS:
                section = keyword
            elif keyword == "BEGINEXT":
                section = "ENDEXT"
            elif tokens == ["END", "DESIGN"]:
                ended = True
                break

    if not ended or section is not None or statement or net_name is not None:
        raise InputError(f"{path}: ends before END DESIGN")
    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in declared:
            raise InputError(f"{path}: no {keyword} section")
        if counted[keyword] != declared[keyword]:
            raise InputError(f"{path}: {counted[keyword]} {keyword.lower()} read, {declared[keyword]} declared")
    return design, scale, components, spare_nets


def master_kind(master):
    match = ASAP7_MASTER.match(master)
    return FUNCTIONS.get(match.group(1)) if match else None


def area(component, macros):
    macro = macros[component.master]
    return macro.width * macro.height


def outline(component, macro, scale):
    width, height = macro.width, macro.height
    if component.orient in TURNED:
        width, height = height, width
    x0, y0 = component.x / scale, component.y / scale
    return x0, y0, x0 + width, y0 + height


def nearest_two(point, centres, buckets, bucket_size):
    """The two smallest distances from a point to the centres, exact."""
    column, row = int(point[0] // bucket_size), int(point[1] // bucket_size)
    found = []
    for i in (column - 1, column, column + 1):
        for j in (row - 1, row, row + 1):
            for x, y in buckets.get((i, j), ()):
                found.append(math.hypot(x - point[0], y - point[1]))
    found.sort()

    # A centre outside the 3 x 3 buckets stands farther than one bucket, so a second distance within one
    # bucket is exact. Otherwise every centre is measured.
    if len(found) < 2 or found[1] > bucket_size:
        found = sorted(math.hypot(x - point[0], y - point[1]) for x, y in centres)
    found += [math.inf, math.inf]
    return found[0], found[1]


def cluster_problems(members):
    problems = []
    counts = {}
    for component in members:
        kind, index = SPARE_NAME.match(component.name).group(2, 3)
        if kind not in CLUSTER or int(index) >= CLUSTER[kind]:
            problems.append(f"extra {component.name}")
            continue
        counts[kind] = counts.get(kind, 0) + 1
        if master_kind(component.master) != kind:
            problems.append(f"{component.name} has master {component.master}")
        if component.orient is None:
            problems.append(f"{component.name} is not placed")
    missing = [kind for kind, count in CLUSTER.items() if counts.get(kind, 0) < count]
    if missing:
        problems.insert(0, "missing " + " ".join(missing))
    return problems


def untied_inputs(spares, spare_nets, macros, skip=frozenset()):
    """Spare gates and flops whose tied inputs miss their own cluster's TIEHI and TIELO outputs."""
    named = {name: SPARE_NAME.match(name).group(1, 2) for name in spares if SPARE_NAME.match(name)}
    tie_outputs = {}
    for name, (cluster, kind) in named.items():
        if kind in TIES:
            for pin in macros[spares[name].master].outputs:
                tie_outputs.setdefault(cluster, set()).add((name, pin))
    net_of = {}
    for net, pins in spare_nets:
        for pin in pins:
            net_of[pin] = (net, pins)

    untied = []
    for name, (cluster, kind) in sorted(named.items()):
        if kind in TIES or kind not in CLUSTER:
            continue
        own_ties = tie_outputs.get(cluster, set())
        loose = []
        for pin in FLOP_TIED_PINS if kind == "flop" else macros[spares[name].master].inputs:
            if (name, pin) in skip:
                continue
            net, pins = net_of.get((name, pin), ("unconnected", ()))
            if not any(member in own_ties for member in pins):
                loose.append(f"{pin} ({net})")
        if loose:
            untied.append(f"{name} {' '.join(loose)}")
    return untied


def read_patch(path):
    """Spare pins that a change connects, as INSTANCE/PIN NET lines."""
    patch = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            instance, _, pin = words[0].rpartition("/") if len(words) == 2 else ("", "", "")
            if not instance or not pin:
                raise InputError(f"{where}: cannot parse the line, INSTANCE/PIN NET expected")
            if (instance, pin) in patch:
                raise InputError(f"{where}: {words[0]} is listed twice")
            patch[(instance, pin)] = (words[1], where)
    return patch


def pin_nets(spare_nets):
    net_of = {}
    members = {}
    for net, pins in spare_nets:
        members[net] = set(pins)
        for pin in pins:
            net_of[pin] = net
    return net_of, members


def compare_with_base(spares, spare_nets, base_spares, base_nets, patch, macros):
    """Used spares, loose inputs and patch lines that disagree with the layout."""
    net_of, members = pin_nets(spare_nets)
    base_net_of, base_members = pin_nets(base_nets)
    used = {}
    loose = []
    disagree = []
    judged = set()

    # the patch against the layout
    for (instance, pin), (listed, where) in patch.items():
        macro = macros[spares[instance].master] if instance in spares else None
        if macro is None or pin not in macro.inputs + macro.outputs:
            disagree.append(f"{where}: {instance}/{pin} is no pin of a spare cell in the layout")
            judged.add((instance, pin))
        elif net_of.get((instance, pin)) != listed:
            disagree.append(f"{where}: {instance}/{pin} is on {net_of.get((instance, pin), 'no net')}, "
                            f"the patch gives {listed}")
            judged.add((instance, pin))

    for name in sorted(set(spares) & set(base_spares)):
        macro = macros[spares[name].master]

        # inputs off their base nets
        for pin in macro.inputs:
            net, before = net_of.get((name, pin)), base_net_of.get((name, pin))
            if (name, pin) in judged or (net == before and net is not None):
                continue
            judged.add((name, pin))
            if net is None:
                loose.append(f"{name} {pin} (unconnected, {before or 'unconnected'} in the base)")
            elif (name, pin) in patch:
                used.setdefault(name, []).append(f"{pin} {net}")
            else:
                loose.append(f"{name} {pin} ({net}, {before or 'unconnected'} in the base, not in the patch)")

        # outputs with loads they had not in the base
        for pin in macro.outputs:
            net = net_of.get((name, pin))
            before = base_members.get(base_net_of.get((name, pin)), set())
            loads = members.get(net, set()) - before - {(name, pin)}
            if loads:
                used.setdefault(name, []).append(f"{pin} drives {len(loads)} new "
                                                 f"load{'s' if len(loads) > 1 else ''} on {net}")
    return used, loose, disagree, judged


def check(args, macros, design, scale, components, spare_nets, base=None, patch=None):
    unknown = sorted({component.master for component in components if component.master not in macros})
    if unknown:
        raise InputError(f"masters in no LEF: {' '.join(unknown[:5])}" + (" ..." if len(unknown) > 5 else ""))
    report = [f"spare cells of {args.level or design or 'the design'} ({args.def_file})"]
    failures = []
    lost_rows = (0, 0)

    # spares and logic cells
    spares = {}
    clusters = {}
    logic = []
    unplaced_logic = 0
    for component in components:
        klass = macros[component.master].klass
        if component.name.startswith("spare_"):
            spares[component.name] = component
            match = SPARE_NAME.match(component.name)
            clusters.setdefault(int(match.group(1)) if match else None, []).append(component)
        elif klass[0] == "CORE" and klass[1:2] not in (("SPACER",), ("WELLTAP",)):
            if component.orient is None:
                unplaced_logic += 1
            else:
                logic.append(component)
    for component in clusters.pop(None, []):
        failures.append(f"spare cell {component.name} does not follow the name spare_<cluster>_<kind>_<index>")

    # spares by kind
    by_kind = {}
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        kind = match.group(2) if match else "unnamed"
        count, kind_area = by_kind.get(kind, (0, 0.0))
        by_kind[kind] = (count + 1, kind_area + area(component, macros))
    report += ["", f"{'kind':8} {'cells':>5} {'area um2':>9}"]
    for kind in [kind for kind in CLUSTER if kind in by_kind] + sorted(set(by_kind) - set(CLUSTER)):
        count, kind_area = by_kind[kind]
        report.append(f"{kind:8} {count:5d} {kind_area:9.3f}")

    # used spares against the base
    used, judged = {}, frozenset()
    if base is not None:
        base_file, base_components, base_nets = base
        base_spares = {component.name: component for component in base_components
                       if component.name.startswith("spare_")}
        base_clusters = {SPARE_NAME.match(name).group(1) for name in base_spares if SPARE_NAME.match(name)}
        used, loose, disagree, judged = compare_with_base(spares, spare_nets, base_spares, base_nets, patch,
                                                          macros)
        report += ["", f"base: {base_file}, {len(base_clusters)} clusters, {len(base_spares)} spare cells; "
                   f"patch: {args.patch or 'none'}, {len(patch)} pins"]
        if used:
            report += [f"used spares: {len(used)}", f"{'cluster':>7}  {'cell':22} {'master':22} connections"]
            for name in sorted(used, key=lambda name: (int(SPARE_NAME.match(name).group(1)), name)):
                report.append(f"{int(SPARE_NAME.match(name).group(1)):7d}  {name:22} {spares[name].master:22} "
                              + ", ".join(used[name]))
        else:
            report.append("used spares: none")
        for name in sorted(set(base_spares) - set(spares)):
            failures.append(f"{name} of the base is gone")
        for name in sorted(set(spares) - set(base_spares)):
            failures.append(f"{name} is not in the base")
        if len(clusters) < len(base_clusters):
            failures.append(f"cluster count {len(clusters)}, {len(base_clusters)} in the base")
        for line in loose[:LISTED_DETAILS]:
            failures.append(f"loose input: {line}")
        if len(loose) > LISTED_DETAILS:
            failures.append(f"loose inputs on {len(loose) - LISTED_DETAILS} more spare pins")
        failures += [f"patch: {line}" for line in disagree]
    used_kinds = {}
    for name in used:
        cluster, kind, index = SPARE_NAME.match(name).groups()
        used_kinds.setdefault(int(cluster), []).append(f"{kind}_{index}")

    # clusters
    centres = {}
    complete = []
    report += ["", f"{'cluster':>7} {'centre x':>9} {'centre y':>9} {'size um':>13} {'cells':>5}  contents"]
    for cluster in sorted(clusters):
        members = clusters[cluster]
        problems = cluster_problems(members)
        boxes = [outline(component, macros[component.master], scale) for component in members
                 if component.orient is not None]
        if boxes:
            left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
            right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
            centres[cluster] = ((left + right) / 2, (bottom + top) / 2)
            size = f"{right - left:.3f} x {top - bottom:.3f}"
            place = f"{centres[cluster][0]:9.3f} {centres[cluster][1]:9.3f} {size:>13}"
        else:
            place = f"{'-':>9} {'-':>9} {'-':>13}"
        state = "; ".join(problems) if problems else "complete"
        if problems:
            failures.append(f"cluster {cluster}: {state}")
        elif cluster in centres and cluster not in used_kinds:
            complete.append(centres[cluster])
        if cluster in used_kinds:
            used_text = "used " + " ".join(sorted(used_kinds[cluster]))
            state = f"{state}; {used_text}" if problems else f"incomplete, {used_text}"
        report.append(f"{cluster:7d} {place} {len(members):5d}  {state}")

    # ties
    untied = untied_inputs(spares, spare_nets, macros, judged)
    for line in untied[:LISTED_DETAILS]:
        failures.append(f"input not tied to its own cluster's tie cells: {line}")
    if len(untied) > LISTED_DETAILS:
        failures.append(f"inputs not tied to their own cluster's tie cells on {len(untied) - LISTED_DETAILS} "
                        "more spare cells")

    # count, share and pitch
    spare_area = sum(area(component, macros) for component in spares.values())
    logic_area = sum(area(component, macros) for component in logic)
    with_used = f", {len(used_kinds)} with used spares" if base is not None else ""
    report += ["", f"clusters: {len(clusters)}, {len(complete)} complete{with_used}, {args.clusters} required"]
    if len(clusters) != args.clusters:
        failures.insert(0, f"cluster count {len(clusters)}, {args.clusters} required")
    report.append(f"spare cells: {len(spares)}, {spare_area:.3f} um2")
    if logic or spares:
        count_share = 100.0 * len(spares) / (len(logic) + len(spares))
        area_share = 100.0 * spare_area / (logic_area + spare_area) if logic_area + spare_area else 0.0
        report.append(f"share of the level's cells: {count_share:.2f}% of count, {area_share:.2f}% of area "
                      f"({len(logic)} logic cells, {logic_area:.1f} um2)")
    pitches = []
    for cluster, centre in centres.items():
        others = [math.hypot(centre[0] - other[0], centre[1] - other[1])
                  for key, other in centres.items() if key != cluster]
        if others:
            pitches.append(min(others))
    if pitches:
        report.append(f"grid pitch seen: {statistics.median(pitches):.3f} um "
                      "(median distance to the nearest cluster)")
    else:
        report.append("grid pitch seen: none (fewer than two placed clusters)")

    # reach of the complete clusters from every logic cell
    limits = (args.near, args.second)
    bucket_size = max(limits)
    buckets = {}
    for x, y in complete:
        buckets.setdefault((int(x // bucket_size), int(y // bucket_size)), []).append((x, y))
    worst = [(-1.0, None, None), (-1.0, None, None)]
    beyond = [0, 0]
    lost = []
    for component in logic:
        box = outline(component, macros[component.master], scale)
        point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = nearest_two(point, complete, buckets, bucket_size)
        for order in (0, 1):
            if distances[order] > limits[order]:
                beyond[order] += 1
            if distances[order] > worst[order][0]:
                worst[order] = (distances[order], component, point)
        if distances[0] > limits[0] or distances[1] > limits[1]:
            lost.append((component, point, distances))
    for order, label, wanted in ((0, "nearest", "complete cluster"), (1, "second", "second complete cluster")):
        distance, component, point = worst[order]
        if component is None:
            report.append(f"{label} complete cluster: no logic cells")
            continue
        if math.isinf(distance):
            report.append(f"{label} complete cluster: none in the level, limit {limits[order]:g} um")
            worst_text = "none in the level"
        else:
            report.append(f"{label} complete cluster: worst {distance:.3f} um from {component.name} "
                          f"({component.master}, centre {point[0]:.3f} {point[1]:.3f}), "
                          f"limit {limits[order]:g} um")
            worst_text = f"worst {distance:.3f} um from {component.name}"
        if beyond[order]:
            line = f"{beyond[order]} of {len(logic)} logic cells have no {wanted} within {limits[order]:g} um"
            if base is None:
                failures.append(f"{line} ({worst_text})")
            else:
                report.append(line)
    report.append(f"logic cells measured: {len(logic)}")

    # After a change the reach is reported, not judged, since the promise holds for the base release.
    if base is not None:
        report.append(f"reach of the complete clusters: reported, not judged; {len(lost)} logic cells lose the "
                      f"promise of {limits[0]:g} and {limits[1]:g} um")
        if lost:
            report += ["", f"{'logic cell':40} {'master':22} {'centre x':>9} {'centre y':>9} {'nearest':>8} "
                       f"{'second':>8}"]
            first_row = len(report)
            for component, point, distances in sorted(lost, key=lambda item: (-item[2][0], item[0].name)):
                reach = " ".join(f"{distance:8.3f}" if not math.isinf(distance) else f"{'none':>8}"
                                 for distance in distances)
                report.append(f"{component.name:40} {component.master:22} {point[0]:9.3f} {point[1]:9.3f} {reach}")
            lost_rows = (first_row, len(report))
    if unplaced_logic:
        failures.append(f"{unplaced_logic} logic cells are not placed")
    if not logic and not unplaced_logic:
        failures.append("no logic cells in the DEF")

    report.append("")
    report += [f"FAIL {line}" for line in failures]
    report.append("FAIL" if failures else "PASS")
    return report, 1 if failures else 0, lost_rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--clusters", type=int, required=True, help="clusters the level must hold")
    parser.add_argument("--near", type=float, default=20.0, help="um to the nearest complete cluster")
    parser.add_argument("--second", type=float, default=40.0, help="um to the second complete cluster")
    parser.add_argument("--level", help="name in the report, the DEF's design by default")
    parser.add_argument("--base", help="DEF of the same level before a metal-only change")
    parser.add_argument("--patch", help="spare pins the change connects, INSTANCE/PIN NET a line")
    parser.add_argument("-o", dest="report")
    args = parser.parse_args()

    try:
        if args.patch and not args.base:
            raise InputError("--patch needs --base")
        macros = read_lefs(args.lef)
        design, scale, components, spare_nets = read_def(args.def_file)
        base = patch = None
        if args.base:
            _, _, base_components, base_nets = read_def(args.base)
            base = (args.base, base_components, base_nets)
            patch = read_patch(args.patch) if args.patch else {}
        report, status, (first_row, end_row) = check(args, macros, design, scale, components, spare_nets, base,
                                                     patch)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        report, status, first_row, end_row = [f"error: {error}", "FAIL"], 2, 0, 0

    # a long list of cells goes to the report file only
    text = "\n".join(report) + "\n"
    shown = report
    if args.report and end_row - first_row > LISTED_DETAILS:
        shown = (report[:first_row + LISTED_DETAILS]
                 + [f"... {end_row - first_row - LISTED_DETAILS} more in {args.report}"] + report[end_row:])
    sys.stdout.write("\n".join(shown) + "\n")
    if args.report:
        try:
            with open(args.report, "w") as out:
                out.write(text)
        except OSError as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
