#!/usr/bin/env python3
# indices per 1,000 cycles of the fixed-length bench runs, judged where the input port allows the bound

import argparse
import re
import sys


def input_bound(case_path):
    beats = 0
    children = 0
    with open(case_path) as case:
        for line in case:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "B":
                beats += 1
            elif fields[0] == "E":
                if int(fields[2], 16) & 1:
                    children += int(fields[4])
    if beats == 0 or children == 0:
        raise ValueError(f"{case_path}: no input beats or no children")
    return children * 1000 // beats


def bench_figure(log_path):
    figure = None
    last = None
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = re.fullmatch(r"FIGURE indices_per_kcycle (\d+)", line)
            if match:
                figure = int(match.group(1))
            if line and not line.startswith("- "):
                last = line
    if last != "BENCH PASS":
        raise ValueError(f"{log_path}: the run did not end with BENCH PASS")
    if figure is None:
        raise ValueError(f"{log_path}: no indices_per_kcycle figure")
    return figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--min", type=int, required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    missed = 0
    judged = 0
    for run in args.runs:
        try:
            bound = input_bound(f"{args.cases}/{run}.txt")
            figure = bench_figure(f"{args.logs}/test={run}.log")
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            return 1
        if bound < args.min:
            print(f"n/a   {run:10s} {figure:6d}  the input port allows {bound} only")
            continue
        judged += 1
        if figure < args.min:
            missed += 1
            print(f"MISS  {run:10s} {figure:6d}  against {args.min} (the input port allows {bound})")
        else:
            print(f"pass  {run:10s} {figure:6d}  against {args.min} (the input port allows {bound})")

    if judged == 0:
        print("FAIL no run was judged")
        return 1
    print(f"{judged} runs judged, {missed} under {args.min}")
    if missed:
        print("MISSED")
        return 3
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
