#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="holds LEVEL_MODE_CORNER.csv from flat_timing.tcl")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--note", default="")
args = parser.parse_args()

# SLACK TABLE
fields = ["mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]
lines = [f"{'level':11} {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}"]
failures = []
for level in args.levels:
    for mode in args.modes:
        for corner in args.corners:
            path = Path(args.folder) / f"{level}_{mode}_{corner}.csv"
            try:
                row = dict(zip(fields, next(csv.reader(path.open()))))
                slacks = [float(row[key]) for key in fields[2:]]
            except (OSError, StopIteration, ValueError) as error:
                failures.append(f"{level} {mode} {corner} unread ({error})")
                continue
            if row["mode"] != mode or row["corner"] != corner or len(row) != len(fields):
                failures.append(f"{path} names another mode or corner")
            if min(slacks) < 0:
                failures.append(f"{level} {mode} {corner}")
            lines.append(f"{level:11} {mode:6} {corner:6} " + " ".join(f"{value:10.3f}" for value in slacks))

table = "\n".join(lines)
(Path(args.folder) / "flat_timing.txt").write_text(table + "\n")
print(table)
if failures:
    print(f"FLAT TIMING FAIL: {'; '.join(failures)}")
    sys.exit(1)
print(f"FLAT TIMING PASS: {' '.join(args.levels)}, {len(args.modes)} modes at {len(args.corners)} corners ({args.note})")
