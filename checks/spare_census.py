#!/usr/bin/env python3
# Spare cell census

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "H", "L"}
TIES = {"tiehi", "tielo"}
KIND_INPUTS = {
    "nand": {"A", "B"}, "nor": {"A", "B"}, "inv": {"A"}, "xor": {"A", "B"}, "buf": {"A"},
    "aoi": {"A1", "A2", "B1", "B2"}, "oai": {"A1", "A2", "B1", "B2"}, "mux": {"A1", "A2", "B1", "B2"},
    "flop": {"D"},
}


def read_netlist(path):
    cells = {}
    loads = Counter()
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name.lstrip("\\")] = (master, connections)
        for pin, net in connections.items():
            if pin not in OUTPUTS and net:
                loads[net] += 1
    return cells, loads


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells that a layout's netlist uses and leaves")
    parser.add_argument("netlist")
    parser.add_argument("--used", type=int, help="number of used spare cells that the layout must have")
    parser.add_argument("--renamed", help="file of spare names and the names that the ECO gave them, one pair a line")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    errors = []

    # Give renamed spares their spare names back
    if args.renamed:
        for line in open(args.renamed):
            if not line.strip():
                continue
            spare, name = line.replace("\\", "").split()
            if name not in cells or spare in cells:
                errors.append(f"{spare} was not renamed {name} in the netlist")
                continue
            cells[spare] = cells.pop(name)
    used = []
    left = Counter()
    groups = set()

    # Sort each spare into used or left, and check its pins
    for name, (master, pins) in sorted(cells.items()):
        match = SPARE.match(name)
        if not match or match.group(2) in TIES:
            continue
        group, kind = match.groups()
        groups.add(int(group))
        tie_nets = {f"spare_{group}_tiehi_net", f"spare_{group}_tielo_net"}
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS and pin not in ("CLK", "SE", "SI")}
        for pin in sorted(KIND_INPUTS.get(kind, set())):
            if not inputs.get(pin):
                errors.append(f"{name}/{pin} is left open")
        if kind not in KIND_INPUTS:
            errors.append(f"{name} is of no known spare kind")
        if kind == "flop":
            in_use = inputs.get("D") not in tie_nets
            output = pins.get("QN", "")
        else:
            output = pins.get("Y", "")
            in_use = bool(output)
            if not in_use and any(net not in tie_nets for net in inputs.values()):
                errors.append(f"{name} drives nothing but has an input off its ties")
        if in_use:
            if not output or loads[output] == 0:
                errors.append(f"{name} is used but its output drives nothing")
            used.append((int(group), kind, master))
        else:
            left[kind] += 1

    # Report the census
    print(f"spare groups: {len(groups)}")
    print("used:")
    for group, kind, master in sorted(used):
        print(f"  group {group:2d}  {kind:5s} {master}")
    print("left: " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))
    print(f"spare cells used {len(used)}, left {sum(left.values())}")
    if args.used is not None and len(used) != args.used:
        errors.append(f"{len(used)} spare cells are used, not {args.used}")
    for error in errors:
        print(f"  error: {error}")
    print(f"spare census: {'FAIL' if errors else 'PASS'}")
    return 1 if errors or not groups else 0


if __name__ == "__main__":
    sys.exit(main())
