"""Reading of the kit's DRC runs: logs that must have finished and one marker database."""

import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path


def finished(run_dir, name, done, tag):
    logs = sorted(Path(run_dir).glob(f"*_{name}.log"))
    if len(logs) != 1:
        sys.exit(f"{tag} FAIL: {len(logs)} logs for {name} in {run_dir}")
    if not re.search(done, logs[0].read_text(errors="replace")):
        sys.exit(f"{tag} FAIL: {name} did not finish, see {logs[0]}")


def markers(run_dir, pattern, tag):
    # Rule names of the database, and the rule of each marker with its item
    reports = sorted(Path(run_dir).glob(pattern))
    if len(reports) != 1:
        sys.exit(f"{tag} FAIL: {len(reports)} reports {pattern} in {run_dir}")
    try:
        root = ET.parse(reports[0]).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"{tag} FAIL: cannot read {reports[0]}: {error}")
    categories, items = root.find("categories"), root.find("items")
    if categories is None or items is None:
        sys.exit(f"{tag} FAIL: {reports[0]} has no categories or items section")
    names = [category.findtext("name") for category in categories.findall("category")]
    if not names:
        sys.exit(f"{tag} FAIL: {reports[0]} lists no rules")
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        if rule not in names:
            sys.exit(f"{tag} FAIL: a marker names rule {rule!r}, which {reports[0]} does not list")
        found.append((rule, item))
    return names, found
