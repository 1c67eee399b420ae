#!/usr/bin/env python3
"""Capacitance between VDD and VSS of the ASAP7 decap cells, simulated in ngspice from the kit's netlists."""

import argparse
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

VTS = {"R": "RVT", "L": "LVT"}
FILL_CELLS = ("FILLER", "FILLERxp5")
REFERENCE_CELL = "INVx1"
RAMP_CELL = "DECAPx10"
RAMP_STEP = 0.02
RAMP_TIME = 1e-9
RAMP_LIMIT = 0.02
SPREAD_LIMIT = 0.02
THREADS = 4


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def find_netlist(kit, vt, suffix):
    pattern = re.compile(r"asap7sc7p5t_\w+_%s\.%s$" % (vt, suffix))
    found = []
    for folder, _, files in os.walk(kit):
        found += [os.path.join(folder, name) for name in files if pattern.match(name)]
    if len(found) != 1:
        fail("%s %s netlists of the %sVT cells under %s (need exactly one)"
             % ("no" if not found else len(found), suffix, vt, kit))
    return found[0]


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
    return macros


# subcircuits of a netlist, as logical lines with continuations joined
def read_subckts(path):
    subckts = {}
    name = None
    with open(path) as netlist:
        for raw in netlist:
            line = raw.rstrip("\n")
            words = line.split()
            if not words:
                continue
            keyword = words[0].lower()
            if keyword == ".subckt":
                name = words[1]
                subckts[name] = {"ports": words[2:], "lines": []}
            elif keyword == ".ends":
                name = None
            elif name is None or line.startswith("*"):
                continue
            elif line.startswith("+") and subckts[name]["lines"]:
                subckts[name]["lines"][-1] += " " + line[1:].strip()
            else:
                subckts[name]["lines"].append(line.strip())
    if not subckts:
        fail("no subcircuit in %s" % path)
    return subckts


def device_count(subckts, name):
    count = 0
    for line in subckts[name]["lines"]:
        if line[0] in "Mm":
            count += 1
        elif line[0] in "Xx":
            count += device_count(subckts, instance_master(line))
    return count


def instance_master(line):
    words = [word for word in line.split("$")[0].split() if "=" not in word]
    return words[-1]


# The BSIM-CMG model is an OSDI device, so its instances must start with N, and it has no W
# parameter (the kit's netlists give W beside NFIN). Both are changed in the copy only.
def subckt_text(subckts, name, written=None):
    written = set() if written is None else written
    if name in written:
        return []
    if name not in subckts:
        fail("subcircuit %s is missing from the netlist" % name)
    written.add(name)
    text = []
    body = []
    for line in subckts[name]["lines"]:
        if line[0] in "Mm":
            line = re.sub(r"\s[Ww]=\S+", "", "N" + line)
        elif line[0] in "Xx":
            text += subckt_text(subckts, instance_master(line), written)
        body.append(line)
    return text + [".subckt %s %s" % (name, " ".join(subckts[name]["ports"]))] + body + [".ends", ""]


def port_nodes(ports, cell):
    nodes = []
    for port in ports:
        upper = port.upper()
        if upper == "VDD":
            nodes.append("vdd")
        elif upper in ("VSS", "A"):
            nodes.append("0")
        elif upper == "Y":
            nodes.append("out")
        else:
            fail("%s has port %s, which the testbench does not connect" % (cell, port))
    return nodes


def deck_header(title, models, temp, subckts, cell):
    return [title, ".include %s" % models, ".temp %g" % temp, ""] + subckt_text(subckts, cell)


def ac_deck(title, models, temp, vdd, subckts, cell):
    lines = deck_header(title, models, temp, subckts, cell)
    lines += [
        "vsupply vdd 0 dc %g ac 1" % vdd,
        "x1 %s %s" % (" ".join(port_nodes(subckts[cell]["ports"], cell)), cell),
        "",
        ".control",
        "op",
        "let leak = -i(vsupply)",
        "echo leak $&leak",
        "ac lin 1 1 1",
        "let g = real(-i(vsupply))",
        "echo g0 $&g",
        "ac dec 2 10meg 1g",
        "let f = real(frequency)",
        "let yr = real(-i(vsupply))",
        "let yi = imag(-i(vsupply))",
        "echo f $&f",
        "echo yr $&yr",
        "echo yi $&yi",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


# Ramp up and back down through VDD at the same rate, so the leakage current cancels in the difference.
def ramp_deck(title, models, temp, vdd, subckts, cell):
    low, high = vdd - RAMP_STEP, vdd + RAMP_STEP
    hold = 0.2e-9
    up_end = hold + RAMP_TIME
    down_start = up_end + hold
    down_end = down_start + RAMP_TIME
    points = [(0, low), (hold, low), (up_end, high), (down_start, high), (down_end, low), (down_end + hold, low)]
    lines = deck_header(title, models, temp, subckts, cell)
    lines += [
        "vsupply vdd 0 pwl(%s)" % " ".join("%g %g" % point for point in points),
        "x1 %s %s" % (" ".join(port_nodes(subckts[cell]["ports"], cell)), cell),
        "",
        ".control",
        "tran 1p %g 0 1p" % (down_end + hold),
        "meas tran iup find i(vsupply) at=%g" % (hold + RAMP_TIME / 2),
        "meas tran idown find i(vsupply) at=%g" % (down_start + RAMP_TIME / 2),
        "let c = (idown - iup) / (2 * %g)" % (2 * RAMP_STEP / RAMP_TIME),
        "echo ramp $&c",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


def run_deck(work, name, text):
    deck = os.path.join(work, name + ".sp")
    log = os.path.join(work, name + ".log")
    with open(deck, "w") as out:
        out.write(text)
    with open(log, "w") as out:
        try:
            status = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=work, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=120).returncode
        except subprocess.TimeoutExpired:
            fail("ngspice ran over 120 s on %s" % deck)
    if status != 0:
        fail("ngspice exited %d on %s (see %s)" % (status, deck, log))
    values = {}
    with open(log) as text_log:
        for line in text_log:
            words = line.replace('"', "").split()
            if len(words) >= 2 and words[0] in ("leak", "g0", "f", "yr", "yi", "ramp"):
                try:
                    values[words[0]] = [float(word) for word in words[1:]]
                except ValueError:
                    fail("can't read '%s' in %s" % (line.strip(), log))
    return values, log


def ac_figures(values, log):
    for key in ("leak", "g0", "f", "yr", "yi"):
        if key not in values:
            fail("no '%s' line in %s" % (key, log))
    frequencies, real, imag = values["f"], values["yr"], values["yi"]
    if not frequencies or not len(frequencies) == len(real) == len(imag):
        fail("AC results of unequal length in %s" % log)
    caps = [y / (2 * math.pi * f) for f, y in zip(frequencies, imag)]
    if min(caps) <= 0:
        fail("capacitance not positive in %s" % log)
    spread = (max(caps) - min(caps)) / statistics.mean(caps)
    if spread > SPREAD_LIMIT:
        fail("capacitance varies by %.1f%% from %g to %g Hz in %s"
             % (100 * spread, frequencies[0], frequencies[-1], log))

    # series resistance at the highest frequency, with the leakage conductance taken off first
    series = 1 / complex(real[-1] - values["g0"][0], imag[-1])
    return {"cap_ff": statistics.mean(caps) * 1e15, "esr_ohm": series.real, "leak_na": values["leak"][0] * 1e9}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", required=True, help="table to write")
    parser.add_argument("--lef", action="append", default=[], required=True, help="cell LEF, for the widths")
    parser.add_argument("--work", help="folder for the decks and logs (default: spice/ beside the table)")
    parser.add_argument("--corner", default="TT", choices=("TT", "FF", "SS"))
    parser.add_argument("--temp", type=float, default=25.0)
    parser.add_argument("--vdd", type=float, default=0.7)
    args = parser.parse_args()
    started = time.time()
    if os.path.exists(args.output):
        os.remove(args.output)

    # kit, models and simulator
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
    if not os.path.isdir(kit):
        fail("no ASAP7 kit at %s (PDK_ROOT)" % kit)
    models = os.path.join(kit, "models", "ngspice", "7nm_%s.pm" % args.corner)
    osdi = os.path.join(kit, "models", "osdi", "bsimcmg.osdi")
    for path in (models, osdi):
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    if not shutil.which("ngspice"):
        fail("ngspice is not on PATH")
    banner = subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout
    version = re.search(r"ngspice-\S+", banner)
    version = version.group(0) if version else "ngspice of unknown version"
    lefs = read_lefs(args.lef)

    work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.output)), "spice")
    os.makedirs(work, exist_ok=True)
    # one thread for each ngspice, which otherwise starts two for the OSDI devices
    with open(os.path.join(work, ".spiceinit"), "w") as init:
        init.write("set num_threads=1\nosdi %s\n" % osdi)

    # decks: every decap of the layout netlist, its schematic twin, the fill cells and INVx1
    jobs = []
    rows = []
    layout_sources = []
    schematic_sources = []
    conditions = "VDD = %g V, %s, %g C" % (args.vdd, args.corner, args.temp)
    for vt, vt_name in VTS.items():
        layout_path = find_netlist(kit, vt, "sp")
        schematic_path = find_netlist(kit, vt, "cdl")
        layout_sources.append(os.path.basename(layout_path))
        schematic_sources.append(os.path.basename(schematic_path))
        layout = read_subckts(layout_path)
        schematic = read_subckts(schematic_path)
        suffix = "_ASAP7_75t_%s" % vt
        decaps = sorted((name for name in layout if re.match(r"DECAPx\w+%s$" % suffix, name)),
                        key=lambda name: (int(re.match(r"DECAPx(\d+)", name).group(1)), name))
        if not decaps:
            fail("no DECAP subcircuit in %s" % layout_path)
        for cell in decaps + [REFERENCE_CELL + suffix] + [fill + suffix for fill in FILL_CELLS]:
            if cell not in lefs or not lefs[cell]["size"]:
                fail("%s is in no LEF given" % cell)
            width, height = lefs[cell]["size"]
            row = {"cell": cell, "vt": vt_name, "width_um": width, "area_um2": width * height}
            rows.append(row)
            if cell.startswith("FILLER"):
                found = [netlist for netlist in (layout, schematic) if cell in netlist]
                if not found or all(device_count(netlist, cell) == 0 for netlist in found):
                    row["note"] = "no devices (no subcircuit in the kit's netlists)" if not found else "no devices"
                    continue
            if cell not in layout or cell not in schematic:
                fail("%s is missing from %s or %s" % (cell, layout_path, schematic_path))
            if device_count(layout, cell) == 0:
                fail("%s has no devices in %s" % (cell, layout_path))
            row["note"] = "input tied to VSS" if cell.startswith(REFERENCE_CELL) else ""
            jobs.append((row, "cap_ff", cell, ac_deck("%s layout netlist, %s" % (cell, conditions),
                                                      models, args.temp, args.vdd, layout, cell)))
            jobs.append((row, "schematic_ff", cell + "_schematic",
                         ac_deck("%s schematic netlist, %s" % (cell, conditions),
                                 models, args.temp, args.vdd, schematic, cell)))
            if cell == RAMP_CELL + "_ASAP7_75t_R":
                jobs.append((row, "ramp_ff", cell + "_ramp",
                             ramp_deck("%s layout netlist, ramp of %g V in %g ns through %s"
                                       % (cell, 2 * RAMP_STEP, RAMP_TIME * 1e9, conditions),
                                       models, args.temp, args.vdd, layout, cell)))

    # simulations
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda job: run_deck(work, job[2], job[3]), jobs))
    ramp = None
    for (row, key, name, _), (values, log) in zip(jobs, results):
        if key == "ramp_ff":
            if "ramp" not in values or len(values["ramp"]) != 1:
                fail("no 'ramp' line in %s" % log)
            ramp = (row, values["ramp"][0] * 1e15)
            continue
        figures = ac_figures(values, log)
        if key == "cap_ff":
            row.update(figures)
        else:
            row["schematic_ff"] = figures["cap_ff"]

    # cross-check of the AC figure against the ramp
    if ramp is None:
        fail("no %s cell for the ramp cross-check" % RAMP_CELL)
    ramp_row, ramp_ff = ramp
    ramp_error = abs(ramp_ff - ramp_row["cap_ff"]) / ramp_row["cap_ff"]
    if ramp_error > RAMP_LIMIT:
        fail("%s: ramp gives %.3f fF, AC %.3f fF (%.1f%% apart, at most %.0f%%)"
             % (ramp_row["cell"], ramp_ff, ramp_row["cap_ff"], 100 * ramp_error, 100 * RAMP_LIMIT))

    # table
    header = ["cell", "vt", "width_um", "area_um2", "cap_ff", "ff_per_um2", "esr_ohm", "leak_na", "schematic_ff",
              "note"]
    rows_text = [header]
    for row in rows:
        fields = [row["cell"], row["vt"], "%.3f" % row["width_um"], "%.4f" % row["area_um2"]]
        if "cap_ff" in row:
            fields += ["%.3f" % row["cap_ff"], "%.2f" % (row["cap_ff"] / row["area_um2"]), "%.0f" % row["esr_ohm"],
                       "%.4f" % row["leak_na"], "%.3f" % row["schematic_ff"]]
        else:
            fields += ["-"] * 5
        rows_text.append(fields + [row["note"]])
    lines = [
        "# Capacitance between VDD and VSS at %s, %s with BSIM-CMG," % (conditions, version),
        "# from the kit's layout netlists (%s) and schematic netlists (%s)."
        % (", ".join(layout_sources), ", ".join(schematic_sources)),
        "# Generated by scripts/decap_cap.py, not to be edited.",
        "# cap_ff is the mean of Im(Y)/(2 pi f) from 10 MHz to 1 GHz, esr_ohm the real part of the series",
        "# impedance at 1 GHz with the leakage conductance taken off, leak_na the DC current at VDD, and",
        "# schematic_ff the capacitance of the schematic netlist, which has no wiring.",
        "# %s ramp of %g V/ns gives %.3f fF against %.3f fF from AC (%.2f%% apart)."
        % (ramp_row["cell"], 2 * RAMP_STEP / (RAMP_TIME * 1e9), ramp_ff, ramp_row["cap_ff"], 100 * ramp_error),
    ]
    widths = [max(len(fields[index]) for fields in rows_text) for index in range(len(header) - 1)]
    for fields in rows_text:
        cells = [field.ljust(width) if index < 2 else field.rjust(width)
                 for index, (field, width) in enumerate(zip(fields, widths))]
        lines.append(("  ".join(cells) + "  " + fields[-1]).rstrip())
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("%d simulations in %s, %.1f s" % (len(jobs), work, time.time() - started))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("error: %s" % error, file=sys.stderr)
        sys.exit(1)
