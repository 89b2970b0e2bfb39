import argparse
import re
import sys

import odb

TARGET_UTILIZATION = 52.0   # percent, at RTL freeze
UTILIZATION_TOLERANCE = 3.0  # percentage points either way
BALANCE = 0.10               # longest and shortest chain within 10 % of the longest
TOP_SIGNAL_LAYER = "Metal5"

# wrapper: (edge, orientation) of each SRAM
MACROS = {
    "u_bm_lo": ("north", "R0"),
    "u_bm_hi": ("north", "R0"),
    "u_ts": ("south", "MX"),
    "u_ptr": ("south", "MX"),
}
ROWS = {"north": ["u_bm_lo", "u_bm_hi"], "south": ["u_ts", "u_ptr"]}

SYNC_FIRST = re.compile(r"(^|\.)u_[a-z0-9_]*sync\.")

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chain_count(path):
    text = open(path).read()
    match = re.search(r"SLICE_CHAINS\s*=\s*(\d+)", text)
    return int(match.group(1))


def layer_rank(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


# SETTINGS
def check_settings(settings, tech):
    top = settings.get("MAX_ROUTING_LAYER", "")
    rank = layer_rank(tech, top)
    limit = layer_rank(tech, TOP_SIGNAL_LAYER)
    report(rank is not None and rank <= limit, "settings/max_routing_layer",
           f"MAX_ROUTING_LAYER = {top or 'unset'}, at most {TOP_SIGNAL_LAYER}")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    report(len(halo) == 2, "settings/halo", f"MACRO_PLACE_HALO = {' '.join(halo) or 'unset'}")
    return [float(value) for value in halo] if len(halo) == 2 else [0.0, 0.0]


# UTILIZATION
def check_utilization(block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    low = TARGET_UTILIZATION - UTILIZATION_TOLERANCE
    high = TARGET_UTILIZATION + UTILIZATION_TOLERANCE
    report(low <= utilization <= high, "utilization",
           f"{utilization:.1f} % ({cells:.0f} um2 cells, {macros:.0f} um2 macros, "
           f"{core_area:.0f} um2 core), target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


# MACROS
def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"(?:^|[./])(\w+)[./]u_macro$", inst.getName())
        if match and match.group(1) in MACROS:
            found.setdefault(match.group(1), []).append(inst)
    return found


def check_macros(block, dbu, gap):
    core = block.getCoreArea()
    found = find_macros(block)
    boxes = {}
    for wrapper, (edge, orient) in MACROS.items():
        insts = found.get(wrapper, [])
        if len(insts) != 1:
            report(False, f"macro/{wrapper}", f"{len(insts)} SRAM instances found")
            continue
        inst = insts[0]
        box = inst.getBBox()
        boxes[wrapper] = box
        report(inst.getOrient() == orient, f"macro/{wrapper}/orientation",
               f"{inst.getOrient()}, wanted {orient} (only R0 or MX allowed)")
        flush = box.yMax() == core.yMax() if edge == "north" else box.yMin() == core.yMin()
        report(flush, f"macro/{wrapper}/edge",
               f"y {box.yMin() / dbu:.2f} to {box.yMax() / dbu:.2f}, flush with the {edge} core edge")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro/{wrapper}/status",
               inst.getPlacementStatus())
    for edge, names in ROWS.items():
        if not all(name in boxes for name in names):
            continue
        first = boxes[names[0]]
        report(first.xMin() == core.xMin(), f"macro/row_{edge}/west",
               f"{names[0]} at x {first.xMin() / dbu:.2f}, flush with the west core edge")
        for west, east in zip(names, names[1:]):
            spacing = (boxes[east].xMin() - boxes[west].xMax()) / dbu
            report(abs(spacing - gap) < 1e-6, f"macro/row_{edge}/{east}",
                   f"{spacing:.2f} um east of {west}, wanted {gap:.2f} um")
    return boxes


def check_halos(block, boxes, halo, dbu):
    halo_x, halo_y = (int(round(value * dbu)) for value in halo)
    core = block.getCoreArea()
    for wrapper, box in boxes.items():
        keep_out = odb.Rect(max(box.xMin() - halo_x, core.xMin()), max(box.yMin() - halo_y, core.yMin()),
                            min(box.xMax() + halo_x, core.xMax()), min(box.yMax() + halo_y, core.yMax()))
        inside = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if (cell.xMin() < keep_out.xMax() and cell.xMax() > keep_out.xMin()
                    and cell.yMin() < keep_out.yMax() and cell.yMax() > keep_out.yMin()):
                inside.append(inst.getName())
        report(not inside, f"halo/{wrapper}",
               f"{len(inside)} cells within {halo[0]:g} x {halo[1]:g} um" + (f", e.g. {inside[0]}" if inside else ""))


# PINS
def check_pins(block, boxes, tech, dbu):
    core = block.getCoreArea()
    die = block.getDieArea()
    south = [box for name, box in boxes.items() if MACROS[name][0] == "south"]
    west_end = max((box.xMax() for box in south), default=core.xMin())
    limit = layer_rank(tech, TOP_SIGNAL_LAYER)
    astray = []
    high = []
    supplies = []
    count = 0
    for bterm in block.getBTerms():
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in pins:
                for shape in pin.getBoxes():
                    if shape.getTechLayer().getName() != "TopMetal1":
                        supplies.append(bterm.getName())
            continue
        count += 1
        if not pins:
            astray.append(bterm.getName())
        for pin in pins:
            for shape in pin.getBoxes():
                on_edge = shape.yMin() == die.yMin() and shape.xMin() >= west_end and shape.xMax() <= core.xMax()
                if not on_edge:
                    astray.append(bterm.getName())
                if shape.getTechLayer().getRoutingLevel() > limit:
                    high.append(bterm.getName())
    report(not astray, "pins/south_edge",
           f"{count - len(set(astray))} of {count} signal pins on the south edge east of x {west_end / dbu:.2f}"
           + (f", not {sorted(set(astray))[:4]}" if astray else ""))
    report(not high, "pins/layers", f"{len(set(high))} signal pins above {TOP_SIGNAL_LAYER}")
    report(not supplies, "pins/supply", "supply pins on TopMetal1 only"
           + (f", not {sorted(set(supplies))}" if supplies else ""))


def check_wiring(block, tech):
    limit = layer_rank(tech, TOP_SIGNAL_LAYER)
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        for shape in wire.getShapes():
            if shape.getTechLayer().getRoutingLevel() > limit:
                high.add(net.getName())
    report(not high, "routing/signal_layers", f"{len(high)} signal nets routed above {TOP_SIGNAL_LAYER}")
    top_metal2 = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    top_metal2 += 1
    report(top_metal2 == 0, "routing/top_metal2", f"{top_metal2} supply shapes on TopMetal2")


# SCAN
def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def is_repeater(inst):
    signals = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    inputs = [iterm for iterm in signals if iterm.isInputSignal()]
    outputs = [iterm for iterm in signals if iterm.isOutputSignal()]
    return not inst.getMaster().isBlock() and len(inputs) == 1 and len(outputs) == 1 \
        and inst.getMaster().findMTerm("CLK") is None


def repeater_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def follow(net, seen):
    """Scan flops and output ports fed by net, through buffers and inverters."""
    flops = []
    ports = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            if is_scan_flop(inst) and name == "SCD":
                flops.append(inst)
            elif iterm.isInputSignal() and is_repeater(inst):
                stack.append(repeater_output(inst))
    return flops, ports


def check_scan(block, chains):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if not is_scan_flop(inst) and re.match(r"sg13g2_df", inst.getMaster().getName())]
    report(not plain, "scan/swapped", f"{len(flops)} scan flops, {len(plain)} flops left unswapped")

    enable = block.findBTerm("scan_en")
    enabled = set()
    if enable is not None:
        stack = [enable.getNet()]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCE" and is_scan_flop(inst):
                    enabled.add(inst.getName())
                elif iterm.isInputSignal() and is_repeater(inst):
                    stack.append(repeater_output(inst))
    report(len(enabled) == len(flops), "scan/enable", f"{len(enabled)} of {len(flops)} scan flops on scan_en")

    lengths = []
    on_chain = set()
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None:
            report(False, f"scan/chain_{chain}", "no scan_in port")
            continue
        seen = set()
        net = start.getNet()
        order = []
        ports = []
        while True:
            loads, ports = follow(net, seen)
            if len(loads) > 1:
                report(False, f"scan/chain_{chain}", f"forks into {len(loads)} flops after {len(order)}")
                break
            if not loads:
                break
            inst = loads[0]
            if inst.getName() in on_chain:
                report(False, f"scan/chain_{chain}", f"meets {inst.getName()} a second time")
                break
            order.append(inst)
            on_chain.add(inst.getName())
            net = inst.findITerm("Q").getNet()
        ends = f"scan_out[{chain}]" in ports
        last = order[-1].getName().replace("\\", "") if order else "nothing"
        report(ends and bool(order), f"scan/chain_{chain}",
               f"{len(order)} flops from scan_in[{chain}] to {ports or 'no port'}, last {last}")
        report(not SYNC_FIRST.search(last), f"scan/chain_{chain}/end", "not a synchronizer's first stage")
        lengths.append(len(order))

    report(len(lengths) == chains and len(on_chain) == len(flops), "scan/coverage",
           f"{len(lengths)} chains of {chains}, {len(on_chain)} of {len(flops)} scan flops on a chain")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report(spread <= BALANCE, "scan/balance",
               f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f} % (at most {100 * BALANCE:.0f} %)")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed tse_slice")
    parser.add_argument("odb")
    parser.add_argument("--config", required=True, help="the slice's ORFS config.mk")
    parser.add_argument("--package", required=True, help="tse_pkg.sv, for SLICE_CHAINS")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = float(block.getDbUnitsPerMicron())
    print(f"floorplan check of {args.odb}")

    settings = read_settings(args.config)
    halo = check_settings(settings, tech)
    gap = float(settings.get("SLICE_SRAM_GAP", "nan"))
    report(gap == gap, "settings/sram_gap", f"SLICE_SRAM_GAP = {settings.get('SLICE_SRAM_GAP', 'unset')}")
    check_utilization(block, dbu)
    boxes = check_macros(block, dbu, gap)
    check_halos(block, boxes, halo, dbu)
    check_pins(block, boxes, tech, dbu)
    check_wiring(block, tech)
    check_scan(block, read_chain_count(args.package))

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
