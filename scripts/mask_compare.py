#!/usr/bin/env python3
"""Compares the masks of two GDS files of one block, layer by layer, flattened.

Every layer of either file is compared by XOR. The layers named by --frozen must be equal, and a
layer that differs is listed with the area and count of the differences.
"""
import argparse
import sys

import klayout.db as db


def parse_layers(text):
    layers = {}
    for item in text.split(","):
        name, number = item.split("=")
        layer, datatype = number.split("/")
        layers[(int(layer), int(datatype))] = name
    return layers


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
    args = parser.parse_args()

    names = parse_layers(args.names)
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


if __name__ == "__main__":
    sys.exit(main())
