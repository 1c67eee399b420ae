#!/usr/bin/env python3
"""First-cycle supply droop of one level, from its decap cells and its sign-off power."""

# The charge of a whole cycle is taken from the decap cells alone, with no help from the cells' own
# capacitance, the grid or the package, so the droop is overstated. The cells' own capacitance is
# shown as a second figure, from the INVx1 row of the capacitance table. The power is the workload's
# average, and a busier cycle than the average draws more.

import argparse
import json
import math
import os
import re
import sys

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
REFERENCE_CELL = "INVx1_ASAP7_75t_"
# the flow inserts the plain decaps, not the DECAPx2b variant
INSERTED = re.compile(r"DECAPx\d+_ASAP7_75t_[RL]$")
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("LEF %s is missing" % path)
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not macros:
        fail("no MACRO in the LEFs given")
    return macros


def read_def(path):
    if not os.path.isfile(path):
        fail("DEF %s is missing" % path)
    design = None
    units = None
    declared = None
    masters = {}
    fills = {}
    inside = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                    try:
                        declared = int(words[1])
                    except (IndexError, ValueError):
                        fail("can't read '%s' in %s" % (line.strip(), path))
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-":
                statement = []
            statement += words
            if statement and statement[-1].endswith(";"):
                if len(statement) < 3 or statement[0] != "-":
                    fail("can't read component '%s' in %s" % (" ".join(statement), path))
                master = statement[2]
                masters[master] = masters.get(master, 0) + 1
                if master.startswith("FILLER"):
                    fills.setdefault(fill_place(statement, path), []).append(master)
                statement = []
    if design is None or declared is None or units is None:
        fail("no DESIGN, UNITS or COMPONENTS section in %s" % path)
    if sum(masters.values()) != declared:
        fail("%s declares %d components and lists %d" % (path, declared, sum(masters.values())))
    return design, units, masters, fills


def fill_place(statement, path):
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED") and len(statement) > index + 3:
            try:
                return int(statement[index + 2]), int(statement[index + 3])
            except ValueError:
                break
    fail("no placement of %s in %s" % (statement[1], path))


# Fill cells that abut in a row make one gap, and each gap is packed with the decap masters of the
# table for the most capacitance (a knapsack over placement sites).
def pack_fill(fills, lefs, units, caps):
    widths = {}
    for master in set(master for masters in fills.values() for master in masters):
        if not lefs[master]["size"]:
            fail("LEF gives no SIZE of %s" % master)
        widths[master] = round(lefs[master]["size"][0] * units)
    decaps = [(round(lefs[cell]["size"][0] * units), caps[cell]["cap_ff"], cell)
              for cell in caps if INSERTED.match(cell) and caps[cell]["cap_ff"] and cell in lefs]
    if not decaps:
        fail("no decap master of the capacitance table is in the LEFs given")
    site = 0
    for width in list(widths.values()) + [width for width, _, _ in decaps]:
        site = math.gcd(site, width)
    gaps = {}
    by_row = {}
    for (x, y), masters in fills.items():
        for master in masters:
            by_row.setdefault(y, []).append((x, widths[master]))
    for cells in by_row.values():
        cells.sort()
        start, end = cells[0][0], cells[0][0]
        for x, width in cells:
            if x != end:
                gaps[(end - start) // site] = gaps.get((end - start) // site, 0) + 1
                start = x
            end = x + width
        gaps[(end - start) // site] = gaps.get((end - start) // site, 0) + 1
    longest = max(gaps) if gaps else 0
    best = [(0.0, ())] * (longest + 1)
    for length in range(1, longest + 1):
        best[length] = best[length - 1]
        for width, cap_ff, cell in decaps:
            sites = width // site
            if sites <= length and best[length - sites][0] + cap_ff > best[length][0]:
                best[length] = (best[length - sites][0] + cap_ff, best[length - sites][1] + (cell,))
    cap_pf = 0.0
    counts = {}
    for length, count in gaps.items():
        cap_pf += count * best[length][0] * 1e-3
        for cell in best[length][1]:
            counts[cell] = counts.get(cell, 0) + count
    return cap_pf, counts, sum(gaps.values())


def read_caps(path):
    if not os.path.isfile(path):
        fail("capacitance table %s is missing" % path)
    columns = None
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            if columns is None:
                columns = line.split()
                for needed in ("cell", "area_um2", "cap_ff"):
                    if needed not in columns:
                        fail("no column %s in %s" % (needed, path))
                continue
            words = line.split(None, len(columns) - 1)
            row = dict(zip(columns, words))
            try:
                area = float(row["area_um2"])
                cap = None if row["cap_ff"] == "-" else float(row["cap_ff"])
            except (KeyError, ValueError):
                fail("can't read '%s' in %s" % (line.strip(), path))
            if cap is not None and cap <= 0:
                fail("capacitance not positive in '%s' in %s" % (line.strip(), path))
            rows[row["cell"]] = {"area_um2": area, "cap_ff": cap}
    if not rows:
        fail("no rows in %s" % path)
    return rows


def read_report(path):
    if not os.path.isfile(path):
        fail("report %s is missing" % path)
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except ValueError as error:
        fail("can't read %s: %s" % (path, error))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail("no figures in %s" % path)
    values = {}
    for name in POWER_FIGURES:
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail("figure %s is missing from %s" % (name, path))
        values[name] = float(value)
    values["period_clk_ns"] = figures.get("period_clk_ns")
    if not report.get("top"):
        fail("%s names no top module" % path)
    return report["top"], values


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def droop_row(label, charge_pc, cap_pf, vdd, budget):
    volts = charge_pc / cap_pf
    verdict = "within" if volts <= budget * vdd else "over"
    return [label, "%.2f" % charge_pc, "%.3f" % cap_pf, "%.0f" % (volts * 1e3), "%.1f" % (100 * volts / vdd), verdict]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], required=True, help="cell and macro LEF")
    parser.add_argument("--caps", required=True, help="table of decap_cap.py")
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--block-report", action="append", default=[],
                        help="report.json of a hardened block placed in the level, whose power is taken off")
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--freq-ghz", type=float, required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--budget-pct", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if os.path.exists(args.output):
        os.remove(args.output)
    if args.vdd <= 0 or args.freq_ghz <= 0 or not 0 < args.budget_pct < 100:
        fail("--vdd, --freq-ghz and --budget-pct must be positive, the budget under 100")

    lefs = read_lefs(args.lef)
    caps = read_caps(args.caps)
    design, units, masters, fills = read_def(args.def_file)
    report_top, power = read_report(args.report)
    if report_top != design:
        fail("the report is of %s, the DEF of %s" % (report_top, design))
    for master in masters:
        if master not in lefs:
            fail("master %s of the DEF is in no LEF given" % master)

    # power terms, in mW
    logic_mw = power["clock_power_mw"] + power["sequential_power_mw"] + power["combinational_power_mw"]
    rest_mw = power["power_mw"] - power["macro_power_mw"] - logic_mw
    if not -1e-3 <= rest_mw <= 0.01 * power["power_mw"]:
        fail("clock, sequential, combinational and macro power leave %.3f mW of power_mw unexplained" % rest_mw)
    liberty_mw = power["internal_power_mw"] + power["switching_power_mw"] + power["leakage_power_mw"]
    sram_liberty_mw = liberty_mw - logic_mw
    if sram_liberty_mw < -1e-3:
        fail("internal, switching and leakage power (%.3f mW) fall short of the own cells' %.3f mW"
             % (liberty_mw, logic_mw))
    blocks = []
    for path in args.block_report:
        block, block_power = read_report(path)
        count = masters.get(block, 0)
        if count == 0:
            fail("block %s of %s is not placed in %s" % (block, path, args.def_file))
        blocks.append((block, count, block_power["power_mw"]))
    blocks_mw = sum(count * block_mw for _, count, block_mw in blocks)
    sram_stated_mw = power["macro_power_mw"] - sram_liberty_mw - blocks_mw
    if sram_stated_mw < -1e-3:
        fail("the blocks' %.3f mW exceed the macro power that the SRAMs' Liberty views leave (%.3f mW)"
             % (blocks_mw, power["macro_power_mw"] - sram_liberty_mw))

    # switched charge per cycle
    frequency = args.freq_ghz * 1e9
    to_pc = 1e-3 / (args.vdd * frequency) * 1e12
    all_dynamic_mw = power["power_mw"] - power["leakage_power_mw"] - blocks_mw
    logic_pc = logic_mw * to_pc
    all_pc = all_dynamic_mw * to_pc

    # decap cells of the DEF
    decap_rows = []
    decap_pf = 0.0
    decap_area = 0.0
    for master in sorted(masters):
        if not master.startswith("DECAP"):
            continue
        if master not in caps or caps[master]["cap_ff"] is None:
            fail("no capacitance of %s in %s" % (master, args.caps))
        count = masters[master]
        cap_pf = count * caps[master]["cap_ff"] * 1e-3
        area = count * caps[master]["area_um2"]
        decap_pf += cap_pf
        decap_area += area
        decap_rows.append([master, count, "%.3f" % caps[master]["cap_ff"], "%.3f" % cap_pf, "%.1f" % area])
    if not decap_rows:
        fail("no decap cell in %s" % args.def_file)

    # the cells' own capacitance, each logic cell taken as INVx1 of its threshold voltage
    logic_count = 0
    logic_area = 0.0
    own_count_pf = 0.0
    own_area_pf = 0.0
    fill_count = 0
    fill_area = 0.0
    for master, count in masters.items():
        macro = lefs[master]
        if macro["class"] in LOGIC_CLASSES + ("CORE SPACER",) and not macro["size"]:
            fail("LEF gives no SIZE of %s" % master)
        if master.startswith("FILLER"):
            fill_count += count
            fill_area += count * macro["size"][0] * macro["size"][1]
        if macro["class"] not in LOGIC_CLASSES:
            continue
        vt = master[-1] if re.search(r"_ASAP7_75t_[RL]$", master) else "R"
        reference = caps.get(REFERENCE_CELL + vt)
        if not reference or reference["cap_ff"] is None:
            fail("no capacitance of %s%s in %s" % (REFERENCE_CELL, vt, args.caps))
        area = count * macro["size"][0] * macro["size"][1]
        logic_count += count
        logic_area += area
        own_count_pf += count * reference["cap_ff"] * 1e-3
        own_area_pf += area * reference["cap_ff"] / reference["area_um2"] * 1e-3

    # report
    budget = args.budget_pct / 100
    budget_mv = budget * args.vdd * 1e3
    lines = [
        "First-cycle droop of %s: an estimate, not a sign-off figure" % args.level,
        "",
        "DEF %s" % args.def_file,
        "sign-off report %s" % args.report,
        "capacitance table %s" % args.caps,
        "VDD %g V, clock %g GHz, budget %g%% of VDD (%.0f mV)" % (args.vdd, args.freq_ghz, args.budget_pct, budget_mv),
    ]
    period = power["period_clk_ns"]
    if isinstance(period, (int, float)) and period > 0 and abs(1 / period - args.freq_ghz) > 1e-6 * args.freq_ghz:
        lines.append("Note that the report's power was computed with clk at %g ns, not at %g GHz."
                     % (period, args.freq_ghz))

    lines += ["", "Power of the sign-off report (mW, TT):"]
    power_rows = [
        ["own logic cells (clock + sequential + combinational)", "%.3f" % logic_mw],
        ["  of which the clock", "%.3f" % power["clock_power_mw"]],
        ["SRAMs' Liberty views (internal + switching + leakage - own cells)", "%.3f" % sram_liberty_mw],
    ]
    if blocks:
        for block, count, block_mw in blocks:
            power_rows.append(["hardened %s (%d x %.3f)" % (block, count, block_mw), "%.3f" % (count * block_mw)])
        power_rows.append(["SRAMs' stated power (macro - Liberty views - blocks)", "%.3f" % sram_stated_mw])
    else:
        power_rows.append(["SRAMs' stated power (macro - Liberty views)", "%.3f" % sram_stated_mw])
    power_rows += [
        ["leakage of own cells and SRAMs", "%.3f" % power["leakage_power_mw"]],
        ["total", "%.3f" % power["power_mw"]],
    ]
    lines += table(["term", "mW"], power_rows)
    lines += [
        "",
        "The own cells' figure holds their leakage, which the report gives only together with the SRAMs'",
        "(at most %.3f mW, so the logic charge is overstated by at most %.1f%%). The SRAMs' figures come from"
        % (power["leakage_power_mw"], 100 * min(power["leakage_power_mw"], logic_mw) / logic_mw),
        "typical views alone and the stated power is counted as switching, so they are estimates.",
    ]
    if blocks:
        lines.append("The hardened blocks are left out, because their own decaps serve them first.")
    else:
        lines.append("A hardened block placed in the level would count among the SRAMs here (see --block-report).")

    lines += ["", "Switched charge per cycle, Q = P / (VDD x f):"]
    lines += table(["case", "P_mW", "Q_pC"], [
        ["logic (own cells)", "%.3f" % logic_mw, "%.2f" % logic_pc],
        ["logic and SRAMs (total - leakage%s)" % (" - blocks" if blocks else ""), "%.3f" % all_dynamic_mw,
         "%.2f" % all_pc],
    ])

    lines += ["", "Decap cells of the DEF:"]
    lines += table(["master", "count", "cap_ff", "cap_pF", "area_um2"],
                   decap_rows + [["total", sum(masters[row[0]] for row in decap_rows), "", "%.3f" % decap_pf,
                                  "%.1f" % decap_area]])

    own_label = "%d logic cells, %.0f um2" % (logic_count, logic_area)
    lines += ["", "Droop, dV = Q / C:"]
    lines += table(["case", "Q_pC", "C_pF", "dV_mV", "pct_VDD", "budget"], [
        droop_row("logic, decaps alone", logic_pc, decap_pf, args.vdd, budget),
        droop_row("logic, decaps and cells' own, count x INVx1", logic_pc, decap_pf + own_count_pf, args.vdd, budget),
        droop_row("logic, decaps and cells' own, area x INVx1 density", logic_pc, decap_pf + own_area_pf, args.vdd,
                  budget),
        droop_row("logic and SRAMs, decaps alone", all_pc, decap_pf, args.vdd, budget),
        droop_row("logic and SRAMs, decaps and cells' own, count x INVx1", all_pc, decap_pf + own_count_pf, args.vdd,
                  budget),
    ])
    lines += [
        "",
        "The cells' own capacitance (%s) is %.2f pF counted as INVx1 cells with the input at VSS"
        % (own_label, own_count_pf),
        "and %.2f pF scaled by INVx1's capacitance per area. Both are rough, because the count undercounts"
        % own_area_pf,
        "larger cells and the switching cells hold less. A droop above VDD only shows how far the decaps fall short.",
    ]

    # decap needed for the budget, by master
    need_logic_pf = logic_pc / (budget * args.vdd)
    need_all_pf = all_pc / (budget * args.vdd)
    lines += [
        "",
        "The budget needs %.1f pF of decap for the logic (%.1f pF beside the cells' own, count x INVx1) and"
        % (need_logic_pf, max(need_logic_pf - own_count_pf, 0)),
        "%.1f pF for the logic and SRAMs. In cells of one master:" % need_all_pf,
    ]
    sizing_rows = []
    decap_masters = sorted((cell for cell in caps if INSERTED.match(cell) and caps[cell]["cap_ff"]),
                           key=lambda cell: caps[cell]["cap_ff"] / caps[cell]["area_um2"], reverse=True)
    for master in decap_masters:
        cap_ff = caps[master]["cap_ff"]
        area = caps[master]["area_um2"]
        row = [master, "%.2f" % (cap_ff / area)]
        for need_pf in (need_logic_pf, max(need_logic_pf - own_count_pf, 0), need_all_pf):
            count = -(-need_pf * 1e3 // cap_ff)
            row += ["%d" % count, "%.0f" % (count * area)]
        sizing_rows.append(row)
    lines += table(["master", "fF_per_um2", "logic", "um2", "logic_less_own", "um2", "logic_and_SRAMs", "um2"],
                   sizing_rows)
    # the fill gaps of the DEF, packed with decaps
    fill_pf, fill_cells, gap_count = pack_fill(fills, lefs, units, caps)
    fill_decap_area = sum(count * caps[cell]["area_um2"] for cell, count in fill_cells.items())
    lines += [
        "",
        "The DEF holds %d fill cells (%.0f um2) in %d gaps. Packed with decaps for the most capacitance,"
        % (fill_count, fill_area, gap_count),
        "the gaps take %.1f pF in %.0f um2:" % (fill_pf, fill_decap_area),
    ]
    lines += table(["master", "count", "cap_pF", "area_um2"], [
        [cell, fill_cells[cell], "%.3f" % (fill_cells[cell] * caps[cell]["cap_ff"] * 1e-3),
         "%.0f" % (fill_cells[cell] * caps[cell]["area_um2"])]
        for cell in sorted(fill_cells, key=lambda cell: -fill_cells[cell] * caps[cell]["cap_ff"])])
    lines += ["", "Droop with these beside the decaps already placed:"]
    lines += table(["case", "Q_pC", "C_pF", "dV_mV", "pct_VDD", "budget"], [
        droop_row("logic, decaps alone", logic_pc, decap_pf + fill_pf, args.vdd, budget),
        droop_row("logic, decaps and cells' own, count x INVx1", logic_pc, decap_pf + fill_pf + own_count_pf,
                  args.vdd, budget),
        droop_row("logic, decaps and cells' own, area x INVx1 density", logic_pc, decap_pf + fill_pf + own_area_pf,
                  args.vdd, budget),
    ])

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("error: %s" % error, file=sys.stderr)
        sys.exit(2)
