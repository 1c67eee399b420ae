"""Stream a routed DEF to GDS with the cells' own layouts as instances."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    # The reader takes relative LEF paths from the DEF's folder, and makes an empty stand-in for a macro
    # that no LEF gives, so every path is made absolute and must exist.
    for path in args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"{path} cannot be read")
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.gds = [os.path.abspath(path) for path in args.gds]

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # A macro that no LEF gives is placed from an empty stand-in, which lands in the wrong place under
    # any orientation but R0.
    errors = 0
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    with open(args.def_file) as text:
        components = text.read().split("\nCOMPONENTS", 1)[-1].split("\nEND COMPONENTS", 1)[0]
    for name in sorted(set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M)) - macros):
        print(f"error: no LEF gives cell {name}")
        errors += 1

    # The DEF reader draws each cell from its LEF. Those abstracts are cleared so that the cell
    # layouts read next take their place; vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # A hardened block's GDS holds vias of its own DEF, which may share a name with one of this DEF's
    # but not its shapes. The reader would add both into one cell, so this DEF's via is renamed first.
    renamed = {}
    for gds in args.gds:
        scan = db.Layout()
        scan.read(gds)
        for cell in layout.each_cell():
            other = scan.cell(cell.name)
            if not cell.name.startswith("VIA") or other is None:
                continue
            for index in layout.layer_indexes():
                other_index = scan.find_layer(layout.get_info(index))
                theirs = db.Region(other.shapes(other_index)) if other_index is not None else db.Region()
                if not (db.Region(cell.shapes(index)) ^ theirs).is_empty():
                    renamed[cell.name] = f"{args.top}_{cell.name}"
                    cell.name = renamed[cell.name]
                    break
    if renamed:
        print(f"{len(renamed)} vias renamed after {args.top}: {', '.join(sorted(renamed))}")
    for gds in args.gds:
        layout.read(gds)

    # keep only what the top uses
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    allowed = re.compile(args.empty) if args.empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed in {args.top}")
            errors += 1

    # A via that the reader can't find in the LEFs is dropped with only a warning, so every via that
    # the DEF's wiring names must have come in as a cell.
    keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
    with open(args.def_file) as text:
        used = set(re.findall(r"\)\s+([A-Za-z]\w*)", text.read())) - keywords
    for name in sorted(used):
        if not result.has_cell(renamed.get(f"VIA_{name}", f"VIA_{name}")):
            print(f"error: via {name} of the DEF is missing")
            errors += 1

    instances = sum(1 for _ in result_top.each_inst())
    print(f"{args.top}: {instances} instances, {result.cells()} cells")
    if errors:
        sys.exit(f"{errors} errors, {args.out} not written")
    result.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
