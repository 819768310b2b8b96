#!/usr/bin/env python3
"""Read a run of the kit's main and extra decks on a window cut out of a GDS."""

import argparse
import re
import sys

from kit_report import finished, markers

DECKS = {"main": r"DRC run for tables 'main' completed", "sg13g2_maximal": r"DRC run for maximum ruleSet completed"}
NUMBER = r"-?\d+(?:\.\d+)?"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("run_dir")
parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um, the window that was cut")
parser.add_argument("--margin", type=float, default=5.0,
                    help="um; markers within this of the cut come from the cut itself and are listed apart")
args = parser.parse_args()
run_dir = args.run_dir

for deck, done in DECKS.items():
    finished(run_dir, deck, done, "CLIP DRC")
_, found = markers(run_dir, "*_full.lyrdb", "CLIP DRC")

# Markers inside the window, and at the cut
x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
inside, at_cut = {}, {}
for rule, item in found:
    points = []
    for value in item.iter("value"):
        numbers = [float(number) for number in re.findall(NUMBER, value.text or "")]
        points += list(zip(numbers[0::2], numbers[1::2]))
    if not points:
        sys.exit(f"CLIP DRC FAIL: a marker of {rule} has no shape")
    xs, ys = [x for x, _ in points], [y for _, y in points]
    clear = (min(xs) >= x1 + args.margin and max(xs) <= x2 - args.margin
             and min(ys) >= y1 + args.margin and max(ys) <= y2 - args.margin)
    (inside if clear else at_cut).setdefault(rule, []).append((min(xs), min(ys)))

print(f"window {args.box} um, markers within {args.margin} um of the cut: "
      f"{sum(len(found) for found in at_cut.values())} in {len(at_cut)} rules")
for rule in sorted(inside):
    print(f"  {rule}: {len(inside[rule])}, first at ({inside[rule][0][0]:.3f}, {inside[rule][0][1]:.3f})")
if inside:
    sys.exit(f"CLIP DRC FAIL: {sum(len(found) for found in inside.values())} markers inside the window")
print("CLIP DRC PASS: no marker inside the window")
