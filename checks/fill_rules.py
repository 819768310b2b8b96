#!/usr/bin/env python3
"""Read a run of the kit's fill tables and fail on any marker or missing table."""

import argparse
import sys

from kit_report import finished, markers

TABLES = ["metalnfiller", "topmetal1filler", "topmetal2filler", "activfiller", "gatpolyfiller"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("run_dir")
parser.add_argument("--tables", nargs="+", default=TABLES)
args = parser.parse_args()

for table in args.tables:
    finished(args.run_dir, table, rf"DRC run for tables '{table}' completed", "FILL RULES")
names, found = markers(args.run_dir, "*_full.lyrdb" if len(args.tables) > 1 else "*.lyrdb", "FILL RULES")

# Markers per rule
counts = {}
for rule, _ in found:
    counts[rule] = counts.get(rule, 0) + 1
for rule in sorted(counts):
    print(f"  {rule}: {counts[rule]}")
if found:
    sys.exit(f"FILL RULES FAIL: {len(found)} markers in {len(counts)} of {len(names)} rules")
print(f"FILL RULES PASS: 0 markers in {len(names)} rules of {len(args.tables)} tables")
