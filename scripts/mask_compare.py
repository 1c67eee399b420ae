#!/usr/bin/env python3
"""Compares the masks of two GDS files of one block, layer by layer, flattened.

Every layer of either file is compared by XOR. The layers named by --frozen must be equal, and a
layer that differs is listed with the area and count of the differences.
"""
import argparse
import collections
import sys

import klayout.db as db


def parse_layers(text):
    layers = {}
    for item in text.split(","):
        name, number = item.split("=")
        layer, datatype = number.split("/")
        layers[(int(layer), int(datatype))] = name
    return layers


def cell_shapes(path, top):
    # each cell's own shapes by layer, and its instances as (cell, transform, size) triples
    layout = db.Layout()
    layout.read(path)
    if layout.cell(top) is None:
        raise SystemExit("FAIL %s has no cell %s" % (path, top))
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}

    # Vias are written as instances of cells named VIA_*, which count as the placing cell's own shapes.
    vias = {}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            vias[cell.cell_index()] = {keys[index]: db.Region(cell.shapes(index)) for index in keys
                                       if not cell.shapes(index).is_empty()}
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() in vias:
            continue
        layers = collections.defaultdict(db.Region)
        for index in keys:
            if not cell.shapes(index).is_empty():
                layers[keys[index]].insert(cell.shapes(index))
        instances = []
        for instance in cell.each_inst():
            if instance.cell_index in vias:
                for transform in instance.cell_inst.each_cplx_trans():
                    for key, shapes in vias[instance.cell_index].items():
                        layers[key].insert(shapes.transformed(transform))
            else:
                instances.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
        for region in layers.values():
            region.merge()
        cells[cell.name] = (dict(layers), sorted(instances))
    return layout, cells


def flat_regions(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit("FAIL %s has no cell %s" % (path, top))
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return layout.dbu, regions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--names", required=True, help="NAME=LAYER/DATATYPE,...")
    parser.add_argument("--frozen", required=True, help="names of the layers that must not change")
    parser.add_argument("--changes", default="", help="names of the layers that the change may make anew")
    parser.add_argument("--by-cell", action="store_true",
                        help="compare each cell's own shapes and instances, which is far quicker on a large layout")
    args = parser.parse_args()

    names = parse_layers(args.names)
    if args.by_cell:
        return compare_by_cell(args, names)
    frozen = set(args.frozen.split(","))
    allowed = set(filter(None, args.changes.split(",")))
    unknown = (frozen | allowed) - set(names.values())
    if unknown:
        print("FAIL layers without a number: %s" % " ".join(sorted(unknown)))
        return 1
    dbu, base = flat_regions(args.base, args.top)
    changed_dbu, changed = flat_regions(args.changed, args.top)
    if abs(dbu - changed_dbu) > 1e-12:
        print("FAIL the two files have different units")
        return 1

    failed = False
    changed_layers = []
    print("%-10s %-8s %10s %10s %8s %12s" % ("layer", "number", "base", "changed", "xor", "xor um2"))
    for number in sorted(set(base) | set(changed)):
        first = base.get(number, db.Region())
        second = changed.get(number, db.Region())
        difference = first ^ second
        name = names.get(number, "%d/%d" % number)
        area = difference.area() * dbu * dbu
        pieces = difference.count()
        print("%-10s %-8s %10d %10d %8d %12.6f" % (name, "%d/%d" % number, first.count(), second.count(), pieces, area))
        if pieces:
            changed_layers.append(name)
            if name in frozen or (allowed and name not in allowed):
                failed = True
    for name in sorted(frozen):
        number = [key for key, value in names.items() if value == name][0]
        if number not in base:
            print("FAIL frozen layer %s has no shapes in %s" % (name, args.base))
            failed = True
    print("layers changed: %s" % (" ".join(changed_layers) or "none"))
    if failed:
        print("FAIL a layer changed that must not")
        return 1
    print("PASS every frozen layer is equal")
    return 0


def flat_difference(base_layout, changed_layout, name, number, difference):
    # A cell's own shapes may differ where the cells that it places cover them (a via's enclosure inside a
    # pin), so each difference is judged again on the flattened layers around it.
    result = db.Region()
    for piece in difference.each_merged():
        box = piece.bbox().enlarged(100, 100)
        regions = []
        for layout in (base_layout, changed_layout):
            index = layout.find_layer(number[0], number[1])
            if index is None:
                regions.append(db.Region())
                continue
            cell = layout.cell(name)
            region = db.Region(cell.begin_shapes_rec_touching(index, box))
            regions.append(region & db.Region(box))
        result += (regions[0] ^ regions[1]) & db.Region(piece.bbox().enlarged(20, 20))
    result.merge()
    return result


def compare_by_cell(args, names):
    frozen = set(args.frozen.split(","))
    allowed = set(filter(None, args.changes.split(",")))
    unknown = (frozen | allowed) - set(names.values())
    if unknown:
        print("FAIL layers without a number: %s" % " ".join(sorted(unknown)))
        return 1
    base_layout, base = cell_shapes(args.base, args.top)
    changed_layout, changed = cell_shapes(args.changed, args.top)
    dbu = base_layout.dbu
    if abs(dbu - changed_layout.dbu) > 1e-12:
        print("FAIL the two files have different units")
        return 1
    failed = False
    if set(base) != set(changed):
        print("FAIL cells in one file only: %s" % " ".join(sorted(set(base) ^ set(changed))[:10]))
        failed = True
    pieces = collections.Counter()
    area = collections.Counter()
    seen = set()
    for name in sorted(set(base) & set(changed)):
        base_layers, base_instances = base[name]
        layers, instances = changed[name]
        if base_instances != instances:
            print("FAIL cell %s places other instances" % name)
            failed = True
        for number in set(base_layers) | set(layers):
            seen.add(number)
            difference = base_layers.get(number, db.Region()) ^ layers.get(number, db.Region())
            if difference.count():
                difference = flat_difference(base_layout, changed_layout, name, number, difference)
            if difference.count():
                pieces[number] += difference.count()
                area[number] += difference.area() * dbu * dbu
                print("cell %-12s layer %-8s xor %8d pieces %12.6f um2" % (
                    name, names.get(number, "%d/%d" % number), difference.count(), difference.area() * dbu * dbu))
    changed_layers = [names.get(number, "%d/%d" % number) for number in sorted(pieces)]
    for number in sorted(pieces):
        name = names.get(number, "%d/%d" % number)
        if name in frozen or (allowed and name not in allowed):
            failed = True
    for name in sorted(frozen):
        number = [key for key, value in names.items() if value == name][0]
        if number not in seen:
            print("FAIL frozen layer %s has no shapes in %s" % (name, args.base))
            failed = True
    print("cells compared: %d; layers changed: %s" % (len(set(base) & set(changed)), " ".join(changed_layers) or "none"))
    if failed:
        print("FAIL a layer changed that must not, or the cells differ")
        return 1
    print("PASS every frozen layer is equal, and every cell places the same instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
