#!/usr/bin/env python3
"""Cut a window out of a GDS for the kit's decks."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
parser.add_argument("--top", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"CLIP FAIL: no cell {args.top} in {args.gds}")
try:
    x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
except ValueError:
    sys.exit(f"CLIP FAIL: --box {args.box} is not x1,y1,x2,y2")
box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
if not top.bbox().overlaps(box):
    sys.exit(f"CLIP FAIL: {args.box} lies outside {args.top}")

# Clipped copy under the top's own name, flat so that every marker is in
# the die's coordinates
clipped = layout.cell(layout.clip(top.cell_index(), box))
clipped.flatten(-1, True)
top.name = args.top + "_full"
clipped.name = args.top
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.select_cell(clipped.cell_index())
layout.write(args.out, options)
print(f"CLIP: {args.box} um of {args.top} from {args.gds} into {args.out}")
