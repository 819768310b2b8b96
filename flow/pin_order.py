#!/usr/bin/env python3
# Pin order of a finished layout, read from its DEF: edge, layer and position of every signal pin.
import csv
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if block is None:
    sys.exit(f"pin_order: no PINS section in {source}")

# PINS
rows = []
for entry in block.group(1).split("\n    - ")[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    direction = re.search(r"DIRECTION (\w+)", entry).group(1)
    layer = re.search(r"LAYER (\w+)", entry).group(1)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if place is None:
        sys.exit(f"pin_order: pin {name} is not placed")
    x, y = (int(value) / units for value in place.groups())
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distance, key=distance.get)
    along = y if edge in ("west", "east") else x
    rows.append((edge, along, name, direction.lower(), layer))

# ORDER
edge_rank = {"south": 0, "east": 1, "north": 2, "west": 3}
rows.sort(key=lambda row: (edge_rank[row[0]], row[1], row[2]))
with open(target, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["edge", "position_um", "pin", "direction", "layer"])
    for edge, along, name, direction, layer in rows:
        writer.writerow([edge, f"{along:.3f}", name, direction, layer])
print(f"pin_order: {len(rows)} pins from {source}")
