#!/usr/bin/env python3
"""Lists the cells that a functional ECO copies from a resynthesized netlist.

The fan-in cones of the named registers are traced back to other registers,
ports and constants. Cells inside the cones become new cells, nets inside
become new nets, and a cone input is named by the register and pin that drive
it, since register names match between the netlists and net names do not.
The result is a Tcl list that the ECO stage reads.
"""

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def liberty_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
    return directions


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = set()
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            for name in re.findall(r"(\\\S+|\w+)\s*(?:,|$)", statement[len(keyword):]):
                ports.add(clean(name))
            continue
        if keyword in ("wire", "reg"):
            continue
        if keyword == "assign":
            sys.exit(f"eco_cone: assign statements are not handled: {statement[:80]}")
        found = STATEMENT.match(statement)
        if not found:
            sys.exit(f"eco_cone: unparsed statement: {statement[:80]}")
        master, name, connections = found.groups()
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(connections)}
        cells[clean(name)] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="glob patterns of the new registers")
    parser.add_argument("--prefix", required=True, help="name prefix of new gates and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    ports, cells = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"eco_cone: {master} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output" and net:
                drivers[net] = (name, pin)

    def is_register(name):
        return "CLK" in cells[name][1] or "GATE" in cells[name][1]

    targets = sorted(name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not targets:
        sys.exit("eco_cone: no register matches " + " ".join(args.registers))
    for name in targets:
        if not is_register(name):
            sys.exit(f"eco_cone: {name} is not a register")

    # cone walk from each new register's data pin
    inside = []
    seen = set(targets)
    inputs = {}
    stack = [cells[name][1]["D"] for name in targets]
    while stack:
        net = stack.pop()
        if net in inputs or net.startswith("1'b"):
            continue
        if net in ports:
            sys.exit(f"eco_cone: the cone reaches port {net}")
        if net not in drivers:
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = drivers[net]
        if name in targets:
            continue
        if is_register(name):
            inputs[net] = (name, pin)
            continue
        if name in seen:
            continue
        seen.add(name)
        inside.append(name)
        master, pins = cells[name]
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "input":
                stack.append(input_net)

    # nets named inside the patch
    local = {}

    def net_item(net):
        if net == "1'b0" or net == "1'b1":
            return f"{{tie {net[-1]}}}"
        if net in inputs:
            name, pin = inputs[net]
            return f"{{register {{{name}}} {pin}}}"
        if net not in local:
            local[net] = f"{args.prefix}net_{len(local)}"
        return f"{{new {local[net]}}}"

    lines = []
    for index, name in enumerate(sorted(inside, key=lambda item: (cells[item][0], item))):
        master, pins = cells[name]
        items = " ".join(f"{pin} {net_item(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{gate {args.prefix}cell_{index} {master} {{{items}}}}}")
    for name in targets:
        master, pins = cells[name]
        items = []
        for pin, net in sorted(pins.items()):
            if pin in ("CLK", "RESET_B"):
                items.append(f"{pin} {{{pin.lower()}}}")
            else:
                items.append(f"{pin} {net_item(net)}")
        lines.append(f"  {{register {{{name}}} {master} {{{' '.join(items)}}}}}")

    with open(args.out, "w") as handle:
        handle.write("# cells of the patch, from " + args.netlist + "\n")
        handle.write("set eco_cells {\n" + "\n".join(lines) + "\n}\n")
    registers_in = len({name for name, _ in inputs.values()})
    print(f"eco_cone: {len(targets)} registers, {len(inside)} gates, {len(local)} new nets, "
          f"{len(inputs)} inputs from {registers_in} registers")
    for net, (name, pin) in sorted(inputs.items()):
        print(f"eco_cone: input {name}/{pin}")


if __name__ == "__main__":
    main()
