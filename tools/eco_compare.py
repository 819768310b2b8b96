"""Helpers around eqcheck for the ECO: the partition's box, and the changed
and new registers from eqcheck's report of the base against the patched
netlist."""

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


def registers(report, out):
    data = json.loads(Path(report).read_text())
    if data.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"the compare ended {data.get('verdict')}, not with a difference")
    diagnosis = data.get("diagnosis") or {}
    if diagnosis.get("undecided") or diagnosis.get("open"):
        sys.exit("the compare left points undecided")
    lines = []
    for point in diagnosis.get("failing", []):
        name, _, pin = point["golden"].rpartition(":")
        if pin != "data":
            sys.exit(f"a register differs at {point['golden']}, which the ECO does not handle")
        lines.append(f"changed {name}")
    for register in diagnosis.get("unmatched", []):
        if register["design"] != "golden" or register["cause"] != "no partner":
            sys.exit(f"a register of the base has no partner: {register}")
        lines.append(f"new {register['register']}")
    if not lines:
        sys.exit("the compare names no register")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} registers: " + ", ".join(lines))


if __name__ == "__main__":
    {"box": box, "registers": registers}[sys.argv[1]](*sys.argv[2:])
