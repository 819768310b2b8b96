#!/usr/bin/env python3

import argparse
import csv
import sys
from pathlib import Path

# LIMITS (ns)
CORE_INSERTION = 5.1
CORE_SKEW = 0.7
LANE_SKEW = 0.5
LANE_DATA_SPREAD = 0.4

parser = argparse.ArgumentParser()
parser.add_argument("corners", nargs="+", help="CSV of each corner from clock_report.tcl")
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--note", default="", help="what the figures rest on")
parser.add_argument("--out", required=True, help="folder for lanes.csv and clocks.txt")
args = parser.parse_args()

# FIGURES
rows = []
for path in args.corners:
    with open(path, newline="") as handle:
        rows += list(csv.DictReader(handle))
corners = sorted({row["corner"] for row in rows})
failures = []
if len(corners) != len(args.corners):
    failures.append("corners repeated or unnamed")

# CORE CLOCK
lines = [f"Clock report ({args.note})" if args.note else "Clock report", ""]
lines.append(f"core_clk  corner  sinks  insertion  skew   (limits {CORE_INSERTION}, {CORE_SKEW} ns)")
for corner in corners:
    core = [row for row in rows if row["kind"] == "core" and row["corner"] == corner]
    if len(core) != 1:
        failures.append(f"core_clk at {corner} missing")
        continue
    row = core[0]
    insertion, skew = float(row["insertion_max_ns"]), float(row["skew_ns"])
    ok = insertion <= CORE_INSERTION and skew <= CORE_SKEW
    if not ok:
        failures.append(f"core_clk at {corner}")
    lines.append(f"          {corner:6}  {row['sinks']:>5}  {insertion:9.3f}  {skew:5.3f}  {'ok' if ok else 'FAIL'}")

# LANES
lines += ["", f"lane  corner  insertion  skew   data spread   (limits {LANE_SKEW}, {LANE_DATA_SPREAD} ns)"]
table = []
for lane in range(args.lanes):
    for corner in corners:
        found = [row for row in rows if row["kind"] == "lane" and row["name"] == str(lane) and row["corner"] == corner]
        if len(found) != 1:
            failures.append(f"lane {lane} at {corner} missing")
            continue
        row = found[0]
        insertion, skew, spread = (float(row[key]) for key in ("insertion_max_ns", "skew_ns", "data_spread_ns"))
        ok = skew <= LANE_SKEW and spread <= LANE_DATA_SPREAD
        if not ok:
            failures.append(f"lane {lane} at {corner}")
        table.append({"lane": lane, "corner": corner, "insertion_ns": f"{insertion:.3f}", "skew_ns": f"{skew:.3f}",
                      "data_spread_ns": f"{spread:.3f}", "result": "ok" if ok else "FAIL"})
        lines.append(f"{lane:4d}  {corner:6}  {insertion:9.3f}  {skew:5.3f}  {spread:11.3f}   {'ok' if ok else 'FAIL'}")
extra = {row["name"] for row in rows if row["kind"] == "lane"} - {str(lane) for lane in range(args.lanes)}
if extra:
    failures.append(f"unexpected lanes {sorted(extra)}")

# OUTPUT
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
with open(out / "lanes.csv", "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["lane", "corner", "insertion_ns", "skew_ns", "data_spread_ns", "result"])
    writer.writeheader()
    writer.writerows(table)
(out / "clocks.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if failures or not corners:
    print(f"CLOCK REPORT FAIL: {', '.join(failures) or 'no figures'}")
    sys.exit(1)
print(f"CLOCK REPORT PASS: {args.lanes} lanes at {', '.join(corners)}{f' ({args.note})' if args.note else ''}")
