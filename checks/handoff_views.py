#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

LEVELS = ["rx_section", "rizhao_rx"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]

parser = argparse.ArgumentParser()
parser.add_argument("folder")
args = parser.parse_args()
folder = Path(args.folder)

# EXPECTED VIEWS
# Each file with a few bytes that it must begin with or contain.
expected = {}
for level in LEVELS:
    expected[f"{level}.gds"] = (b"\x00\x06\x00\x02", None)
    expected[f"{level}.v"] = (None, f"module {level}".encode())
    expected[f"{level}.lef"] = (None, f"MACRO {level}".encode())
    expected[f"{level}.pins.csv"] = (b"edge,position_um,pin,direction,layer", None)
    for corner in CORNERS:
        expected[f"{level}_{corner}.spef"] = (b"*SPEF", f'*DESIGN "{level}"'.encode())
    for mode in MODES:
        for corner in CORNERS:
            expected[f"{level}.{mode}.{corner}.sdc"] = (None, b"create_clock")
for corner in CORNERS:
    expected[f"rx_section_{corner}.lib"] = (f"library (rx_section_{corner})".encode(), b'cell ("rx_section")')
expected["lane_report.rst"] = (b"===========\nLane report", None)

failures = []
for name, (head, inside) in sorted(expected.items()):
    path = folder / name
    if not path.exists():
        failures.append(f"missing {name}")
        continue
    size = path.stat().st_size
    if size == 0:
        failures.append(f"empty {name}")
        continue
    with open(path, "rb") as handle:
        start = handle.read(1 << 16 if name.endswith((".gds", ".spef", ".v")) else -1)
    text = start.lstrip(b"/* ").split(b"*/", 1)[-1].lstrip() if start.startswith(b"/*") else start
    if head is not None and not text.startswith(head):
        failures.append(f"{name} does not begin as it should")
    if inside is not None and inside not in start:
        failures.append(f"{name} has no {inside.decode()}")
    if name.endswith(".sdc") and b"source " in start:
        failures.append(f"{name} sources another file")

extra = sorted(path.name for path in folder.iterdir() if path.name not in expected)
for failure in failures:
    print(f"FAIL {failure}")
if extra:
    print(f"also in the folder: {', '.join(extra)}")
if failures:
    print(f"HANDOFF VIEWS FAIL: {len(failures)} of {len(expected)} views")
    sys.exit(1)
print(f"HANDOFF VIEWS PASS: {len(expected)} views in {folder}")
