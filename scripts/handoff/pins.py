import argparse
import ast
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

# grid_margin.py runs its check when imported, so its scale and limit
# fraction are read from its source to keep one copy of each.
GRID_MARGIN = Path(__file__).resolve().parent.parent / "grid_margin.py"
GRID_RULES = {node.targets[0].id: ast.literal_eval(node.value)
              for node in ast.parse(GRID_MARGIN.read_text()).body
              if isinstance(node, ast.Assign) and isinstance(node.targets[0], ast.Name)
              and node.targets[0].id in ("POWER_SCALE", "EM_FRACTION")}
POWER_SCALE = GRID_RULES["POWER_SCALE"]
EM_FRACTION = GRID_RULES["EM_FRACTION"]

EDGES = ["west", "north", "east", "south"]
SUPPLY_TYPES = ("POWER", "GROUND")
TAP_BALANCE = 0.01      # tap currents against the IR run's total

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


# PINS
def pin_edge(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return None


def signal_pins(block):
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_TYPES:
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail(f"port {bterm.getName()} has {len(boxes)} pin shapes, expected 1")
            continue
        box = boxes[0]
        edge = pin_edge(box, die)
        if edge is None:
            fail(f"port {bterm.getName()} lies on no die edge")
            continue
        pins.append({
            "port": bterm.getName(),
            "direction": bterm.getIoType().lower(),
            "edge": edge,
            "x": um((box.xMin() + box.xMax()) / 2, block),
            "y": um((box.yMin() + box.yMax()) / 2, block),
            "layer": box.getTechLayer().getName(),
            "width": um(box.xMax() - box.xMin(), block),
            "height": um(box.yMax() - box.yMin(), block),
        })
    return pins


def bus_of(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def pin_rows(pins):
    groups = defaultdict(list)
    for pin in pins:
        bus, bit = bus_of(pin["port"])
        groups[(pin["edge"], bus)].append((bit, pin))
    rows = []
    for (edge, bus), members in groups.items():
        along = [pin["y"] if edge in ("west", "east") else pin["x"] for _, pin in members]
        bits = [bit for bit, _ in members if bit is not None]
        name = f"``{bus}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else \
            f"``{members[0][1]['port']}``"
        layers = sorted({pin["layer"] for _, pin in members})
        directions = sorted({pin["direction"] for _, pin in members})
        rows.append((EDGES.index(edge), min(along), [
            edge, name, "/".join(directions), str(len(members)),
            f"{min(along):,.2f}", f"{max(along):,.2f}", ", ".join(layers)]))
    return [row for _, _, row in sorted(rows)]


# TAPS
def supply_taps(block):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    taps = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLY_TYPES:
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                taps.append({
                    "net": bterm.getName(),
                    "edge": "north" if box.yMin() > middle else "south",
                    "layer": box.getTechLayer().getName(),
                    "box": [um(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())],
                })
    return sorted(taps, key=lambda tap: (tap["net"], EDGES.index(tap["edge"]), tap["box"][0]))


def ir_power(log_path):
    """Total power (W) from the solver's report."""
    power = re.search(r"^Total power\s*:\s*(\S+) W", Path(log_path).read_text(), re.M)
    if not power:
        sys.exit(f"pins: no total power in {log_path}")
    return float(power.group(1))


# Each tap is a source of the solver, so the current that a tap feeds is
# the sum over the resistors that leave its box.
def tap_currents(taps, current_path):
    def inside(box, x, y):
        return box[0] - 1e-4 <= x <= box[2] + 1e-4 and box[1] - 1e-4 <= y <= box[3] + 1e-4

    sums = [0.0] * len(taps)
    with open(current_path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[-1] != "Current" or len(header) != 7:
            sys.exit(f"pins: unexpected columns {header} in {current_path}")
        for number, fields in enumerate(reader, 2):
            try:
                x0, y0, x1, y1, current = (float(fields[i]) for i in (1, 2, 4, 5, 6))
            except (ValueError, IndexError):
                sys.exit(f"pins: unparsed line {number} of {current_path}: {fields}")
            for index, tap in enumerate(taps):
                if inside(tap["box"], x0, y0) != inside(tap["box"], x1, y1):
                    sums[index] += abs(current)
    return sums


def dc_limit(lef_path, layer):
    """DCCURRENTDENSITY AVERAGE of a layer, mA/um for metal and mA/um2 for a cut."""
    text = Path(lef_path).read_text()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    limit = match and re.search(r"^\s*DCCURRENTDENSITY AVERAGE\s+([\d.]+)\s*;", match.group(1), re.M)
    if not limit:
        sys.exit(f"pins: no DC limit for {layer} in {lef_path}")
    return float(limit.group(1))


def cut_rule(lef_path, layer):
    """Width, spacing and enclosure of a cut layer."""
    text = Path(lef_path).read_text()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    if not match:
        sys.exit(f"pins: no layer {layer} in {lef_path}")
    body = match.group(1)
    try:
        width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))
        spacing = float(re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M).group(1))
        enclosure = max(float(value) for value in re.search(
            r"^\s*ENCLOSURE BELOW\s+([\d.]+)\s+([\d.]+)", body, re.M).groups())
    except AttributeError:
        sys.exit(f"pins: no width, spacing or enclosure for {layer} in {lef_path}")
    return width, spacing, enclosure


def cuts_that_fit(box, width, spacing, enclosure):
    pitch = width + spacing
    columns = math.floor((box[2] - box[0] - 2 * enclosure - width) / pitch) + 1
    rows = math.floor((box[3] - box[1] - 2 * enclosure - width) / pitch) + 1
    return max(columns, 0) * max(rows, 0)


# TABLES
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply", type=float, required=True, help="volts at the power corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="the database's source, to name in the tables")
    parser.add_argument("--via", default="TopVia2", help="the cut layer that lands the chip's rails")
    parser.add_argument("--rail", default="TopMetal2")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = f".. generated by scripts/handoff/pins.py from {args.label or args.odb}\n\n"

    # PIN TABLE
    pins = signal_pins(block)
    with open(out / "pins.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(pins[0]))
        writer.writeheader()
        for pin in sorted(pins, key=lambda pin: (EDGES.index(pin["edge"]), pin["y"] if pin["edge"] in ("west", "east") else pin["x"])):
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in pin.items()})
    counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in EDGES}
    (out / "pins.rst").write_text(source + list_table(
        ["edge", "ports", "dir", "pins", "from (um)", "to (um)", "layers"], pin_rows(pins)))
    print("pins: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f", {len(pins)} in all")

    # TAP TABLE
    taps = supply_taps(block)
    if not taps:
        fail("no supply pins in the database")
    width, spacing, enclosure = cut_rule(args.tech_lef, args.via)
    per_cut = dc_limit(args.tech_lef, args.via) * width * width * EM_FRACTION   # mA a cut, read per square micron
    per_um = dc_limit(args.tech_lef, args.rail) * EM_FRACTION                   # mA per um of rail width

    rows = []
    notes = []
    outlines = set()
    for net in sorted({tap["net"] for tap in taps}):
        mine = [tap for tap in taps if tap["net"] == net]
        watts, volts = ir_power(Path(args.ir) / f"{net}.log"), args.supply
        currents = tap_currents(mine, Path(args.ir) / f"{net}.current.csv")
        expected = watts / volts
        if abs(sum(currents) - expected) > TAP_BALANCE * expected:
            fail(f"{net} taps feed {sum(currents) * 1e3:.2f} mA, the IR run {expected * 1e3:.2f} mA")
        notes.append(f".. {net}: {sum(currents) * 1e3 * POWER_SCALE:.2f} mA at {POWER_SCALE} x, "
                     f"the IR run's report giving {watts:g} W at {volts} V\n")
        for tap, current in zip(mine, currents):
            scaled = current * 1e3 * POWER_SCALE
            box = tap["box"]
            outlines.add((tap["layer"], round(box[2] - box[0], 3), round(box[3] - box[1], 3),
                          cuts_that_fit(box, width, spacing, enclosure)))
            rows.append([
                f"``{net}``", tap["edge"], f"{(box[0] + box[2]) / 2:,.2f}", f"{box[1]:,.2f} to {box[3]:,.2f}",
                f"{scaled:.1f}", str(math.ceil(scaled / per_cut)), f"{math.ceil(scaled / per_um * 10) / 10:.1f}"])
            print(f"taps: {net} {tap['edge']} x {(box[0] + box[2]) / 2:.2f} um, {scaled:.2f} mA at {POWER_SCALE} x")
    if len(outlines) != 1:
        fail(f"the taps differ in layer, size or {args.via} room: {sorted(outlines)}")
    for layer, tap_width, tap_height, room in sorted(outlines):
        notes.append(f".. every tap: {layer}, {tap_width} x {tap_height} um, room for {room} {args.via} cuts\n")
    notes.append(f".. {args.via} {per_cut:.2f} mA a cut and {args.rail} {per_um:.2f} mA/um, "
                 f"{EM_FRACTION:.0%} of the LEF limits\n")
    (out / "taps.rst").write_text(source + "".join(notes) + "\n" + list_table(
        ["rail", "edge", "x centre (um)", "y (um)", f"mA at {POWER_SCALE} x",
         f"{args.via} cuts", f"{args.rail} width (um)"], rows))
    print("".join(notes).replace(".. ", "taps: "), end="")

    print(f"pins: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
