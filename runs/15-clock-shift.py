#!/usr/bin/env python3
"""Compare the clock arrivals of two routed tops (runs/15-clock-shift.tcl
output): each clock net's registers that moved by more than 20 ps, the
latest register of each side, and the listed nets' loads side by side."""
import sys
from collections import defaultdict


def read(path):
    pins, nets, current = {}, {}, None
    with open(path) as stream:
        for line in stream:
            field = line.split()
            if not field:
                continue
            if field[0] == "net":
                current = field[1]
                nets[current] = {"driver": float(field[2]), "at": (float(field[3]), float(field[4])), "loads": {}}
            elif field[0] == "load":
                nets[current]["loads"][field[1]] = tuple(float(v) for v in field[2:6])
            elif len(field) == 4:
                pins[field[0]] = (float(field[1]), field[2], field[3])
            else:
                sys.exit(f"clock-shift: unparsed line in {path}: {line.strip()}")
    if not pins:
        sys.exit(f"clock-shift: no clock pins in {path}")
    return pins, nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: 15-clock-shift.py BEFORE AFTER")
    before, before_nets = read(sys.argv[1])
    after, after_nets = read(sys.argv[2])
    shift = defaultdict(list)
    for pin in before.keys() & after.keys():
        shift[after[pin][2]].append(after[pin][0] - before[pin][0])
    print(f"clock pins: {len(before)} before, {len(after)} after, {len(after.keys() - before.keys())} new")
    print("parent nets whose registers moved by more than 0.020 ns (max, min shift in ns):")
    for parent, values in sorted(shift.items(), key=lambda item: -max(abs(v) for v in item[1])):
        if max(abs(v) for v in values) > 0.020:
            print(f"  {parent:45s} {len(values):4d} registers  {max(values):+.3f} {min(values):+.3f}")
    for side, pins in (("before", before), ("after", after)):
        latest = max(pins, key=lambda pin: pins[pin][0] if "clk_core" in pins[pin][1] + pins[pin][2] else -1)
        print(f"latest clk_core register {side}: {latest} {pins[latest][0]:.3f} ns")
    for name in sorted(before_nets.keys() & after_nets.keys()):
        b, a = before_nets[name], after_nets[name]
        print(f"net {name}: driver at ({a['at'][0]:.0f}, {a['at'][1]:.0f}) um, arrival {b['driver']:.3f} / {a['driver']:.3f} ns; loads: arrival, slew before / after (ns)")
        for pin in sorted(a["loads"]):
            ax, ay = a["loads"][pin][2:4]
            if pin in b["loads"]:
                bl = b["loads"][pin]
                old = f"{bl[0]:.3f} {bl[1]:.3f}"
            else:
                old = "  new      "
            print(f"  {pin:38s} {old} / {a['loads'][pin][0]:.3f} {a['loads'][pin][1]:.3f} at ({ax:.0f}, {ay:.0f}) um")


main()
