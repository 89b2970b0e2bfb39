#!/usr/bin/env python3
"""usage: cone.py PATCHED.v RELEASED.v LIBERTY OUT.tcl"""
import argparse
import re
import sys
from collections import defaultdict

# NETLIST
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance, pins=None):
    """A register's name: its instance's, or its output net's where Yosys left the instance unnamed."""
    if pins is not None and re.fullmatch(r"_\d+_", instance):
        return pins.get("Q", instance)
    return instance.split("$", 1)[0]


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        name = clean(name)
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in CELL.findall(text):
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(body)})
    aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
    return ports, cells, aliases


def read_directions(path):
    directions = defaultdict(dict)
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found and cell:
            pin = found.group(1)
            continue
        found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if found and cell and pin:
            directions[cell][pin] = found.group(1)
            pin = None
    return directions


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("released")
    parser.add_argument("liberty")
    parser.add_argument("out")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    ports, cells, aliases = read_netlist(args.patched)
    _, released_cells, _ = read_netlist(args.released)
    released = {register_name(name, pins) for name, (master, pins) in released_cells.items() if is_register(master)}
    if not released:
        sys.exit("cone: no registers in the released netlist")

    # DRIVERS AND LOADS
    drivers = {}
    reset_pins = defaultdict(list)
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"cone: {master} of {name} is not in the Liberty file")
        for pin, net in pins.items():
            if pin not in directions[master]:
                sys.exit(f"cone: {master} has no pin {pin}")
            if directions[master][pin] == "output":
                if net in drivers:
                    sys.exit(f"cone: net {net} has two drivers")
                drivers[net] = (name, pin)
            if pin == "RESET_B":
                reset_pins[net].append(name)

    keys = {name: register_name(name, pins) for name, (master, pins) in cells.items() if is_register(master)}
    new_registers = sorted(name for name, key in keys.items() if key not in released)
    if not new_registers:
        sys.exit("cone: the patched netlist adds no register")
    copied = new_registers

    # CONES
    # Each input of a new register is traced back through combinational
    # cells to a port, an old register or a constant. A reset net is named
    # by an old register that shares it, since the released top buffers its
    # resets into trees.
    references = {}
    cone = []
    clocks = {}
    pending = list(copied)
    seen = set(copied)

    def reference(net):
        net = aliases.get(net, net)
        if net in references:
            return references[net]
        if re.fullmatch(r"1'h[01]|1'b[01]", net):
            value = "const:" + net[-1]
        elif net in ports and ports[net] == "input":
            value = "port:" + net
        elif net in drivers:
            driver, pin = drivers[net]
            master = cells[driver][0]
            if is_register(master) and keys[driver] in released:
                if pin != "Q":
                    sys.exit(f"cone: old register {driver} drives {net} from {pin}")
                value = "register:" + keys[driver]
            elif master.startswith("sg13g2_tie"):
                value = "const:" + ("1" if master == "sg13g2_tiehi" else "0")
            elif re.fullmatch(r"sg13g2_buf_\d+", master):
                # Synthesis buffers are left out; the ECO's own repair sizes
                # the copied cone for its place.
                value = reference(cells[driver][1]["A"])
            else:
                value = "new:" + net
                if driver not in seen:
                    seen.add(driver)
                    pending.append(driver)
        else:
            sys.exit(f"cone: net {net} has no driver")
        references[net] = value
        return value

    while pending:
        name = pending.pop()
        master, pins = cells[name]
        cone.append(name)
        for pin, net in sorted(pins.items()):
            if directions[master][pin] != "input" or pin == "CLK":
                continue
            tied = net in drivers and cells[drivers[net][0]][0].startswith("sg13g2_tie")
            if pin == "RESET_B" and not tied and not re.fullmatch(r"1'h[01]|1'b[01]", aliases.get(net, net)):
                sharing = [other for other in reset_pins[net] if keys[other] in released]
                if sharing and net not in references:
                    references[net] = "reset:" + keys[sorted(sharing)[0]]
            reference(net)
        if is_register(master):
            clock = aliases.get(pins.get("CLK", ""), pins.get("CLK", ""))
            if ports.get(clock) != "input":
                sys.exit(f"cone: {name} is clocked by {clock}, not by a clock port")
            clocks[name] = clock

    # OUTPUT
    names = {}
    index = 0
    for name in sorted(cone):
        if is_register(cells[name][0]):
            names[name] = name
        else:
            names[name] = f"eco1_cell_{index}"
            index += 1
    net_names = {}
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/cone.py from {args.patched}\n")
        for name in sorted(cone):
            master, pins = cells[name]
            fields = []
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    fields.append(f"CLK clock:{clocks[name]}")
                    continue
                if directions[master][pin] == "output":
                    target = "new:" + net
                    if net not in references:
                        references[net] = target
                else:
                    target = reference(net)
                if target.startswith("new:"):
                    plain = target[4:]
                    if plain not in net_names:
                        net_names[plain] = f"eco1_net_{len(net_names)}"
                    target = "new:" + net_names[plain]
                fields.append(f"{pin} {target}")
            register = " register" if is_register(master) else ""
            out.write(f"eco_cell {{{names[name]}}} {master} {{{' '.join(fields)}}}{register}\n")
        # Outputs of new registers that the copied cones leave unread
        for name in copied:
            net = cells[name][1]["Q"]
            out.write(f"eco_output {{{keys[name]}}} {{{names[name]}}} new:{net_names.get(net, '')}\n")

    counts = defaultdict(int)
    for name in cone:
        counts[cells[name][0]] += 1
    registers = sum(1 for name in cone if is_register(cells[name][0]))
    print(f"cone: {len(copied)} new registers, {len(cone)} cells in all, {registers} registers")
    for master in sorted(counts):
        print(f"  {master} {counts[master]}")
    boundary = sorted(set(value for value in references.values() if not value.startswith("new:")))
    print(f"cone: {len(boundary)} boundary signals")
    for value in boundary:
        print(f"  {value}")


if __name__ == "__main__":
    main()
