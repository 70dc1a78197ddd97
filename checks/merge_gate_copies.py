#!/usr/bin/env python3
# Clock gate copy merge

import argparse
import itertools
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
GATE_INPUTS = ("CLK", "ENA", "SE")
COPY_NAME = re.compile(r"^(.*)_cluster(\d+)$")
FUNCTION = re.compile(r"^([A-Z]+\d*)(x\d|xp\d)\w*_ASAP7_75t_(L|SL|R)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
AND_OR = re.compile(r"^(AND|OR|NAND|NOR)[2-5]$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\s+|.", re.S)


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def plain(token):
    return token[1:] if token.startswith("\\") else token


def net_key(tokens):
    return "".join(tokens)


def net_text(tokens):
    return "".join(t + " " if t.startswith("\\") else t for t in tokens)


# Split the netlist into statements of tokens with their places in the text
def statements(text):
    tokens = []
    start = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if start is None:
            start = match.start()
        tokens.append(token)
        if token == ";" or token == "endmodule":
            yield tokens, start, match.end()
            tokens = []
            start = None


# Read one instance's named pin connections
def parse_instance(tokens, start, end):
    if len(tokens) < 4 or tokens[2] != "(":
        return None
    pins = {}
    position = 3
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        if tokens[position + 2] != "(":
            return None
        depth = 1
        position += 3
        net = []
        while depth:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if depth:
                net.append(token)
            position += 1
        pins[pin] = net
        if tokens[position] == ",":
            position += 1
    return Instance(tokens[0], plain(tokens[1]), pins, start, end)


def read_netlist(text):
    instances = []
    modules = 0
    for tokens, start, end in statements(text):
        if tokens[0] == "module":
            modules += 1
        if tokens[0] in KEYWORDS:
            continue
        instance = parse_instance(tokens, start, end)
        if instance is None:
            raise SystemExit(f"Error: cannot read the statement at character {start}: {' '.join(tokens[:6])}")
        instances.append(instance)
    if modules != 1:
        raise SystemExit(f"Error: the netlist must hold exactly one module, not {modules}")
    return instances


# Follow a net up through buffers and inverters to the net that it repeats, and whether it is inverted
def source(key, buffers, inverters):
    inverted = False
    seen = set()
    while key not in seen:
        seen.add(key)
        if key in buffers:
            key = buffers[key]
        elif key in inverters:
            key = inverters[key]
            inverted = not inverted
        else:
            break
    return key, inverted


# Name a cell's logic function, without its drive strength and threshold
def function(cell):
    match = FUNCTION.match(cell)
    return match.group(1) if match else None


# Write an AND, NAND, OR or NOR output as an AND of input signals and whether the traced net inverts it, by
# De Morgan's rule, so that a gate that timing repair has remapped to the other form still compares
def and_form(signal, drivers, buffers, inverters):
    key, inverted = signal
    driver = drivers.get(key)
    if driver is None:
        return None
    match = AND_OR.match(function(driver.cell) or "")
    if not match:
        return None
    inputs = [source(net_key(net), buffers, inverters) for pin, net in sorted(driver.pins.items()) if pin != "Y"]
    if match.group(1) in ("OR", "NOR"):
        inputs = [(input_key, not input_inverted) for input_key, input_inverted in inputs]
    return inverted != (match.group(1) in ("NAND", "OR")), inputs


# Decide whether two traced nets carry the same signal: the same net, the outputs of two cells of one
# function whose inputs carry the same signals pin by pin (in any order for a symmetric function), as where
# timing repair has cloned a gate to share out its load, or two AND or OR forms of one function
def same_signal(first, second, drivers, buffers, inverters, depth=3):
    if first == second:
        return True
    if depth == 0:
        return False
    first_form = and_form(first, drivers, buffers, inverters)
    second_form = and_form(second, drivers, buffers, inverters)
    if first_form and second_form and first_form[0] == second_form[0] and len(first_form[1]) == len(second_form[1]):
        if any(all(same_signal(left, right, drivers, buffers, inverters, depth - 1)
                   for left, right in zip(first_form[1], order))
               for order in itertools.permutations(second_form[1])):
            return True
    if first[1] != second[1]:
        return False
    first_driver = drivers.get(first[0])
    second_driver = drivers.get(second[0])
    if first_driver is None or second_driver is None:
        return False
    kind = function(first_driver.cell)
    if kind is None or kind != function(second_driver.cell):
        return False
    first_inputs = {pin: source(net_key(net), buffers, inverters) for pin, net in first_driver.pins.items() if pin != "Y"}
    second_inputs = {pin: source(net_key(net), buffers, inverters) for pin, net in second_driver.pins.items() if pin != "Y"}
    if set(first_inputs) != set(second_inputs):
        return False
    if SYMMETRIC.match(kind) and sorted(first_inputs.values()) == sorted(second_inputs.values()):
        return True
    return all(same_signal(first_inputs[pin], second_inputs[pin], drivers, buffers, inverters, depth - 1)
               for pin in first_inputs)


def describe(origin):
    key, inverted = origin
    return f"the complement of {key}" if inverted else key


def main():
    parser = argparse.ArgumentParser(description="Merge the per-cluster copies of each clock gate back into the gate")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate-cells", default=r"^ICGx\w+_ASAP7_75t_(L|SL|R)$")
    parser.add_argument("--buffer-cells", default=r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|SL|R)$")
    parser.add_argument("--inverter-cells", default=r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|SL|R)$")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"Reading {arguments.netlist}")
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    instances = read_netlist(text)
    gate_cells = re.compile(arguments.gate_cells)
    buffer_cells = re.compile(arguments.buffer_cells)
    inverter_cells = re.compile(arguments.inverter_cells)
    print(f"  {len(instances)} instances")

    # Map buffer and inverter outputs to their inputs, and every single output to its cell
    buffers = {}
    inverters = {}
    drivers = {}
    for instance in instances:
        if "Y" in instance.pins:
            drivers[net_key(instance.pins["Y"])] = instance
        if "A" not in instance.pins or "Y" not in instance.pins:
            continue
        if buffer_cells.match(instance.cell):
            buffers[net_key(instance.pins["Y"])] = net_key(instance.pins["A"])
        elif inverter_cells.match(instance.cell):
            inverters[net_key(instance.pins["Y"])] = net_key(instance.pins["A"])

    # Pair each copy with its gate
    # A copy is merged only where its clock, enable and test enable repeat those of its gate through buffers,
    # inverters and cloned cells, since two gates with equal inputs give equal clocks. Any other copy stops the
    # merge.
    gates = {instance.name: instance for instance in instances if gate_cells.match(instance.cell)}
    copies = []
    errors = []
    for name, copy in sorted(gates.items()):
        match = COPY_NAME.match(name)
        if not match:
            continue
        gate = gates.get(match.group(1))
        if gate is None:
            errors.append(f"copy {name} has no clock gate {match.group(1)}")
            continue
        for pin in GATE_INPUTS + ("GCLK",):
            if not copy.pins.get(pin) or not gate.pins.get(pin):
                errors.append(f"pin {pin} of {name} or of {gate.name} is not connected")
                break
        else:
            if net_key(copy.pins["GCLK"]) == net_key(gate.pins["GCLK"]):
                errors.append(f"copy {name} drives the clock of {gate.name} itself")
            for pin in GATE_INPUTS:
                copy_source = source(net_key(copy.pins[pin]), buffers, inverters)
                gate_source = source(net_key(gate.pins[pin]), buffers, inverters)
                if not same_signal(copy_source, gate_source, drivers, buffers, inverters):
                    errors.append(f"pin {pin} of {name} is {describe(copy_source)}, but that of {gate.name} is {describe(gate_source)}")
            copies.append((copy, gate))
    print(f"  {len(gates) - len(copies)} clock gates with {len(copies)} copies")
    for error in errors:
        print(f"  error: {error}")
    if errors:
        print(f"FAIL: {len(errors)} faults among the clock gate copies, so they cannot be merged")
        return 1

    # Drop each copy and drive its output from the gate
    removed = sorted((copy.start, copy.end) for copy, gate in copies)
    assigns = [f"  assign {net_text(copy.pins['GCLK'])} = {net_text(gate.pins['GCLK'])};\n" for copy, gate in copies]
    end = text.rindex("endmodule")
    pieces = []
    position = 0
    for start, stop in removed:
        pieces.append(text[position:start])
        position = stop
    pieces.append(text[position:end])
    pieces.extend(assigns)
    pieces.append(text[end:])
    with open(arguments.output, "w") as output:
        output.write("".join(pieces))
    print(f"PASS: {len(copies)} clock gate copies merged into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
