#!/usr/bin/env python3
# Shares of hold buffers, SLVT cells and the core area in a placed or final DEF.

import argparse
import re
import sys
from pathlib import Path

HOLD_SHARE_LIMIT = 10.0
SLVT_SHARE_LIMIT = 32.0


class ShareError(Exception):
    pass


def read_lef(paths):
    """master name -> (width um, height um, kind), kind one of cell, tap, filler, block."""
    masters = {}
    for path in paths:
        name, size, klass = None, None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, size, klass = words[1], None, None
            elif name and words[0] == "CLASS":
                klass = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    raise ShareError(f"{path}: macro {name} has no size")
                if klass and klass.startswith("BLOCK"):
                    kind = "block"
                elif "WELLTAP" in (klass or "") or name.startswith("TAPCELL"):
                    kind = "tap"
                elif "SPACER" in (klass or "") or re.match(r"^(FILLER|DECAP)", name):
                    kind = "filler"
                else:
                    kind = "cell"
                masters[name] = (size[0], size[1], kind)
                name = None
    if not masters:
        raise ShareError("no macros in the LEF files")
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ShareError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise ShareError(f"{path}: no rows")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ShareError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise ShareError(f"{path}: unparsed component: {statement[:60]}")
        components.append((match.group(1), match.group(2)))
    if len(components) != int(section.group(1)):
        raise ShareError(f"{path}: {len(components)} components, {section.group(1)} declared")
    return scale, rows, components


def core_area(rows, masters, scale):
    """Bounding box of the rows, as the placer takes the core."""
    height = min(size[1] for size in masters.values() if size[2] in ("cell", "tap"))
    left = min(int(row[0]) for row in rows) / scale
    bottom = min(int(row[1]) for row in rows) / scale
    right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale
    top = max(int(row[1]) for row in rows) / scale + height
    return (right - left) * (top - bottom)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-pattern", default=r"^hold\d+$", help="names the hold repair gives its buffers")
    parser.add_argument("--slvt-pattern", default=r"_SL$")
    parser.add_argument("--spare-pattern", default=r"^spare_", help="names of the spare cells")
    parser.add_argument("--utilization", type=float, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of the target")
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        scale, rows, components = read_def(args.def_file)
        unknown = sorted({master for _, master in components if master not in masters})
        if unknown:
            raise ShareError(f"masters with no LEF: {' '.join(unknown[:5])}")
    except (ShareError, OSError, ValueError) as error:
        print(f"FAIL cell shares: {error}")
        return 1

    area = {"cell": 0.0, "tap": 0.0, "filler": 0.0, "block": 0.0}
    cells = hold_cells = slvt_cells = spare_cells = 0
    hold_area = spare_area = 0.0
    for name, master in components:
        width, height, kind = masters[master]
        area[kind] += width * height
        if kind != "cell":
            continue
        cells += 1
        if re.search(args.hold_pattern, name):
            hold_cells += 1
            hold_area += width * height
        if re.search(args.slvt_pattern, master):
            slvt_cells += 1
        if re.search(args.spare_pattern, name):
            spare_cells += 1
            spare_area += width * height
    if cells == 0:
        print("FAIL cell shares: no standard cells in the DEF")
        return 1

    failures = 0
    hold_share = 100.0 * hold_area / area["cell"]
    line = (f"hold buffers: {hold_cells} cells, {hold_area:.1f} um2, {hold_share:.2f}% of {area['cell']:.1f} um2 "
            f"of cells (limit {HOLD_SHARE_LIMIT:g}%)")
    if hold_share >= HOLD_SHARE_LIMIT:
        failures += 1
        print(f"FAIL {line}")
    else:
        print(f"pass {line}" + ("; none found, so no hold repair has run on this layout" if hold_cells == 0 else ""))

    slvt_share = 100.0 * slvt_cells / cells
    line = f"SLVT cells: {slvt_cells} of {cells}, {slvt_share:.2f}% (limit {SLVT_SHARE_LIMIT:g}%)"
    if slvt_share > SLVT_SHARE_LIMIT:
        failures += 1
        print(f"FAIL {line}")
    else:
        print(f"pass {line}")

    if args.utilization is None:
        return 1 if failures else 0
    core = core_area(rows, masters, scale)
    used = area["cell"] + area["tap"] + area["block"]
    utilization = 100.0 * used / core
    line = (f"utilization: {used:.1f} um2 of cells, taps and macros over a core of {core:.1f} um2, "
            f"{utilization:.2f}%")
    if abs(utilization - args.utilization) > args.tolerance:
        failures += 1
        print(f"FAIL {line} (target {args.utilization:g} +/- {args.tolerance:g})")
    else:
        print(f"pass {line} (target {args.utilization:g} +/- {args.tolerance:g})")
    print(f"spares: {spare_cells} cells, {spare_area:.1f} um2; utilization without them "
          f"{100.0 * (used - spare_area) / core:.2f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
