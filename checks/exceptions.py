#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path

EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="holds LEVEL_MODE.csv from exceptions.tcl")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--sdc-dir", default="constraints", help="holds LEVEL.MODE.sdc")
parser.add_argument("--rst", help="also write the tables as reStructuredText")
args = parser.parse_args()


def first_word(line):
    words = line.split()
    return words[0] if words else ""


# SDC LINES
# An exception's command runs on while its lines end in a backslash. Its
# reason is the comment block right above it, or above the exceptions that
# stand directly before it, without the capitals heading; a comment at the
# end of its own line counts too.
def read_exceptions(path):
    lines = path.read_text().split("\n")
    exceptions = {}
    number = 0
    while number < len(lines):
        line = lines[number]
        start = number
        command = [line.strip()]
        while lines[number].rstrip().endswith("\\") and number + 1 < len(lines):
            number += 1
            command.append(lines[number].strip())
        number += 1
        if first_word(line) not in EXCEPTION_COMMANDS:
            continue
        text = " ".join(part.rstrip("\\").strip() for part in command)
        text, _, trailing = text.partition(";#")
        exceptions[start + 1] = {"text": " ".join(text.split()), "reason": reason_above(lines, start, trailing)}
    return exceptions


def reason_above(lines, index, trailing):
    above = index - 1
    while above >= 0 and (first_word(lines[above]) in EXCEPTION_COMMANDS or lines[above].lstrip().startswith("-")):
        above -= 1
    block = []
    while above >= 0 and lines[above].lstrip().startswith("#"):
        block.insert(0, lines[above].lstrip().lstrip("#").strip())
        above -= 1
    block = [line for line in block if not line.isupper()]
    return " ".join(block + [trailing.strip()]).strip()


# TIMER COUNTS
def read_counts(path):
    rows = list(csv.reader(path.open()))
    if not rows or rows[0] != ["kind", "line", "endpoints", "text"]:
        raise ValueError("no header")
    if rows[-1][:1] != ["end"]:
        raise ValueError("no end row, so the session stopped early")
    counts = {"exception": {}, "unmatched": {}, "timed": None, "excepted": None}
    for row in rows[1:-1]:
        if len(row) != 4:
            raise ValueError(f"unparsed row {row}")
        kind, line, endpoints, text = row
        if kind in ("exception", "unmatched"):
            counts[kind][int(line)] = (int(endpoints), text)
        elif kind in ("timed", "excepted"):
            counts[kind] = int(endpoints)
        else:
            raise ValueError(f"unknown row {row}")
    if counts["timed"] is None or counts["excepted"] is None:
        raise ValueError("no totals")
    return counts


failures = []
tables = {}
totals = []
for level in args.levels:
    tables[level] = []
    for mode in args.modes:
        sdc = Path(args.sdc_dir) / f"{level}.{mode}.sdc"
        counts_path = Path(args.folder) / f"{level}_{mode}.csv"
        try:
            exceptions = read_exceptions(sdc)
            counts = read_counts(counts_path)
        except (OSError, ValueError) as error:
            failures.append(f"{level} {mode}: {error}")
            continue

        for line, message in sorted(counts["unmatched"].items()):
            failures.append(f"{sdc}:{line} unmatched ({message[1]})")
        for line in sorted(set(counts["exception"]) - set(exceptions)):
            failures.append(f"{sdc}:{line} counted by the timer but not read here")
        line_sum = 0
        for line, exception in sorted(exceptions.items()):
            if line in counts["unmatched"]:
                continue
            if line not in counts["exception"]:
                failures.append(f"{sdc}:{line} not counted by the timer")
                continue
            endpoints = counts["exception"][line][0]
            if endpoints == 0:
                failures.append(f"{sdc}:{line} covers no endpoint")
            if not exception["reason"]:
                failures.append(f"{sdc}:{line} has no written reason")
            line_sum += endpoints
            tables[level].append((line, mode, exception["text"], endpoints, exception["reason"]))
        totals.append((level, mode, counts["timed"], counts["excepted"], line_sum, len(exceptions)))

# TABLES
text = []
for level, rows in tables.items():
    text.append(f"{level}")
    for line, mode, command, endpoints, reason in rows:
        text.append(f"  {mode:6} line {line:<4} {endpoints:6}  {command}")
        text.append(f"  {'':6} {'':9} {'':6}  {reason}")
    if not rows:
        text.append("  no path exceptions")
text.append("")
text.append(f"{'level':11} {'mode':6} {'timed':>8} {'excepted':>9} {'line sum':>9} {'lines':>6}")
for level, mode, timed, excepted, line_sum, lines in totals:
    text.append(f"{level:11} {mode:6} {timed:8} {excepted:9} {line_sum:9} {lines:6}")
print("\n".join(text))


def rst_literal(value):
    return f"``{value}``"


if args.rst:
    rst = []
    for level, rows in tables.items():
        rst += [f".. list-table:: {rst_literal(level)}", "   :header-rows: 1", "",
                "   * - exception", "     - mode", "     - endpoints", "     - reason"]
        for line, mode, command, endpoints, reason in rows:
            rst += [f"   * - {rst_literal(command)}", f"     - {mode}", f"     - {endpoints:,}", f"     - {reason}"]
        rst.append("")
    rst += [".. list-table:: Endpoints by level and mode", "   :header-rows: 1", "",
            "   * - level", "     - mode", "     - timed", "     - excepted", "     - sum over the lines"]
    for level, mode, timed, excepted, line_sum, lines in totals:
        rst += [f"   * - {rst_literal(level)}", f"     - {mode}", f"     - {timed:,}", f"     - {excepted:,}",
                f"     - {line_sum:,}"]
    Path(args.rst).write_text("\n".join(rst) + "\n")

if failures:
    print("EXCEPTIONS FAIL: " + "; ".join(failures))
    sys.exit(1)
print(f"EXCEPTIONS PASS: {sum(total[5] for total in totals)} exception lines in {len(totals)} level and mode pairs, "
      "each matched and covering endpoints")
