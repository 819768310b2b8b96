"""Fan-in cones of the changed and new registers of a resynthesized netlist.

Reads the netlist of the patched RTL and the names of the registers whose
next state changed or that are new, walks back from their inputs to
registers, macros, partitions and ports, and writes the cones as Tcl lists
for the layout ECO.
"""

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbpq?_\d|sg13g2_dllrq_\d|sg13g2_s?lgcp_\d|sg13g2_mux2_2|RM_IHPSG13_|rx_section)")
FLOP = re.compile(r"^sg13g2_dfrbpq?_(\d)$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
# Pins that come from the register beside which a new flop is placed.
SHARED_PINS = ("CLK", "RESET_B")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = set()
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(4)}[{bit}]")
        else:
            ports.add(match.group(4))
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        header = INSTANCE.match(lines[index])
        if header and header.group(1) not in ("module", "input", "output", "wire"):
            master, name = header.group(1), plain(header.group(2))
            body = []
            index += 1
            while not lines[index].strip().startswith(");"):
                body.append(lines[index])
                index += 1
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(" ".join(body) + " ")}
            cells[name] = (master, pins)
        index += 1
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers", help="a line a register: 'changed' or 'new', then its instance name, "
                        "or 'renamed', its name and the name of the base register that it replaces")
    parser.add_argument("output")
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    listed = [line.split() for line in Path(args.registers).read_text().splitlines() if line.strip()]
    bad = [entry for entry in listed
           if not (len(entry) == 2 and entry[0] in ("changed", "new") or len(entry) == 3 and entry[0] == "renamed")]
    if bad or not listed:
        sys.exit(f"unreadable register list: {bad or 'empty'}")
    targets = [entry[1] for entry in listed]
    new_flops = [entry[1] for entry in listed if entry[0] == "new"]
    # A renamed register keeps the base's flop, its place and its scan
    # chain, and takes the new name and the new cone.
    renamed = [(entry[1], entry[2]) for entry in listed if entry[0] == "renamed"]
    missing = [name for name in targets if name not in cells]
    if missing:
        sys.exit(f"registers not in the netlist: {missing}")

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)

    # CONES
    # Each gate records which registers' cones hold it.
    cone = []
    seen = set()
    stack = []
    for name in targets:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin not in SHARED_PINS:
                stack.append((net, name))
    while stack:
        net, owner = stack.pop()
        if (net, owner) in seen:
            continue
        seen.add((net, owner))
        if net not in driver:
            if net not in ports:
                sys.exit(f"net {net} has no driver and is no input port")
            continue
        name, _ = driver[net]
        master, pins = cells[name]
        if name in targets or SEQUENTIAL.match(master):
            continue
        cone.append(name)
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                stack.append((input_net, owner))
    cone = sorted(set(cone))

    # A new flop takes its clock and reset from a changed register on the
    # same nets.
    odd = [name for name in new_flops if not FLOP.match(cells[name][0])]
    if odd:
        sys.exit(f"new registers that are no plain flop: {odd}")
    def reference(name):
        pins = cells[name][1]
        for other in targets:
            if other != name and all(cells[other][1].get(pin) == pins.get(pin) for pin in SHARED_PINS):
                return other
        sys.exit(f"no register shares the clock and reset of {name}")

    def source(net):
        if net in driver:
            name, pin = driver[net]
            if name in targets or name in cone:
                return f"new {net}"
            return f"base {{{name}}} {pin}"
        return f"port {{{net}}}"

    # OUTPUT
    lines = ["# Generated by flow/eco_cones.py from the patched netlist; do not edit."]
    lines.append(f"set eco_targets {{{' '.join('{' + name + '}' for name in targets)}}}")
    lines.append(f"set eco_renamed {{{' '.join('{{' + new + '} {' + old + '}}' for new, old in renamed)}}}")
    # Gates and new flops that no input port reaches have a whole cycle and
    # may stand anywhere. The rest is placed by the changed registers,
    # since the port's budget leaves little for wire.
    cone_set = set(cone)
    memo = {}

    def reads_port(net):
        if net not in driver:
            return net in ports
        name = driver[net][0]
        if name not in cone_set:
            return False
        if name not in memo:
            memo[name] = False
            memo[name] = any(reads_port(input_net) for pin, input_net in cells[name][1].items()
                             if pin not in OUTPUT_PINS)
        return memo[name]

    for name in cone:
        reads_port(cells[name][1][next(pin for pin in cells[name][1] if pin in OUTPUT_PINS)])
    free = [name for name in cone if not memo[name]]
    free += [name for name in new_flops
             if not any(reads_port(net) for pin, net in cells[name][1].items() if pin == "D")]
    lines.append(f"set eco_free {{{' '.join('{' + name + '}' for name in free)}}}")
    records = []
    for name in cone:
        master, pins = cells[name]
        connections = " ".join(f"{{{pin} {{{source(net) if pin not in OUTPUT_PINS else 'new ' + net}}}}}"
                               for pin, net in sorted(pins.items()))
        records.append(f"  {{gate {{{name}}} {master} {{{connections}}}}}")
    for name in targets:
        master, pins = cells[name]
        flop = FLOP.match(master)
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                connections.append(f"{{{pin} {{new {net}}}}}")
            elif pin in SHARED_PINS and flop and name in new_flops:
                connections.append(f"{{{pin} {{like {{{reference(name)}}}}}}}")
            elif pin not in SHARED_PINS:
                connections.append(f"{{{pin} {{{source(net)}}}}}")
        kind = "flop" if name in new_flops else "register"
        records.append(f"  {{{kind} {{{name}}} {master} {{{' '.join(connections)}}}}}")
    lines.append("set eco_records {")
    lines.extend(records)
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{len(targets)} registers, {len(cone)} gates in their cones")


if __name__ == "__main__":
    main()
