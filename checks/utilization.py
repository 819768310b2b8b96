#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

PLAN = {"rx_section": 0.58, "rizhao_rx": 0.52}
# The outline is sized from the synthesized netlist at the plan's figure.
# Scan, repair and the clock tree add cells, and past 8 points over the plan
# the outline no longer fits the design.
GROWTH = 0.08
# Fill and decap cells only cover gaps, so they count as free area
FILL = re.compile(r"^sg13g2_(fill|decap)_")

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(PLAN))
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL SIZES
sizes = {}
site_heights = {}
for lef in args.lef:
    text = Path(lef).read_text()
    for kind, name, width, height in re.findall(r"^(MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        if kind == "SITE":
            site_heights[name] = float(height)
        else:
            sizes[name] = float(width) * float(height)

# CORE
# The core is the box around every row, which holds where rows are cut
# around macros.
text = Path(args.def_file).read_text()
unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
if not unit or not rows or any(site not in site_heights for site, *_ in rows):
    sys.exit(f"UTILIZATION FAIL: no units, rows or row sites in {args.def_file}")
unit = int(unit.group(1))
left = min(int(x) for _, x, _, _, _ in rows) / unit
bottom = min(int(y) for _, _, y, _, _ in rows) / unit
right = max(int(x) + int(count) * int(step) for _, x, _, count, step in rows) / unit
top = max(int(y) / unit + site_heights[site] for site, _, y, _, _ in rows)
core = (right - left) * (top - bottom)

# CELLS
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    sys.exit(f"UTILIZATION FAIL: no components in {args.def_file}")
area = {"cells": 0.0, "SRAMs": 0.0, "partitions": 0.0}
count = 0
unknown = set()
for master in re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M):
    count += 1
    if FILL.match(master):
        continue
    if master not in sizes:
        unknown.add(master)
        continue
    kind = "SRAMs" if master.startswith("RM_IHPSG13") else "partitions" if master == "rx_section" else "cells"
    area[kind] += sizes[master]
if count != int(components.group(1)) or unknown:
    sys.exit(f"UTILIZATION FAIL: {count} of {components.group(1)} components read, no size for {sorted(unknown)}")

# RESULT
plan = PLAN[args.level]
utilization = sum(area.values()) / core
ok = plan - 0.005 <= utilization <= plan + GROWTH
lines = [f"{args.def_file}", f"core {right - left:.2f} x {top - bottom:.2f} um, {core:.0f} um2"]
lines += [f"{kind:10} {value:12.0f} um2" for kind, value in area.items() if value]
lines.append(f"utilization {utilization:.3f}, plan {plan:.2f}, at most {plan + GROWTH:.2f}")
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
verdict = "PASS" if ok else "FAIL"
print(f"UTILIZATION {verdict}: {args.level} {utilization:.3f} against the plan's {plan:.2f}")
sys.exit(0 if ok else 1)
