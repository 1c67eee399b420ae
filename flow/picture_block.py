"""Picture of the routed top with the placed cells of each lane drawn in its orientation."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


class PictureError(Exception):
    pass


# DEF orientation as KLayout rotation and mirror about the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}

# fill and frame colour, drawn in this order
STYLES = {
    "decap": (0x8e5bd6, 0x8e5bd6),
    "logic": (0x4caf50, 0x4caf50),
    "register": (0xf0a030, 0xf0a030),
    "clock_cell": (0xff3d8b, 0xff3d8b),
    "macro": (0x3f6fb5, 0x9cc2ff),
    "clock_wire": (0x9a9a40, 0x9a9a40),
    "clock_tree": (0xffff40, 0xffff40),
    "spare": (0xffffff, 0xffffff),
    "lane": (None, 0xd0d0d0),
    "die": (None, 0xffffff),
    "label": (None, 0x000000),
}

# physical cells left out of the picture
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "outputs": set(), "clock_pins": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    macro["clock_pins"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and macros.get(words[1]) is macro:
                    macro = pin = None
    return macros


def statements(lines, start):
    """Yield each statement of a DEF section with the number of its first line."""
    text, first = [], None
    for number, line in enumerate(lines, start):
        if not text and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not text:
            first = number
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield first, " ".join(text)
            text = []
    if text:
        yield first, " ".join(text)


placement_pattern = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
component_pattern = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$")
connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, wires):
    with open(path) as source:
        lines = source.read().split("\n")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", "\n".join(lines[:200]), re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", "\n".join(lines[:200]), re.M)
    if not design or not units:
        raise PictureError(f"{path} gives no DESIGN or UNITS line in its head")
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "DIEAREA") and words[0] not in sections:
            sections[words[0]] = number
        elif len(words) > 1 and words[0] == "END" and words[1] in ("COMPONENTS", "NETS"):
            sections["END " + words[1]] = number
    for key in ("DIEAREA", "COMPONENTS", "END COMPONENTS"):
        if key not in sections:
            raise PictureError(f"{path} has no {key}")

    number, area = next(statements(lines[sections["DIEAREA"]:], sections["DIEAREA"] + 1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) < 2:
        raise PictureError(f"{path}:{number}: cannot parse the die area: {area[:120]}")
    die = db.Box(min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))

    # components
    components = []
    begin, end = sections["COMPONENTS"], sections["END COMPONENTS"]
    header = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", lines[begin])
    if not header:
        raise PictureError(f"{path}:{begin + 1}: cannot parse the COMPONENTS line")
    read = 0
    for number, text in statements(lines[begin + 1:end], begin + 2):
        match = component_pattern.match(text)
        if not match or "-" in (match.group(3) or "").split():
            raise PictureError(f"{path}:{number}: cannot parse component: {text[:120]}")
        name, cell, attributes = match.group(1), match.group(2), match.group(3) or ""
        read += 1
        placement = placement_pattern.search(attributes)
        if placement is None:
            if "UNPLACED" in attributes.split() and not re.search(r"\b(PLACED|FIXED|COVER)\b", attributes):
                continue
            raise PictureError(f"{path}:{number}: cannot parse component: {text[:120]}")
        x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        if orientation not in ORIENTATIONS:
            raise PictureError(f"{path}:{number}: component {name} has orientation {orientation}, which is not handled")
        components.append((name, cell, x, y, orientation))
    if read != int(header.group(1)):
        raise PictureError(f"{path}: {header.group(1)} components declared but {read} read")
    if read != len(components):
        print(f"{path}: {read - len(components)} unplaced components left out")

    # clock nets with their pins, and their routed segments when asked for
    clock_nets = []
    if "NETS" in sections and "END NETS" in sections:
        begin, end = sections["NETS"], sections["END NETS"]
        for number, text in statements(lines[begin + 1:end], begin + 2):
            if "USE CLOCK" not in text:
                continue
            head = text.split(" + ", 1)[0]
            pins = [(instance, pin) for instance, pin in connection_pattern.findall(head) if instance != "PIN"]
            clock_nets.append((pins, net_segments(text) if wires else []))
    return {"design": design.group(1), "units": int(units.group(1)), "die": die,
            "components": components, "clock_nets": clock_nets}


def net_segments(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    layer = previous = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer, previous = tokens[index + 2], None
                index += 3
                continue
        elif routing and token == "NEW":
            layer, previous = tokens[index + 1], None
            index += 2
            continue
        elif routing and token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        elif routing and token == "VIRTUAL":
            previous = None
        elif routing and token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
            index = close + 1
            continue
        index += 1
    return segments


def placement_trans(x, y, orientation, box):
    """Transformation that lands the oriented box's lower left corner on (x, y), as DEF places a cell."""
    rotation, mirror = ORIENTATIONS[orientation]
    turned = db.Trans(rotation, mirror, 0, 0)
    corner = turned * box
    return db.Trans(db.Vector(x - corner.left, y - corner.bottom)) * turned


def classify(macros, name, cell, drivers):
    macro = macros[cell]
    if macro["class"].startswith("BLOCK"):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if cell.startswith("DECAP"):
        return "decap"
    if macro["class"].startswith(PHYSICAL) or cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    if name in drivers:
        return "clock_cell"
    if macro["clock_pins"]:
        return "register"
    return "logic"


def clock_cells(macros, design):
    """Instances that drive a clock net: buffers, inverters and gates of the tree."""
    cells = {component[0]: component[1] for component in design["components"]}
    return {instance for pins, _ in design["clock_nets"] for instance, pin in pins
            if instance in cells and pin in macros[cells[instance]]["outputs"]}


def cell_boxes(macros, design, skip=()):
    drivers = clock_cells(macros, design)
    boxes = {key: [] for key in STYLES}
    scale = design["units"]
    for name, cell, x, y, orientation in design["components"]:
        if cell in skip:
            continue
        kind = classify(macros, name, cell, drivers)
        if kind is None:
            continue
        width, height = (round(value * scale) for value in macros[cell]["size"])
        if ORIENTATIONS[orientation][0] % 2:
            width, height = height, width
        boxes[kind].append(db.Box(x, y, x + width, y + height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and lane LEFs")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    for path in [args.top_def, args.lane_def] + args.lef:
        if not os.path.isfile(path):
            raise PictureError(f"{path} cannot be read")
    macros = read_lefs(args.lef)
    top = read_def(args.top_def, wires=True)
    lane = read_def(args.lane_def, wires=False)
    if top["units"] != lane["units"]:
        raise PictureError(f"{args.top_def} and {args.lane_def} differ in DEF units")
    for design, path in ((top, args.top_def), (lane, args.lane_def)):
        missing = sorted({component[1] for component in design["components"]} - macros.keys())
        if missing:
            raise PictureError(f"no LEF gives the cells of {path}: {', '.join(missing[:5])}")
        sizeless = sorted({component[1] for component in design["components"] if macros[component[1]]["size"] is None})
        if sizeless:
            raise PictureError(f"no SIZE in the LEF of {', '.join(sizeless[:5])}")

    lanes = [component for component in top["components"] if component[1] == lane["design"]]
    if not lanes:
        raise PictureError(f"{args.top_def} places no instance of {lane['design']}")
    lane_names = {component[0] for component in lanes}

    # The top places a lane by its abstract, so a lane layout of another size would be drawn out of place.
    outline = lane["die"]
    size = tuple(round(value * lane["units"]) for value in macros[lane["design"]]["size"])
    if (outline.width(), outline.height()) != size:
        raise PictureError(f"{args.lane_def} outline {outline.width()} x {outline.height()} differs from the "
                           f"LEF size {size[0]} x {size[1]} of {lane['design']}")

    layout = db.Layout()
    layout.dbu = 1.0 / top["units"]
    cell = layout.create_cell(top["design"])
    layers = {key: layout.layer(number, 0) for number, key in enumerate(STYLES, 1)}

    # top cells, the lanes left for their own drawing
    top_boxes = cell_boxes(macros, top, skip={lane["design"]})
    for kind, boxes in top_boxes.items():
        for box in boxes:
            cell.shapes(layers[kind]).insert(box)

    # lane cells in each lane's orientation, named at the lane's outer corner
    lane_boxes = cell_boxes(macros, lane)
    inset = top["die"].width() // 150
    for name, _, x, y, orientation in lanes:
        trans = placement_trans(x, y, orientation, outline)
        for kind, boxes in lane_boxes.items():
            for box in boxes:
                cell.shapes(layers[kind]).insert(box.transformed(trans))
        placed = outline.transformed(trans)
        cell.shapes(layers["lane"]).insert(placed)
        label = db.Text(f"{name} {orientation}", db.Trans(db.Vector(placed.left + inset, placed.top - inset)))
        label.valign = db.VAlign.VAlignTop
        if placed.center().y < top["die"].center().y:
            label.y, label.valign = placed.bottom + inset, db.VAlign.VAlignBottom
        if placed.center().x > top["die"].center().x:
            label.x, label.halign = placed.right - inset, db.HAlign.HAlignRight
        cell.shapes(layers["label"]).insert(label)
        centres = [box.transformed(trans).center() for box in lane_boxes["macro"]]
        centres = ", ".join(f"({point.x * layout.dbu:.1f}, {point.y * layout.dbu:.1f})" for point in centres)
        print(f"{name} {orientation} at ({x * layout.dbu:g}, {y * layout.dbu:g}), lane macros centred at {centres}")

    # The tree's wires are drawn one and a half pixels wide, far wider than on the chip, to stay visible at
    # the README's reduced width. Nets that drive only registers and macros are drawn one pixel wide.
    die = top["die"]
    wire_width = max(1, round(1.6 * die.width() / args.width))
    tree_cells = clock_cells(macros, top) - lane_names
    segments = 0
    for pins, wires in top["clock_nets"]:
        tree = sum(instance in tree_cells for instance, _ in pins) > 1 or any(instance in lane_names for instance, _ in pins)
        width = wire_width if tree else 0
        for _, start, end in wires:
            cell.shapes(layers["clock_tree" if tree else "clock_wire"]).insert(
                db.Path([db.Point(*start), db.Point(*end)], width, width // 2, width // 2))
        segments += len(wires)
    cell.shapes(layers["die"]).insert(die)

    # rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    # Labels take the text colour, while their layer stays black to hide the dot drawn at each anchor.
    view.set_config("text-color", "#ffffff")
    view.set_config("default-font-size", "4")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (key, (fill, frame)) in enumerate(STYLES.items(), 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.name = key
        node.frame_color = frame
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        node.width = 2 if key in ("lane", "die") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = die.width() // 60
    target = die.enlarged(margin, margin)
    height = round(args.width * target.height() / target.width())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, target.to_dtype(layout.dbu), False)

    for level, boxes in (("top", top_boxes), ("lane", lane_boxes)):
        print(f"{level} cells: " + ", ".join(f"{len(boxes[key])} {key}" for key in ("logic", "register", "clock_cell", "spare", "decap", "macro")))
    print(f"top clock wires: {segments} segments")
    print(f"{args.out}: {args.width} x {height} pixels, {os.path.getsize(args.out)} bytes")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        sys.exit(f"error: {error}")
