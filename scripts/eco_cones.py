#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a flat gate-level netlist, written for the ECO stage.

For a functional ECO on a routed database, the patched RTL is synthesized again and only the
cones of the registers that the patch changes are taken into the database. This script reads
the new netlist and writes, as Tcl, every combinational cell in the data-input cone of each
register whose name matches --registers, back to registers, macros, ports and constants, with
its connections. Cone nets are numbered; a leaf net names its register and output pin, or its
port. The ECO stage (flow/rgm_carrier/eco.tcl) connects the leaves to the database's own nets of
the same registers, whose names the flow keeps.

    eco_cones.py --netlist NEW.v --lef CELLS.lef ... --registers REGEX --out cones.tcl

A netlist that the parser does not understand in full (an assign, a constant of more than one
bit, an unknown cell, a pin without a direction) stops the script with an error, as does a
register pattern that matches nothing.
"""

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*;\s*$", re.S)
# Pins that clock a cell: a cell with one is sequential and ends a cone.
CLOCK_PINS = {"CLK", "clk", "CK"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: direction}}."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


def net_name(text):
    """A net as the netlist writes it, unescaped: \\a.b[3]  -> a.b[3], bus[3] stays."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        port = PORT.match(statement + ";")
        if port:
            direction, _, msb, lsb, names = port.groups()
            for name in names.split(","):
                name = net_name(name)
                if msb is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: statement not understood: {statement[:120]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            # A bus pin takes a concatenation, its first element at the highest bit.
            if net.startswith("{") and net.endswith("}"):
                bits = [element for element in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    bit = bit.strip()
                    if not bit or "'" in bit and not re.fullmatch(r"1'b[01]", bit):
                        fail(f"{path}: {name}: bit {index} of {pin}, {bit!r}, is not handled")
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                continue
            if "{" in net or "'" in net and not re.fullmatch(r"1'b[01]", net):
                fail(f"{path}: {name}: connection {pin} to {net} is not handled")
            if net:
                connections[pin] = net_name(net)
        instances.append((master, net_name(name), connections))
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="regular expression on instance names")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    masters = read_lef_pins(options.lef)
    ports, instances = read_netlist(options.netlist)

    drivers = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port, None)
    by_name = {}
    for master, name, connections in instances:
        if master not in masters:
            fail(f"{name}: cell {master} is in no LEF")
        by_name[name] = (master, connections)
        for pin, net in connections.items():
            direction = masters[master].get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} of {master} has no direction")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = ("cell", name, pin)

    def sequential(master):
        return bool(CLOCK_PINS & set(masters[master])) or not master.endswith(("_L", "_R", "_SL"))

    pattern = re.compile(options.registers)
    targets = sorted(name for name, (master, _) in by_name.items()
                     if pattern.search(name) and sequential(master))
    if not targets:
        fail(f"no register matches {options.registers}")

    cone = set()
    leaves = {}
    queue = deque()
    for target in targets:
        master, connections = by_name[target]
        if "D" not in connections:
            fail(f"register {target} has no D connection")
        queue.append(connections["D"])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            leaves[net] = ("constant", net[-1], "")
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        kind, name, pin = drivers[net]
        if kind == "port":
            leaves[net] = ("port", name, "")
            continue
        master, connections = by_name[name]
        if sequential(master):
            leaves[net] = ("register", name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in connections.items():
            if masters[master][input_pin] == "INPUT":
                queue.append(input_net)

    numbers = {net: index for index, net in enumerate(sorted(seen))}

    def tcl(word):
        return "{" + word + "}"

    with open(options.out, "w") as out:
        out.write(f"# generated-by: scripts/eco_cones.py from {options.netlist}; do not edit\n")
        out.write(f"# {len(targets)} registers, {len(cone)} cone cells, {len(leaves)} leaf nets\n")
        out.write("set eco_targets {\n")
        for target in targets:
            out.write(f"    {{{tcl(target)} {numbers[by_name[target][1]['D']]}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net in sorted(leaves, key=numbers.get):
            kind, name, pin = leaves[net]
            out.write(f"    {{{numbers[net]} {kind} {tcl(name)} {tcl(pin)}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cone):
            master, connections = by_name[name]
            pins = " ".join(f"{{{pin} {numbers[net]}}}" for pin, net in sorted(connections.items())
                            if net in numbers)
            out.write(f"    {{{tcl(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(targets)} registers, {len(cone)} cone cells, {len(leaves)} leaf nets"
          f" ({sum(1 for kind, _, _ in leaves.values() if kind == 'register')} registers,"
          f" {sum(1 for kind, _, _ in leaves.values() if kind == 'port')} ports,"
          f" {sum(1 for kind, _, _ in leaves.values() if kind == 'constant')} constants)")


if __name__ == "__main__":
    main()
