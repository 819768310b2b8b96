"""The stricter antenna check: derive its deck from the kit's, and read its report.

  python3 checks/antenna_strict.py derive KIT_DECK OUT_DECK
  python3 checks/antenna_strict.py report REPORT.lyrdb [--expect CATEGORY ...]

The kit's antenna deck gives a gate the larger limits of Ant.e and Ant.f
when a diode of more than 0.16 um2 joins its net anywhere, even through a
metal above the one whose ratio is checked. Since the lower metals are
etched first, that diode does not yet protect the gate while they are. The
derived deck evaluates the diode for each layer on the connection up to
that layer only, and each cumulative ratio uses the flag of its own layer.

`derive` writes the derived deck at run time; it copies nothing into the
project. Each substitution must match the kit's text the stated number of
times, or nothing is written and the command fails, so a changed kit deck
stops the check rather than passing a deck that is not the stricter one.

`report` reads the marker database and passes only when every category the
deck writes is present and no category holds an item, or, with --expect,
when exactly the named categories hold items (the probe's bad layout).
"""
import argparse
import sys
import xml.etree.ElementTree as ET

# (what the kit's deck says, what the derived deck says instead, how often)
SUBSTITUTIONS = [
    # A diode flag for each layer, evaluated on the connection built so far.
    (
        "\n  previous = layer\nend\n",
        "\n  antenna_ratios[\"d_#{ratio_name}\"] = evaluate_nets(\n"
        "    gate,\n"
        "    { 'd' => diode },\n"
        "    \"put('d_#{ratio_name}', area(d) > 0.16 ? 1 : 0)\"\n"
        "  )\n"
        "\n  previous = layer\nend\n",
        1,
    ),
    # Ant.b, Ant.e, Ant.d and Ant.f take the flag of the layer that their step adds.
    (
        "value('has_diode')",
        "value('d_#{step[:add] || step[:ratio]}')",
        4,
    ),
    # The run's log names the derived deck.
    (
        "Klayout DRC antenna runset on",
        "Klayout DRC antenna runset (stricter: diode per layer) on",
        1,
    ),
]

# Every category that the deck writes.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (
    ["Ant.a", "Ant.c"]
    + [f"Ant.{rule}_{m}" for m in METALS for rule in "be"]
    + [f"Ant.{rule}_{v}" for v in VIAS for rule in "df"]
    + ["Ant.g", "Ant.h", "Ant.i"]
)


def derive(kit_deck, out_deck):
    with open(kit_deck) as f:
        text = f.read()
    for old, new, count in SUBSTITUTIONS:
        found = text.count(old)
        if found != count:
            sys.exit(f"ANTENNA DERIVE FAIL: {old!r} occurs {found} times in {kit_deck}, expected {count}")
        text = text.replace(old, new)
    with open(out_deck, "w") as f:
        f.write(text)
    print(f"ANTENNA DERIVE: {len(SUBSTITUTIONS)} substitutions, wrote {out_deck}")


def report(path, expect):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"ANTENNA FAIL: cannot read {path}: {error}")
    categories, items = root.find("categories"), root.find("items")
    if categories is None or items is None:
        sys.exit(f"ANTENNA FAIL: {path} has no categories or items section")
    names = [c.findtext("name") for c in categories.findall("category")]
    missing = [c for c in CATEGORIES if c not in names]
    unknown = [n for n in names if n not in CATEGORIES]
    if missing or unknown:
        sys.exit(f"ANTENNA FAIL: categories missing {missing}, unknown {unknown}")
    counts = {name: 0 for name in names}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'\"")
        if category not in counts:
            sys.exit(f"ANTENNA FAIL: an item names category {category!r}")
        counts[category] += 1
    marked = sorted(c for c, n in counts.items() if n)
    total = sum(counts.values())
    for category in marked:
        print(f"  {category}: {counts[category]}")
    if expect:
        if marked != sorted(expect):
            sys.exit(f"ANTENNA PROBE FAIL: markers in {marked}, expected {sorted(expect)}")
        print(f"ANTENNA PROBE PASS: {total} markers, all in {', '.join(marked)}")
        return
    if total:
        sys.exit(f"ANTENNA FAIL: {total} markers in {len(marked)} of {len(names)} categories")
    print(f"ANTENNA PASS: 0 markers in {len(names)} categories")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("derive")
    d.add_argument("kit_deck")
    d.add_argument("out_deck")
    r = sub.add_parser("report")
    r.add_argument("report")
    r.add_argument("--expect", nargs="*", default=[])
    args = parser.parse_args()
    if args.command == "derive":
        derive(args.kit_deck, args.out_deck)
    else:
        report(args.report, args.expect)


if __name__ == "__main__":
    main()
