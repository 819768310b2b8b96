#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="the constraints as committed")
parser.add_argument("target", help="the hand-off constraints written from them")
args = parser.parse_args()

source = open(args.source).read().splitlines()
target = [line.strip() for line in open(args.target).read().splitlines()]
failures = []

# PLAIN SDC
for number, line in enumerate(target, 1):
    if line.startswith("#") or not line:
        continue
    if re.match(r"(source|set|for|foreach|if|proc|while)\s", line) or line == "}":
        failures.append(f"{args.target}:{number}: Tcl left: {line}")
    if re.search(r"\$\{?[A-Za-z_]", re.sub(r"\{[^{}]*\}", "", line)):
        failures.append(f"{args.target}:{number}: variable left: {line}")
    if re.search(r"at_mean_arrival|mean_clock_arrival", line):
        failures.append(f"{args.target}:{number}: helper left: {line}")

# SOURCE LINES
# Every line must come through: comments as they are, commands with loop
# counters as numbers and the helper's words as a clock and a real pin.
helpers = set()
counters = set()
matched = 0
body = []
for number, raw in enumerate(source, 1):
    line = raw.strip()
    if not line:
        continue
    if re.fullmatch(r"source\s+\S*sdc\.tcl", line):
        continue
    helper = re.fullmatch(r"set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]", line)
    if helper:
        helpers.add(helper.group(1))
        continue
    loop = re.fullmatch(r"for\s+\{\s*set\s+(\w+)\s.*\{|foreach\s+(\w+)\s.*\{", line)
    if loop:
        counters.add(loop.group(1) or loop.group(2))
        continue
    if line == "}" and counters:
        continue
    pattern = re.escape(line)
    for name in helpers:
        pattern = pattern.replace(re.escape("{*}$" + name),
                                  r"-clock\ \S+\ -reference_pin\ \[get_pins\ \{[^{}\s]+\}\]")
    for name in counters:
        pattern = pattern.replace(re.escape("$" + name), r"[0-9A-Za-z_]+")
    if "\\$" in pattern:
        failures.append(f"{args.source}:{number}: unknown variable in: {line}")
        continue
    hits = [text for text in target if re.fullmatch(pattern, text)]
    if not hits:
        failures.append(f"{args.source}:{number}: not carried over: {line}")
    else:
        matched += 1

if not any(line.startswith("set_propagated_clock") for line in target):
    failures.append(f"{args.target}: no propagated clocks")

for failure in failures:
    print(failure)
if failures:
    print(f"HANDOFF SDC FAIL: {args.target}")
    sys.exit(1)
print(f"HANDOFF SDC PASS: {matched} lines of {args.source} in {args.target}, {len(helpers)} arrivals resolved")
