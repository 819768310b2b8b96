#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

LIMIT_NS = 0.005
CORNER_TAGS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("results", nargs="+", help="CSV of each hand-off timing session")
parser.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=DIR",
                    help="sign-off run of each level, with report.json and timing/")
parser.add_argument("--expect", nargs="*", default=[], metavar="LEVEL:INPUT=FILE",
                    help="a file that the sign-off run must have read as INPUT")
parser.add_argument("--out", required=True)
args = parser.parse_args()

failures = []
runs = dict(item.split("=", 1) for item in args.signoff)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# SAME INPUTS
# A comparison with another layout or other constraints than the run's
# would prove nothing.
reports = {}
for level, folder in runs.items():
    path = Path(folder) / "report.json"
    if not path.exists():
        failures.append(f"{level}: no {path}")
        continue
    reports[level] = json.loads(path.read_text())
for item in args.expect:
    key, file = item.split("=", 1)
    level, name = key.split(":", 1)
    inputs = reports.get(level, {}).get("inputs", {})
    if name not in inputs:
        failures.append(f"{level}: the sign-off run lists no input {name}")
    elif not Path(file).exists():
        failures.append(f"{level}: missing {file}")
    elif inputs[name] != digest(file):
        failures.append(f"{level}: {file} is not the {name} that sign-off read")


# SIGN-OFF FIGURES
def signoff_slack(level, mode, corner):
    tag = CORNER_TAGS[corner]
    worst = {}
    table = Path(runs[level]) / "timing" / mode / tag / "sta.tsv"
    if table.exists():
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    figures = reports.get(level, {}).get("figures", {})
    for side, word in (("max", "setup"), ("min", "hold")):
        figure = figures.get(f"{word}_slack_{mode}_{tag}_ns")
        if side not in worst and figure is None:
            return None
        if side in worst and figure is not None and abs(worst[side] - figure) > 1e-6:
            failures.append(f"{level} {mode} {corner}: {table} and report.json disagree on {word}")
        worst.setdefault(side, figure)
    return worst["max"], worst["min"]


rows = []
for path in args.results:
    with open(path, newline="") as handle:
        found = list(csv.DictReader(handle))
    if len(found) != 1:
        failures.append(f"{path}: {len(found)} rows")
        continue
    row = found[0]
    level, mode, corner = row["level"], row["mode"], row["corner"]
    setup, hold = float(row["setup_ns"]), float(row["hold_ns"])
    if level not in runs:
        failures.append(f"{path}: no sign-off run of {level}")
        continue
    reference = signoff_slack(level, mode, corner)
    if reference is None:
        failures.append(f"{level} {mode} {corner}: no sign-off figure")
        continue
    setup_gap, hold_gap = setup - reference[0], hold - reference[1]
    ok = abs(setup_gap) <= LIMIT_NS and abs(hold_gap) <= LIMIT_NS
    if not ok:
        failures.append(f"{level} {mode} {corner}: setup {setup_gap * 1000:+.1f} ps, hold {hold_gap * 1000:+.1f} ps")
    rows.append([level, mode, corner, f"{reference[0]:.4f}", f"{reference[1]:.4f}", f"{setup:.4f}", f"{hold:.4f}",
                 f"{setup_gap * 1000:+.1f}", f"{hold_gap * 1000:+.1f}", "ok" if ok else "FAIL"])

header = ["level", "mode", "corner", "signoff_setup_ns", "signoff_hold_ns", "handoff_setup_ns", "handoff_hold_ns",
          "setup_gap_ps", "hold_gap_ps", "result"]
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
with open(out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(header)
    writer.writerows(rows)
widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
for failure in failures:
    print(f"FAIL {failure}")
if failures or not rows:
    print(f"HANDOFF TIMING FAIL: {len(failures)} findings")
    sys.exit(1)
print(f"HANDOFF TIMING PASS: {len(rows)} sessions within {LIMIT_NS * 1000:.0f} ps of sign-off")
