#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

CLOCKS = ["core_clk", "lane_clk_0", "lane_clk_1", "lane_clk_2", "lane_clk_3", "scan_clk"]
# Inputs by the arcs that their constraints leave in a view of the functional
# mode. The first rule that matches a pin binds.
INPUT_RULES = [
    (["cfg_width[[]0[]]", "cfg_width[[]1[]]"], set(), "unread, the width is a multiple of 8"),
    (["lane_data_*", "px_ready", "cfg_*", "scan_in*"], {"setup", "hold"}, "port budget"),
    (["rst_n", "lane_rst_n_*"], {"setup"}, "crossing bound, no hold check"),
    (["scan_en", "test_mode"], set(), "held by case analysis"),
]
TOLERANCE = 1e-5
# The top's tree stays frozen through an ECO of the partition, whose new
# sinks load the tree's leaves and move the mean latency a little (ECO 3's
# 28 flops by 8.6 ps). The mean may differ from the one that the top's tree
# was built against by this much, far below the spread of the partition's
# own sinks (127 ps) and the gap to the next corner's view (over 400 ps),
# so a stale or wrong view still fails; the flat clock report measures the
# skew that results.
TREE_DRIFT_NS = 0.020

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="TSV of each reading session")
parser.add_argument("--views", required=True, help="folder with rx_section_CORNER.lib")
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--figures", required=True, help="folder with the mean latency of each corner")
parser.add_argument("--tree-figures", required=True, help="partition_clock.tcl of the top's layout")
parser.add_argument("--tree-copy", required=True, help="the view copy that the top's tree was built against")
parser.add_argument("--out", required=True)
args = parser.parse_args()

failures = []
lines = []


def fail(text):
    failures.append(text)
    lines.append(f"FAIL {text}")


rows = []
for table in args.tables:
    with open(table, newline="") as handle:
        rows += [row for row in csv.reader(handle, delimiter="\t") if row]


# ABSTRACTS
macros = {row[1]: row for row in rows if row[0] == "lef"}
for name in ("rx_section", "rizhao_rx"):
    if name not in macros or macros[name][2] == "missing":
        fail(f"{name}.lef has no macro {name}")
        continue
    pins = [row for row in rows if row[0] == "lef_pin" and row[1] == name]
    signals = [row for row in pins if row[4] == "SIGNAL"]
    lines.append(f"{name}.lef: {macros[name][2]} {macros[name][3]} x {macros[name][4]} um, {len(signals)} signal pins")
    if not signals or any(row[5] == "0" for row in pins):
        fail(f"{name}.lef: pins without shapes or no signal pins")
lef_signals = {row[2] for row in rows if row[0] == "lef_pin" and row[1] == "rx_section" and row[4] == "SIGNAL"}


def values_of(text, pin, kind):
    block = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{(.*?)\n    \}', text, re.S)
    if not block:
        return None
    found = []
    for group in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", block.group(1), re.S):
        if re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path", group.group(1)):
            for values in re.findall(r'values\s*\(\s*"([^"]*)"', group.group(1)):
                found += [float(value) for value in values.split(",")]
    return found


tree_text = Path(args.tree_copy).read_text()
tree_scan = bool(values_of(tree_text, "scan_clk", "max"))
built = dict(re.findall(r"set (partition_latency_mean) ([-0-9.]+)", Path(args.tree_figures).read_text()))
if "partition_latency_mean" not in built:
    fail(f"no mean latency in {args.tree_figures}")

# TIMING VIEWS
for corner in args.corners:
    library = f"rx_section_{corner}"
    pins = {row[2]: row for row in rows if row[0] == "lib_pin" and row[1] == library}
    arcs = [row for row in rows if row[0] == "lib_arc" and row[1] == library]
    if not pins:
        fail(f"{library}: not read")
        continue
    lines.append(f"{library}: {len(pins)} pins, {len(arcs)} arc sets")
    if lef_signals and set(pins) != lef_signals:
        fail(f"{library}: pins differ from the abstract's ({sorted(set(pins) ^ lef_signals)[:5]})")

    for clock in CLOCKS:
        if clock not in pins or pins[clock][4] != "1":
            fail(f"{library}: {clock} is not a clock pin")

    for name, row in sorted(pins.items()):
        direction = row[3]
        into = {arc[4] for arc in arcs if arc[3] == name and arc[2] in CLOCKS}
        if direction == "input" and name not in CLOCKS:
            rule = next((rule for rule in INPUT_RULES if any(fnmatch.fnmatch(name, pattern) for pattern in rule[0])), None)
            if rule is None:
                fail(f"{library}: input {name} has no rule")
            elif into != rule[1]:
                fail(f"{library}: input {name} has {sorted(into) or 'no arcs'}, not {sorted(rule[1]) or 'none'} ({rule[2]})")
        elif direction == "output":
            if not any(arc[3] == name and arc[4] == "Reg Clk to Q" and arc[2] in CLOCKS for arc in arcs):
                fail(f"{library}: output {name} has no clock-to-output arc")

    # CLOCK TREE PATH
    text = (Path(args.views) / f"{library}.lib").read_text()
    figures = Path(args.figures) / f"clock_{corner}.csv"
    if not figures.exists():
        fail(f"{library}: no figure {figures}")
        continue
    with open(figures, newline="") as handle:
        mean = float(next(csv.DictReader(handle))["mean_ns"])
    for pin in ["core_clk"] + (["scan_clk"] if tree_scan else []):
        for kind in ("min", "max"):
            values = values_of(text, pin, kind)
            if not values:
                fail(f"{library}: {pin} has no {kind} clock tree path")
            elif any(abs(value - mean) > TOLERANCE for value in values):
                fail(f"{library}: {pin} {kind} clock tree path {min(values)}..{max(values)}, not the mean {mean}")
    lines.append(f"{library}: mean core_clk sink latency {mean:.5f} ns, for core_clk{' and scan_clk' if tree_scan else ''}")
    if corner == "slow" and "partition_latency_mean" in built:
        target = float(built["partition_latency_mean"])
        drift = mean - target
        if abs(drift) > TREE_DRIFT_NS:
            fail(f"{library}: mean {mean:.5f} ns, but the top's tree was built against {target:.4f} ns")
        else:
            lines.append(f"{library}: the top's tree was built against {target:.4f} ns ({drift * 1000:+.1f} ps)")

Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    print(f"HANDOFF READ FAIL: {len(failures)} findings")
    sys.exit(1)
print(f"HANDOFF READ PASS: 2 abstracts and {len(args.corners)} timing views")
