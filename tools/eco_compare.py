"""Helpers around eqcheck for the ECOs: the partition's box, the cut of new
registers, and the changed, new and renamed registers from eqcheck's report
of the base against the patched netlist."""

import json
import re
import sys
from pathlib import Path


def box(netlist, out):
    text = Path(netlist).read_text()
    match = re.search(r"module rx_section\b.*?;", text, re.S)
    if not match:
        sys.exit(f"no module rx_section in {netlist}")
    ports = []
    for statement in text[match.end():].split(";"):
        statement = statement.strip()
        if re.match(r"(input|output|inout)\b", statement):
            ports.append(statement + ";")
        elif statement.startswith(("wire", "sg13g2", "endmodule")):
            break
    Path(out).write_text("(* blackbox *)\n" + match.group(0) + "\n" + "\n".join(ports) + "\nendmodule\n")


def register_name(point):
    name, _, pin = point.rpartition(":")
    if pin != "data":
        sys.exit(f"a register differs at {point}, which the ECO does not handle")
    return name


def unpaired(report, out):
    """New registers of the patched netlist: a strict compare leaves the
    points that read them undecided, so they are cut before the next one.
    A new register that takes the place of one that the patch removed can
    be paired with it by behaviour instead. Such a pair goes on the list as
    the new name and the old one, and both are cut, so that the points that
    read them are compared against one free input."""
    data = json.loads(Path(report).read_text())
    if data.get("verdict") != "INCONCLUSIVE":
        sys.exit(f"the first compare ended {data.get('verdict')}, not undecided on new registers")
    diagnosis = data.get("diagnosis") or {}
    lines = []
    for register in diagnosis.get("unmatched", []):
        if register["design"] != "golden" or register["cause"] != "no partner":
            sys.exit(f"a register of the base has no partner: {register}")
        lines.append(register["register"])
    for point in diagnosis.get("failing", []):
        new, old = register_name(point["golden"]), register_name(point["candidate"])
        if new != old:
            lines.append(f"{new} {old}")
    renamed = any(" " in line for line in lines)
    if not lines or diagnosis.get("undecided") or (diagnosis.get("failing") and not renamed):
        sys.exit("the first compare names no new register, or more than new registers")
    Path(out).write_text("\n".join(lines) + "\n")


def cut(netlist, names, out, *, drop=True):
    """Each listed flop's output becomes an input port eco_cut_N. With drop
    the flop goes (the patched netlist); without it only the ports are added
    (the base), so that both netlists have the same ports. A line's second
    name is the base's register that the first replaces, which the base
    loses to the same port."""
    text = Path(netlist).read_text()
    entries = [line.split() for line in Path(names).read_text().splitlines() if line.strip()]
    if not entries:
        sys.exit(f"no register to cut in {names}")
    if drop:
        listed = [entry[0] for entry in entries]
    else:
        listed = [entry[1] if len(entry) > 1 else None for entry in entries]
    header = re.search(r"module rx_section\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module rx_section in {netlist}")
    ports = [f"eco_cut_{index}" for index in range(len(listed))]
    body = text[header.end():]
    declarations = "".join(f"\n  input {port};" for port in ports)
    for index, name in enumerate(listed):
        if name is not None:
            pattern = re.compile(r"\n  sg13g2_dfrbpq?_\d+ " + re.escape("\\" + name) + r" +\((.*?)\n  \);", re.S)
            match = pattern.search(body)
            if not match:
                sys.exit(f"no plain flop {name} in {netlist}")
            pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\)", match.group(1)))
            if set(pins) - {"CLK", "D", "RESET_B", "Q"}:
                sys.exit(f"{name} drives more than Q")
            body = body[:match.start()] + f"\n  assign {pins['Q'].strip()} = {ports[index]};" + body[match.end():]
    text = text[:header.start()] + f"module rx_section({header.group(1)}, {', '.join(ports)});" + declarations + body
    Path(out).write_text(text)


def registers(report, out, new=None):
    data = json.loads(Path(report).read_text())
    if data.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"the compare ended {data.get('verdict')}, not with a difference")
    diagnosis = data.get("diagnosis") or {}
    if diagnosis.get("undecided") or diagnosis.get("open"):
        sys.exit("the compare left points undecided")
    # The report lists a bounded number of points; a cut list would leave
    # changed registers out of the ECO.
    listed = len(diagnosis.get("failing", []))
    if diagnosis.get("failing_found") != listed:
        sys.exit(f"the compare found {diagnosis.get('failing_found')} differing points and listed {listed}")
    lines = []
    for point in diagnosis.get("failing", []):
        name = register_name(point["golden"])
        if register_name(point["candidate"]) != name:
            sys.exit(f"the second compare paired {name} with another register")
        lines.append(f"changed {name}")
    for register in diagnosis.get("unmatched", []):
        if register["design"] != "golden" or register["cause"] != "no partner":
            sys.exit(f"a register of the base has no partner: {register}")
        lines.append(f"new {register['register']}")
    if new:
        for entry in [line.split() for line in Path(new).read_text().splitlines() if line.strip()]:
            lines.append(f"renamed {entry[0]} {entry[1]}" if len(entry) > 1 else f"new {entry[0]}")
    if not lines:
        sys.exit("the compare names no register")
    # An unchanged list keeps its date, so the layout ECO is not run again.
    text = "\n".join(lines) + "\n"
    if not Path(out).exists() or Path(out).read_text() != text:
        Path(out).write_text(text)
    print(f"{len(lines)} registers: " + ", ".join(lines))


if __name__ == "__main__":
    if sys.argv[1] == "ports":
        cut(*sys.argv[2:], drop=False)
    else:
        {"box": box, "unpaired": unpaired, "cut": cut, "registers": registers}[sys.argv[1]](*sys.argv[2:])
