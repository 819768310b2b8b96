#!/usr/bin/env python3

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# LIMITS (ns)
CORE_INSERTION = 5.1
CORE_SKEW = 0.7
LANE_SKEW = 0.5
LANE_DATA_SPREAD = 0.4

parser = argparse.ArgumentParser()
parser.add_argument("corners", nargs="*", help="CSV of each corner from clock_report.tcl")
parser.add_argument("--lanes", type=int)
parser.add_argument("--note", default="", help="what the figures rest on")
parser.add_argument("--out", help="folder for lanes.csv and clocks.txt")
parser.add_argument("--rst", help="the lane report to write, as reStructuredText")
parser.add_argument("--layouts", nargs="*", default=[], metavar="LEVEL=FOLDER",
                    help="layout folders that the figures come from, named in the lane report")
parser.add_argument("--matches", help="only tell whether this lane report names the layouts given")
args = parser.parse_args()


# LAYOUTS
# A layout is named by its folder and the digest of its final DEF, so that a
# report can be matched to the layouts that it describes.
def fingerprints():
    found = []
    for item in args.layouts:
        level, folder = item.split("=", 1)
        definition = Path(folder) / "final.def"
        digest = hashlib.sha256(definition.read_bytes()).hexdigest()[:16] if definition.exists() else "none"
        found.append((level, folder, digest))
    return found


if args.matches:
    report = Path(args.matches)
    pattern = r"\* - ``(\w+)``\s*- ``[^`]*``\s*- ``(\w+)``"
    named = re.findall(pattern, report.read_text()) if report.exists() else []
    wanted = [(level, digest) for level, _, digest in fingerprints()]
    sys.exit(0 if named == wanted and "none" not in dict(wanted).values() else 1)
if not (args.out and args.corners and args.lanes):
    parser.error("the corners, --lanes and --out are required")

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
core_table = []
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
    core_table.append([corner, row["sinks"], f"{insertion:.3f}", f"{skew:.3f}", "met" if ok else "FAIL"])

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


# LANE REPORT
def list_table(header, body):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        text.append(f"   * - {row[0]}")
        text += [f"     - {value}" for value in row[1:]]
    return text + [""]


if args.rst:
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True).stdout.strip()
    # The report itself was written by an earlier run of the same build, so
    # it is left out of the status.
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", f":!{args.rst}"],
                             capture_output=True, text=True).stdout
    source = f"{commit or 'unknown'}{', with uncommitted changes' if changed.strip() else ''}"
    verdict = "Every lane and the core clock are within their limits." if not failures else \
        f"Out of limits: {', '.join(failures)}."
    rst = ["===========", "Lane report", "===========", "",
           "Lane 4s+k is lane k of partition ``u_section<s>``. Lane clock insertion is the latest arrival of the",
           "rising lane clock edge at the 20 capture flops, counted from the lane clock pin of the block, and skew",
           "is the spread of those arrivals. Data spread is the spread of the latest data arrivals at the same",
           "flops. Core clock insertion and skew count over every flop and SRAM clock pin of both levels.",
           f"Figures are in ns. The limits are {LANE_SKEW} ns of lane skew, {LANE_DATA_SPREAD} ns of data spread,",
           f"{CORE_INSERTION} ns of core clock insertion and {CORE_SKEW} ns of core clock skew.", "",
           verdict, "", "Source", "======", "",
           f"Written by ``checks/clock_report.py`` from the timing sessions of ``checks/clock_report.tcl``"
           f" ({args.note or 'no note'}), at commit {source}. The layouts are:", ""]
    rst += list_table(["level", "folder", "final DEF, SHA-256"],
                      [[f"``{level}``", f"``{folder}``", f"``{digest}``"] for level, folder, digest in fingerprints()])
    rst += ["Lanes", "=====", ""]
    rst += list_table(["lane", "corner", "insertion", "skew", "data spread", "result"],
                      [[row["lane"], row["corner"], row["insertion_ns"], row["skew_ns"], row["data_spread_ns"],
                        "met" if row["result"] == "ok" else "FAIL"] for row in table])
    rst += ["Core clock", "==========", ""]
    rst += list_table(["corner", "sinks", "insertion", "skew", "result"], core_table)
    Path(args.rst).write_text("\n".join(rst).rstrip() + "\n")
    print(f"lane report: {args.rst}")
print("\n".join(lines))
if failures or not corners:
    print(f"CLOCK REPORT FAIL: {', '.join(failures) or 'no figures'}")
    sys.exit(1)
print(f"CLOCK REPORT PASS: {args.lanes} lanes at {', '.join(corners)}{f' ({args.note})' if args.note else ''}")
