import argparse
import math
import os
import re
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

CHANNEL_LIMIT = 40.0     # um, plain channel between the slices of a row
CLOCK_CLEARANCE = 8.0    # um in x from clk_core to any other south pin, for its non-default rule
CLOCK_OFFSET = 4.0       # um, clk_core from the middle of the south channel
SLICE_MASTER = "tse_slice"

# quadrant and orientation of each slice
SLICES = {
    "u_slice0": ("north", "west", "R0"),
    "u_slice1": ("north", "east", "MY"),
    "u_slice2": ("south", "west", "MX"),
    "u_slice3": ("south", "east", "R180"),
}

# row, orientation and pin window side of each spine SRAM
SRAMS = {
    "u_sb_lo": ("south", "MX", "west"),
    "u_sb_hi": ("north", "R0", "east"),
}

# fixed pin groups, scan ports apart
GROUPS = {
    "west": re.compile(r"(rec|bc)_\w+(\[\d+\])?|cap_in\[\d+\]"),
    "east": re.compile(r"cand_\w+(\[\d+\])?|cap_out\[\d+\]"),
    "north": re.compile(r"apb_\w+(\[\d+\])?|pclk|presetn"),
    "south": re.compile(r"clk_core|rst_core_n|scan_en|test_mode"),
}
SOUTH_PORTS = {"clk_core", "rst_core_n", "scan_en", "test_mode"}
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]")

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def plain(name):
    return name.replace("\\", "")


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chain_counts(path):
    text = open(path).read()
    counts = {}
    for name in ("SLICE_CHAINS", "CORE_CHAINS", "APB_CHAINS"):
        match = re.search(rf"\b{name}\s*=\s*(\d+)", text)
        counts[name] = int(match.group(1)) if match else None
    return counts


def um(value, dbu):
    return f"{value / dbu:.2f}"


# SETTINGS
def check_settings(settings):
    spine = settings.get("TOP_SPINE_HEIGHT", "")
    report(re.fullmatch(r"[0-9.]+", spine) is not None, "settings/spine_height",
           f"TOP_SPINE_HEIGHT = {spine or 'unset'}")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    report(len(halo) == 2, "settings/halo", f"MACRO_PLACE_HALO = {' '.join(halo) or 'unset'}")
    layers = {}
    for direction, edges in (("H", ("west", "east")), ("V", ("north", "south"))):
        names = settings.get(f"IO_PLACER_{direction}", "").split()
        report(bool(names), f"settings/io_layers_{direction.lower()}",
               f"IO_PLACER_{direction} = {' '.join(names) or 'unset'}")
        for edge in edges:
            layers[edge] = set(names)
    return (float(spine) if spine else None,
            [float(value) for value in halo] if len(halo) == 2 else None,
            layers)


# SLICES
def find_slices(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER}


def check_slices(block, dbu, slices):
    die = block.getDieArea()
    core = block.getCoreArea()
    middle_x = (die.xMin() + die.xMax()) / 2
    middle_y = (die.yMin() + die.yMax()) / 2
    report(sorted(slices) == sorted(SLICES), "slice/count",
           f"{len(slices)} {SLICE_MASTER} instances ({some(slices) or 'none'})")

    boxes = {}
    for name, (row, side, orient) in SLICES.items():
        inst = slices.get(name)
        if inst is None:
            report(False, f"slice/{name}", "not found")
            continue
        box = inst.getBBox()
        boxes[name] = box
        found_row = "north" if (box.yMin() + box.yMax()) / 2 > middle_y else "south"
        found_side = "east" if (box.xMin() + box.xMax()) / 2 > middle_x else "west"
        report(found_row == row and found_side == side and inst.getOrient() == orient, f"slice/{name}",
               f"{found_row}-{found_side} {inst.getOrient()} at {um(box.xMin(), dbu)} {um(box.yMin(), dbu)}, "
               f"wanted {row}-{side} {orient}")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"slice/{name}/status",
               inst.getPlacementStatus())

    outside = [name for name, box in boxes.items()
               if box.xMin() < core.xMin() or box.yMin() < core.yMin()
               or box.xMax() > core.xMax() or box.yMax() > core.yMax()]
    report(not outside, "slice/core", f"{len(boxes) - len(outside)} of {len(boxes)} slices inside the core"
           + (f", not {some(outside)}" if outside else ""))

    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first}/{second}")
    report(not overlaps, "slice/overlap", f"{len(overlaps)} overlapping pairs" + (f", {some(overlaps)}" if overlaps else ""))
    return boxes


def row_boxes(boxes, row):
    west = [box for name, box in boxes.items() if SLICES[name][0] == row and SLICES[name][1] == "west"]
    east = [box for name, box in boxes.items() if SLICES[name][0] == row and SLICES[name][1] == "east"]
    return (west[0] if west else None), (east[0] if east else None)


def check_channels(block, dbu, boxes, spine_height):
    spans = {}
    widths = {}
    for row in ("north", "south"):
        west, east = row_boxes(boxes, row)
        if west is None or east is None:
            report(False, f"channel/{row}", "row is missing a slice")
            continue
        width = east.xMin() - west.xMax()
        widths[row] = width
        spans[row] = (west.xMax(), east.xMin())
        report(0 < width / dbu <= CHANNEL_LIMIT, f"channel/{row}",
               f"{um(width, dbu)} um from {um(west.xMax(), dbu)} to {um(east.xMin(), dbu)}, "
               f"at most {CHANNEL_LIMIT:.0f} um")
        report(west.yMin() == east.yMin() and west.yMax() == east.yMax(), f"channel/{row}/aligned",
               f"slices at y {um(west.yMin(), dbu)} and {um(east.yMin(), dbu)}")
    if len(widths) == 2:
        report(widths["north"] == widths["south"], "channel/rows",
               f"north {um(widths['north'], dbu)} um, south {um(widths['south'], dbu)} um")

    norths = [box for name, box in boxes.items() if SLICES[name][0] == "north"]
    souths = [box for name, box in boxes.items() if SLICES[name][0] == "south"]
    if not norths or not souths:
        report(False, "spine/height", "a row of slices is missing")
        return spans, None
    spine = (max(box.yMax() for box in souths), min(box.yMin() for box in norths))
    rows = list(block.getRows())
    if not rows or spine_height is None:
        report(False, "spine/height", f"{um(spine[1] - spine[0], dbu)} um, "
               + ("no rows in the block" if not rows else "no TOP_SPINE_HEIGHT"))
        return spans, spine
    row_height = rows[0].getSite().getHeight()
    wanted = math.ceil(spine_height * dbu / row_height - 1e-6) * row_height
    report(spine[1] - spine[0] == wanted, "spine/height",
           f"{um(spine[1] - spine[0], dbu)} um from y {um(spine[0], dbu)} to {um(spine[1], dbu)}, "
           f"wanted {um(wanted, dbu)} um ({spine_height:g} um in whole {um(row_height, dbu)} um rows)")
    return spans, spine


# SPINE SRAMS
def find_srams(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"(?:^|[./])(\w+)[./]u_macro$", plain(inst.getName()))
        if match and match.group(1) in SRAMS:
            found.setdefault(match.group(1), []).append(inst)
    return found


def pin_window(slices, names):
    edges = []
    for name in names:
        inst = slices.get(name)
        if inst is None:
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            edges += [box.xMin(), box.xMax()]
    return (min(edges), max(edges)) if edges else None


def check_srams(block, dbu, slices, spine, halo):
    found = find_srams(block)
    if halo is None or spine is None:
        report(False, "sram", "no halo or spine to measure against")
        return
    halo_x, halo_y = (round(value * dbu) for value in halo)
    rows = list(block.getRows())
    row_height = rows[0].getSite().getHeight() if rows else 0
    for wrapper, (row, orient, side) in SRAMS.items():
        insts = found.get(wrapper, [])
        if len(insts) != 1:
            report(False, f"sram/{wrapper}", f"{len(insts)} SRAM instances found")
            continue
        inst = insts[0]
        box = inst.getBBox()
        report(inst.getOrient() == orient, f"sram/{wrapper}/orientation", f"{inst.getOrient()}, wanted {orient}")

        gap = box.yMin() - spine[0] if row == "south" else spine[1] - box.yMax()
        report(halo_y <= gap <= halo_y + 2 * row_height and box.yMin() >= spine[0] and box.yMax() <= spine[1],
               f"sram/{wrapper}/row", f"{um(gap, dbu)} um from the {row} slices, "
               f"wanted {halo[1]:g} um halo plus at most two rows")

        names = [name for name, place in SLICES.items() if place[0] == row]
        window = pin_window(slices, names)
        if window is None:
            report(False, f"sram/{wrapper}/window", f"no pin window on the {row} slices")
            continue
        clear = window[0] - box.xMax() if side == "west" else box.xMin() - window[1]
        report(clear >= halo_x, f"sram/{wrapper}/window",
               f"{um(clear, dbu)} um {side} of the {row} pin windows ({um(window[0], dbu)} to "
               f"{um(window[1], dbu)}), at least {halo[0]:g} um")


# PINS
def pin_edges(block):
    """Edge of each placed signal pin shape, or None off the die edge."""
    die = block.getDieArea()
    pins = {}
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            if not bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
                continue
            for box in bpin.getBoxes():
                if box.xMin() == die.xMin():
                    edge = "west"
                elif box.xMax() == die.xMax():
                    edge = "east"
                elif box.yMax() == die.yMax():
                    edge = "north"
                elif box.yMin() == die.yMin():
                    edge = "south"
                else:
                    edge = None
                shapes.append((edge, box))
        if shapes:
            pins[bterm.getName()] = shapes
        else:
            unplaced.append(bterm.getName())
    return pins, unplaced


def edge_of(pins, name):
    edges = {edge for edge, _ in pins.get(name, [])}
    return edges.pop() if len(edges) == 1 else None


def check_pins(block, dbu, pins, unplaced, layers, spans, spine):
    die = block.getDieArea()
    report(not unplaced, "pins/placed", f"{len(pins)} of {len(pins) + len(unplaced)} signal ports placed"
           + (f", not {some(unplaced)}" if unplaced else ""))

    outside = [name for name, shapes in pins.items()
               if any(box.xMin() < die.xMin() or box.yMin() < die.yMin()
                      or box.xMax() > die.xMax() or box.yMax() > die.yMax() for _, box in shapes)]
    report(not outside, "pins/die", f"{len(outside)} pins reach outside the die" + (f", {some(outside)}" if outside else ""))

    inland = [name for name, shapes in pins.items() if any(edge is None for edge, _ in shapes)]
    report(not inland, "pins/edge", f"{len(inland)} pins off the die edge" + (f", {some(inland)}" if inland else ""))

    # every pin against the stretch of its edge
    for edge in ("west", "east", "north", "south"):
        if edge in ("west", "east"):
            stretch = spine
            where = "the spine"
        else:
            stretch = spans.get(edge)
            where = f"the {edge} channel"
        on_edge = [(name, box) for name, shapes in pins.items() for found, box in shapes if found == edge]
        names = {name for name, _ in on_edge}
        if stretch is None:
            report(False, f"pins/{edge}", f"{len(names)} pins, no span of {where} to hold them to")
            continue
        if edge in ("west", "east"):
            astray = {name for name, box in on_edge if box.yMin() < stretch[0] or box.yMax() > stretch[1]}
            span = f"y {um(stretch[0], dbu)} to {um(stretch[1], dbu)}"
        else:
            astray = {name for name, box in on_edge if box.xMin() < stretch[0] or box.xMax() > stretch[1]}
            span = f"x {um(stretch[0], dbu)} to {um(stretch[1], dbu)}"
        report(not astray, f"pins/{edge}", f"{len(names)} pins, {len(names) - len(astray)} within {where} ({span})"
               + (f", not {some(astray)}" if astray else ""))
        wrong = {name for name, box in on_edge if box.getTechLayer().getName() not in layers.get(edge, set())}
        report(not wrong, f"pins/{edge}/layers",
               f"{len(names) - len(wrong)} of {len(names)} on {' '.join(sorted(layers.get(edge, []))) or 'no layer'}"
               + (f", not {some(wrong)}" if wrong else ""))

    # fixed groups
    unplanned = []
    for name in pins:
        if SCAN_PORT.fullmatch(name):
            continue
        planned = [edge for edge, pattern in GROUPS.items() if pattern.fullmatch(name)]
        if not planned:
            unplanned.append(name)
    report(not unplanned, "pins/plan", f"{len(unplanned)} ports in no pin group" + (f", {some(unplanned)}" if unplanned else ""))
    for edge, pattern in GROUPS.items():
        members = [name for name in pins if pattern.fullmatch(name)]
        astray = [name for name in members if edge_of(pins, name) != edge]
        report(bool(members) and not astray, f"pins/group_{edge}",
               f"{len(members) - len(astray)} of {len(members)} ports of the group on the {edge} edge"
               + (f", not {some(astray)}" if astray else ""))

    south = {name for name in pins if edge_of(pins, name) == "south"}
    report(south == SOUTH_PORTS, "pins/south_only", f"south edge holds {some(south, 6) or 'nothing'}"
           + (f", wanted exactly {some(SOUTH_PORTS)}" if south != SOUTH_PORTS else ""))


def check_clock(dbu, pins, spans):
    shapes = pins.get("clk_core", [])
    span = spans.get("south")
    if not shapes or span is None or edge_of(pins, "clk_core") != "south":
        report(False, "clock/centre", "clk_core is not on the south edge between the south slices")
        report(False, "clock/clearance", "no clk_core pin to measure from")
        return
    clock_x = [(box.xMin() + box.xMax()) / 2 for _, box in shapes]
    middle = (span[0] + span[1]) / 2
    offset = max(abs(x - middle) for x in clock_x)
    report(offset <= CLOCK_OFFSET * dbu, "clock/centre",
           f"clk_core at x {um(clock_x[0], dbu)}, {um(offset, dbu)} um from the channel middle "
           f"{um(middle, dbu)}, at most {CLOCK_OFFSET:g} um")

    # centre to centre, as the pin placer counts its slots
    nearest = None
    neighbour = None
    for name, others in pins.items():
        if name == "clk_core":
            continue
        for edge, box in others:
            if edge != "south":
                continue
            distance = min(abs((box.xMin() + box.xMax()) / 2 - x) for x in clock_x)
            if nearest is None or distance < nearest:
                nearest, neighbour = distance, name
    if nearest is None:
        report(True, "clock/clearance", "no other pin on the south edge")
        return
    report(nearest >= CLOCK_CLEARANCE * dbu, "clock/clearance",
           f"{um(nearest, dbu)} um in x to the nearest south pin ({neighbour}), at least {CLOCK_CLEARANCE:g} um")


# SCAN
def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def is_repeater(inst):
    if inst.getMaster().isBlock() or inst.getMaster().findMTerm("CLK") is not None:
        return False
    signals = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    inputs = [iterm for iterm in signals if iterm.isInputSignal()]
    outputs = [iterm for iterm in signals if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def signal_net(inst, output):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL" and (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            return iterm.getNet()
    return None


def source_of(bterm):
    """The slice or scan flop that drives an output port, past port buffers."""
    net = bterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName() == SLICE_MASTER:
            return inst
        if is_scan_flop(inst) and drivers[0].getMTerm().getName() == "Q":
            return inst
        if not is_repeater(inst):
            return None
        net = signal_net(inst, output=False)
    return None


def loads_of(bterm):
    """The slices and scan flops that an input port feeds, past port buffers."""
    found = {}
    stack = [bterm.getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() == SLICE_MASTER:
                found[inst.getName()] = inst
            elif is_scan_flop(inst) and iterm.getMTerm().getName() == "SCD":
                found[inst.getName()] = inst
            elif is_repeater(inst):
                stack.append(signal_net(inst, output=True))
    return list(found.values())


def check_scan(block, dbu, pins, counts):
    die = block.getDieArea()
    middle_x = (die.xMin() + die.xMax()) / 2
    if None in counts.values():
        report(False, "scan/package", f"chain counts from tse_pkg: {counts}")
        return
    top_chains = counts["CORE_CHAINS"] + counts["APB_CHAINS"]
    total = top_chains + len(SLICES) * counts["SLICE_CHAINS"]

    ports = {name: SCAN_PORT.fullmatch(name) for name in pins}
    ports = {name: (match.group(1), int(match.group(2))) for name, match in ports.items() if match}
    listed = {bterm.getName() for bterm in block.getBTerms() if SCAN_PORT.fullmatch(bterm.getName())}
    report(len(listed) == 2 * total and len(ports) == len(listed), "scan/ports",
           f"{len(listed)} scan ports, {len(ports)} placed, wanted {2 * total} "
           f"({top_chains} top chains and {len(SLICES)} x {counts['SLICE_CHAINS']} slice chains)")

    sides = {}
    for name in ports:
        sides[name] = edge_of(pins, name)
    off = [name for name, edge in sides.items() if edge not in ("west", "east")]
    west = sum(1 for edge in sides.values() if edge == "west")
    east = sum(1 for edge in sides.values() if edge == "east")
    report(not off, "scan/edges", f"{west} west, {east} east, {len(off)} elsewhere" + (f" ({some(off)})" if off else ""))

    # top chains follow the half where their last flop lies
    for chain in range(top_chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        bterm = block.findBTerm(scan_out)
        last = source_of(bterm) if bterm is not None else None
        if last is None or last.getMaster().isBlock():
            report(False, f"scan/chain_{chain}", f"no scan flop drives {scan_out}")
            continue
        box = last.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        half = "west" if centre < middle_x else "east"
        found = {port: sides.get(port) for port in (scan_in, scan_out)}
        report(all(edge == half for edge in found.values()), f"scan/chain_{chain}",
               f"ends at x {um(centre, dbu)} in the {half} half, "
               + ", ".join(f"{port} {edge or 'unplaced'}" for port, edge in found.items()))

    # slice chains by the slice their ports reach
    for index, name in enumerate(sorted(SLICES)):
        side = SLICES[name][1]
        first = top_chains + index * counts["SLICE_CHAINS"]
        own = [f"scan_{kind}[{chain}]" for kind in ("in", "out")
               for chain in range(first, first + counts["SLICE_CHAINS"])]
        elsewhere = []
        astray = []
        for port in own:
            bterm = block.findBTerm(port)
            if sides.get(port) != side:
                astray.append(port)
            if bterm is None:
                elsewhere.append(port)
                continue
            reached = [source_of(bterm)] if port.startswith("scan_out") else loads_of(bterm)
            reached = [inst.getName() for inst in reached if inst is not None]
            if reached != [name]:
                elsewhere.append(port)
        report(not elsewhere and not astray, f"scan/{name}",
               f"scan ports [{first}:{first + counts['SLICE_CHAINS'] - 1}], "
               f"{len(own) - len(elsewhere)} of {len(own)} reach {name}, "
               f"{len(own) - len(astray)} on the {side} edge"
               + (f", not reaching {some(elsewhere)}" if elsewhere else "")
               + (f", elsewhere {some(astray)}" if astray else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and pin check of a placed tse_top")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/top/config.mk"), help="the top's ORFS config.mk")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl/tse_pkg.sv"), help="tse_pkg.sv, for the chain counts")
    args = parser.parse_args()

    print(f"top floorplan check of {args.odb}")
    missing = [path for path in (args.odb, args.config, args.package) if not os.path.isfile(path)]
    if missing:
        report(False, "inputs", f"missing {', '.join(missing)}")
        print(f"{len(failures)} failed")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        report(False, "inputs", f"no block in {args.odb}")
        print(f"{len(failures)} failed")
        return 1
    dbu = block.getDbUnitsPerMicron()

    spine_height, halo, layers = check_settings(read_settings(args.config))
    slices = find_slices(block)
    boxes = check_slices(block, dbu, slices)
    spans, spine = check_channels(block, dbu, boxes, spine_height)
    check_srams(block, dbu, slices, spine, halo)
    pins, unplaced = pin_edges(block)
    check_pins(block, dbu, pins, unplaced, layers, spans, spine)
    check_clock(dbu, pins, spans)
    check_scan(block, dbu, pins, read_chain_counts(args.package))

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
