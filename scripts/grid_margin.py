import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

# Static IR is linear in the load current, so the drop at 1.25 times the
# workload's power is 1.25 times the drop that signoff measured, and every
# grid current scales by the same factor.
POWER_SCALE = 1.25
IR_BUDGET_PCT = 2.0      # both levels' drops added, per rail
EM_FRACTION = 0.70       # of the technology LEF's DC average limit

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

failures = []


def fail(message):
    failures.append(message)


# TECHNOLOGY LIMITS
def read_limits(lef_path):
    """Layer order, kinds and DC average limits (mA/um for metal, mA/cut for vias)."""
    order, kinds, limits = [], {}, {}
    layer = None
    for number, line in enumerate(Path(lef_path).read_text().splitlines(), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and layer is None and len(words) == 2:
            layer = words[1]
            order.append(layer)
        elif words[0] == "END" and layer is not None and words[1:2] == [layer]:
            layer = None
        elif layer is not None and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                sys.exit(f"grid-margin: unparsed limit in {lef_path} line {number}: {line.strip()}")
            limits[layer] = float(words[2])
    return order, kinds, limits


# SIGNOFF FILES
def read_table(path, columns):
    """Rows of a csv file, with every column present and every line parsed."""
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != columns:
            fail(f"{path}: columns {header}, expected {columns}")
            return rows
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(columns):
                fail(f"{path} line {number}: {len(fields)} fields")
                continue
            row = dict(zip(columns, fields))
            try:
                for key in columns:
                    if "location" in key or key in ("Current", "Voltage"):
                        row[key] = float(row[key])
            except ValueError:
                fail(f"{path} line {number}: unparsed number in {fields}")
                continue
            rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return rows


# GRID SHAPES
class Shapes:
    """Wires, vias and pin shapes of one supply net, in microns."""

    def __init__(self, block, net, cut_layers):
        scale = block.getDbUnitsPerMicron()
        self.wires = defaultdict(list)
        self.pins = defaultdict(list)
        self.vias = defaultdict(list)
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    self.wires[box.getTechLayer().getName()].append(
                        tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                    continue
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                cuts = defaultdict(list)
                for cut in via.getBoxes():
                    layer = cut.getTechLayer()
                    if layer.getName() in cut_layers:
                        cuts[layer.getName()].append(cut)
                for name, boxes in cuts.items():
                    outline = (min(c.xMin() for c in boxes) + x, min(c.yMin() for c in boxes) + y,
                               max(c.xMax() for c in boxes) + x, max(c.yMax() for c in boxes) + y)
                    self.vias[name].append((tuple(value / scale for value in outline), len(boxes)))
        # Pins carry grid current too: the SRAMs' Metal4 pins, and the cells'
        # Metal1 pins, which the solver joins to the rails (pin_joints). Each
        # shape keeps its instance and terminal, or None for a port.
        self.owners = defaultdict(list)
        for iterm in net.getITerms():
            owner = (iterm.getInst().getName(), iterm.getMTerm().getName())
            for layer, rect in iterm.getGeometries():
                self.pins[layer.getName()].append(
                    tuple(value / scale for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
                self.owners[layer.getName()].append(owner)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    self.pins[box.getTechLayer().getName()].append(
                        tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                    self.owners[box.getTechLayer().getName()].append(None)
        self.wire_index = {layer: self._bucket(rects) for layer, rects in self.wires.items()}
        self.pin_index = {layer: self._bucket(rects) for layer, rects in self.pins.items()}
        self.owner_index = {layer: self._bucket(rects, list(zip(rects, self.owners[layer])))
                            for layer, rects in self.pins.items()}
        self.via_index = {layer: self._bucket([outline for outline, _ in entries], entries)
                          for layer, entries in self.vias.items()}

    STEP = 20.0

    def _bucket(self, rects, items=None):
        buckets = defaultdict(list)
        for position, rect in enumerate(rects):
            item = rect if items is None else items[position]
            for i in range(int(rect[0] // self.STEP), int(rect[2] // self.STEP) + 1):
                for j in range(int(rect[1] // self.STEP), int(rect[3] // self.STEP) + 1):
                    buckets[i, j].append(item)
        return buckets

    def _near(self, index, x, y):
        return index.get((int(x // self.STEP), int(y // self.STEP)), [])

    @staticmethod
    def _inside(rect, x, y, margin=1e-4):
        return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin

    def width(self, layer, x0, y0, x1, y1):
        """Width across the current of the widest shape under the segment's middle.

        Wires come first. A pin shape counts only where no wire lies, since a
        cell's supply pin may be far wider than the rail over it.
        """
        for index in (self.wire_index, self.pin_index):
            found = self._width(index.get(layer, {}), x0, y0, x1, y1)
            if found is not None:
                return found
        return None

    def _width(self, index, x0, y0, x1, y1, at=None):
        x, y = ((x0 + x1) / 2, (y0 + y1) / 2) if at is None else at
        widths = []
        for rect in self._near(index, x, y):
            if not self._inside(rect, x, y):
                continue
            if abs(y1 - y0) < 1e-6 and abs(x1 - x0) > 1e-6:
                widths.append(rect[3] - rect[1])
            elif abs(x1 - x0) < 1e-6 and abs(y1 - y0) > 1e-6:
                widths.append(rect[2] - rect[0])
            else:
                widths.append(min(rect[2] - rect[0], rect[3] - rect[1]))
        return max(widths) if widths else None

    def on_wire(self, layer, x, y):
        return any(self._inside(rect, x, y) for rect in self._near(self.wire_index.get(layer, {}), x, y))

    def rail_width(self, layer, x, y):
        """Narrow side of the widest wire under a point: a rail's width."""
        widths = [min(rect[2] - rect[0], rect[3] - rect[1])
                  for rect in self._near(self.wire_index.get(layer, {}), x, y) if self._inside(rect, x, y)]
        return max(widths) if widths else None

    def pin_owners(self, layer, x, y):
        return {owner for rect, owner in self._near(self.owner_index.get(layer, {}), x, y)
                if self._inside(rect, x, y)}

    def pin_width(self, layer, x0, y0, x1, y1, at):
        return self._width(self.pin_index.get(layer, {}), x0, y0, x1, y1, at)

    VIA_REACH = 2.0

    def cuts(self, layer, points):
        """Cut count of the via nearest to either node of a via resistor.

        The solver puts via nodes on its own node grid, up to a micron off the
        cuts, so the nearest via within VIA_REACH is taken.
        """
        index = self.via_index.get(layer, {})
        best = None
        for x, y in points:
            for i in (-1, 0, 1):
                for j in (-1, 0, 1):
                    for outline, count in self._near(index, x + i * self.STEP, y + j * self.STEP):
                        dx = max(outline[0] - x, 0, x - outline[2])
                        dy = max(outline[1] - y, 0, y - outline[3])
                        distance = (dx * dx + dy * dy) ** 0.5
                        if distance <= self.VIA_REACH and (best is None or distance < best[0]):
                            best = (distance, count)
        return None if best is None else best[1]


# ELECTROMIGRATION
def lumped_cuts(rows, shapes, order, kinds):
    """Cuts behind each via resistor, by cut layer and row number.

    The solver lays its nodes on a grid of its own and joins the cuts that
    fall near one node into one resistor: on the top's supply landings
    (flow/top/supply.tcl), where every TopVia1 cut is a via of its own, a
    landing of 9 by 8 cuts came out as 9 resistors whose lower nodes stand
    2.52 um apart. Each via of the net is therefore given to the resistor
    whose lower node lies nearest its centre, within VIA_REACH, and the
    resistor's current is shared by the cuts that it gathered.
    """
    nodes = defaultdict(lambda: defaultdict(list))
    for number, row in enumerate(rows):
        lower, upper = row["Node0 Layer"], row["Node1 Layer"]
        if lower == upper or lower not in order or upper not in order:
            continue
        point = (row["Node0 X location"], row["Node0 Y location"])
        if order.index(lower) > order.index(upper):
            lower, upper = upper, lower
            point = (row["Node1 X location"], row["Node1 Y location"])
        for name in order[order.index(lower) + 1:order.index(upper)]:
            if kinds.get(name) == "CUT":
                key = (int(point[0] // shapes.STEP), int(point[1] // shapes.STEP))
                nodes[name][key].append((point, number))
    gathered = defaultdict(lambda: defaultdict(int))
    for name, buckets in nodes.items():
        for outline, count in shapes.vias.get(name, []):
            x, y = (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2
            best = None
            for i in (-1, 0, 1):
                for j in (-1, 0, 1):
                    key = (int(x // shapes.STEP) + i, int(y // shapes.STEP) + j)
                    for (node_x, node_y), number in buckets.get(key, []):
                        distance = ((node_x - x) ** 2 + (node_y - y) ** 2) ** 0.5
                        if distance <= shapes.VIA_REACH and (best is None or distance < best[0]):
                            best = (distance, number)
            if best is not None:
                gathered[name][best[1]] += count
    return gathered


def read_cell_power(path):
    """Each instance's total power in W from signoff's power/instances.tsv."""
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: columns {header}, expected {columns}")
            return power
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0].replace("\\", "")] = float(fields[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number}: unparsed {line.strip()}")
    if not power:
        fail(f"{path}: no instances")
    return power


def pin_joints(rows, shapes, cell_power, supply):
    """Resistors that join a supply wire to exactly one cell pin.

    Where a cell's supply pin covers the rail, the file has no rail resistor,
    and the rail's current passes through the pin's node by way of the
    resistor from the rail to one of the pin's shapes (a finger). In the
    metal the rail runs whole across the cell, and a finger carries only
    the cell's own current, its power over the supply. Returns {row: (own
    current in A, end on the pin, instance)}.
    """
    joints = {}
    for number, row in enumerate(rows):
        layer = row["Node0 Layer"]
        if layer != row["Node1 Layer"]:
            continue
        ends = [(row["Node0 X location"], row["Node0 Y location"]),
                (row["Node1 X location"], row["Node1 Y location"])]
        wired = [shapes.on_wire(layer, x, y) for x, y in ends]
        if wired.count(True) != 1:
            continue
        pin_end = wired.index(False)
        owners = shapes.pin_owners(layer, *ends[pin_end])
        if len(owners) != 1 or None in owners:
            continue
        instance = owners.pop()[0].replace("\\", "")
        if instance in cell_power:
            joints[number] = (cell_power[instance] / supply, pin_end, instance)
    return joints


def check_em(level, net_name, rows, shapes, order, kinds, limits, worst, joint_counts, cell_power, supply):
    unmatched = 0
    gathered = lumped_cuts(rows, shapes, order, kinds)
    joints = pin_joints(rows, shapes, cell_power, supply)
    passing = []
    for number, row in enumerate(rows):
        current_ma = abs(row["Current"]) * 1e3 * POWER_SCALE
        lower, upper = row["Node0 Layer"], row["Node1 Layer"]
        if lower not in order or upper not in order:
            fail(f"{level} {net_name}: unknown layer in {row}")
            continue
        if lower == upper:
            if lower not in limits:
                fail(f"{level} {net_name}: {lower} has no DC current limit")
                continue
            ends = [(row["Node0 X location"], row["Node0 Y location"]),
                    (row["Node1 X location"], row["Node1 Y location"])]
            if number in joints:
                # Own current on the pin's shape, all of it on the rail
                own_current, pin_end, instance = joints[number]
                finger = shapes.pin_width(lower, *ends[0], *ends[1], at=ends[pin_end])
                rail = shapes.rail_width(lower, *ends[1 - pin_end])
                if not finger or not rail or finger <= 0 or rail <= 0:
                    unmatched += 1
                    continue
                own_ma = min(current_ma, own_current * 1e3 * POWER_SCALE)
                entries = [(lower, own_ma / finger, finger, "um"), (lower, current_ma / rail, rail, "um")]
                passing.append((current_ma - own_ma, instance))
            else:
                width = shapes.width(lower, *ends[0], *ends[1])
                if width is None or width <= 0:
                    unmatched += 1
                    continue
                entries = [(lower, current_ma / width, width, "um")]
        else:
            if order.index(lower) > order.index(upper):
                lower, upper = upper, lower
            between = [name for name in order[order.index(lower) + 1:order.index(upper)]
                       if kinds.get(name) == "CUT"]
            points = [(row["Node0 X location"], row["Node0 Y location"]),
                      (row["Node1 X location"], row["Node1 Y location"])]
            entries = []
            for cut_layer in between:
                if cut_layer not in limits:
                    fail(f"{level} {net_name}: {cut_layer} has no DC current limit")
                    continue
                cuts = gathered[cut_layer].get(number) or shapes.cuts(cut_layer, points)
                if cuts is None:
                    unmatched += 1
                    continue
                entries.append((cut_layer, current_ma / cuts, cuts, "cuts"))
            if not between:
                fail(f"{level} {net_name}: no cut layer between {lower} and {upper}")
        for layer, density, size, unit in entries:
            utilization = 100 * density / limits[layer]
            key = (level, net_name, layer)
            if key not in worst or utilization > worst[key]["utilization"]:
                worst[key] = {"utilization": utilization, "density": density, "size": size, "unit": unit,
                              "current_ma": current_ma, "x": row["Node0 X location"], "y": row["Node0 Y location"]}
    if unmatched:
        fail(f"{level} {net_name}: {unmatched} resistors lie on no shape of the net in the database")
    largest = max(passing, default=(0.0, None))
    joint_counts[level, net_name] = (len(joints), sum(1 for through, _ in passing if through > 1e-6), largest)


# IR DROP
def rail_drop(rows, supply, kind):
    """Worst static drop in volts over the instance pins of one rail."""
    voltages = [row["Voltage"] for row in rows]
    return supply - min(voltages) if kind == "POWER" else max(voltages)


def level_figures(level, out, odb_path, order, kinds, limits, worst, drops, joint_counts, supply):
    report_path = out / "report.json"
    if not report_path.is_file():
        fail(f"{level}: no {report_path}")
        return
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for name in ("ir_drop_pct", "power_mw"):
        if name not in figures:
            fail(f"{level}: {report_path} has no figure {name}")
    if not Path(odb_path).is_file():
        fail(f"{level}: no database {odb_path}")
        return
    power_path = out / "power" / "instances.tsv"
    if not power_path.is_file():
        fail(f"{level}: no {power_path}")
        return
    cell_power = read_cell_power(power_path)

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    cut_layers = {name for name in order if kinds.get(name) == "CUT"}
    supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supply_nets:
        fail(f"{level}: no supply nets in {odb_path}")
    for net in supply_nets:
        name = net.getName()
        current_path = out / "ir" / f"{name}.current.csv"
        voltage_path = out / "ir" / f"{name}.voltage.csv"
        missing = [path for path in (current_path, voltage_path) if not path.is_file()]
        for path in missing:
            fail(f"{level}: no {path}")
        if missing:
            continue
        current_rows = read_table(current_path, CURRENT_COLUMNS)
        voltage_rows = read_table(voltage_path, VOLTAGE_COLUMNS)
        if current_rows:
            check_em(level, name, current_rows, Shapes(block, net, cut_layers), order, kinds, limits, worst,
                     joint_counts, cell_power, supply)
        if voltage_rows:
            drops[level][name] = (net.getSigType(), voltage_rows)
    drops[level]["_figures"] = figures
    drops[level]["_items"] = {item["name"]: item.get("text", "")
                              for item in report.get("checks", {}).get("ir", {}).get("items", [])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply", type=float, required=True, help="volts at the power corner")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "OUT", "ODB"), help="a level's signoff folder and database")
    parser.add_argument("--excerpt", required=True)
    args = parser.parse_args()

    order, kinds, limits = read_limits(args.tech_lef)
    worst, drops, joint_counts = {}, defaultdict(dict), {}
    for level, out, odb_path in args.level:
        level_figures(level, Path(out), odb_path, order, kinds, limits, worst, drops, joint_counts, args.supply)

    lines = [f"Grid margin at {POWER_SCALE} times the workload's power, supply {args.supply:g} V", ""]

    # Drop of every level on each rail, added
    lines.append(f"{'rail':<6} " + " ".join(f"{level + ' mV':>12}" for level, _, _ in args.level)
                 + f" {'sum x1.25 mV':>13} {'% supply':>9} {'budget %':>9}")
    rails = sorted({name for level in drops.values() for name in level if not name.startswith("_")})
    if not rails:
        fail("no rail has a voltage file")
    for rail in rails:
        cells, total = [], 0.0
        for level, _, _ in args.level:
            if rail not in drops[level]:
                fail(f"{level} has no rail {rail}")
                cells.append(f"{'-':>12}")
                continue
            kind, rows = drops[level][rail]
            drop = rail_drop(rows, args.supply, kind)
            # The voltage file must give the drop that signoff itself reported.
            text = drops[level].get("_items", {}).get(f"drop/{rail}", "")
            reported = re.search(r"([0-9.]+) mV", text)
            if not reported:
                fail(f"{level} {rail}: no drop/{rail} item with a drop in mV in report.json")
            elif abs(float(reported.group(1)) - 1e3 * drop) > 0.01:
                fail(f"{level} {rail}: {1e3 * drop:.3f} mV from the voltage file, {reported.group(1)} mV in report.json")
            total += drop
            cells.append(f"{1e3 * drop:12.2f}")
        scaled_pct = 100 * POWER_SCALE * total / args.supply
        lines.append(f"{rail:<6} " + " ".join(cells)
                     + f" {1e3 * POWER_SCALE * total:13.2f} {scaled_pct:9.3f} {IR_BUDGET_PCT:9.2f}")
        if scaled_pct > IR_BUDGET_PCT:
            fail(f"{rail}: {scaled_pct:.3f}% of the supply at {POWER_SCALE} times power")
    for level, _, _ in args.level:
        figures = drops[level].get("_figures", {})
        if figures:
            lines.append(f"{level}: signoff power_mw {figures.get('power_mw', float('nan')):.3f}, "
                         f"ir_drop_pct {figures.get('ir_drop_pct', float('nan')):.4f}")
    lines.append("")

    # Worst segment and via of each layer
    lines.append(f"{'level':<6} {'net':<5} {'layer':<10} {'mA x1.25':>9} {'size':>8} {'density':>9} "
                 f"{'limit':>6} {'use %':>7}  location um")
    for (level, net_name, layer), entry in sorted(worst.items(), key=lambda item: (item[0][0], item[0][1], order.index(item[0][2]))):
        unit = "mA/um" if entry["unit"] == "um" else "mA/cut"
        size = f"{entry['size']:.2f}um" if entry["unit"] == "um" else f"{entry['size']}cut"
        lines.append(f"{level:<6} {net_name:<5} {layer:<10} {entry['current_ma']:9.4f} {size:>8} "
                     f"{entry['density']:9.4f} {limits[layer]:6g} {entry['utilization']:7.2f}  "
                     f"({entry['x']:.2f}, {entry['y']:.2f}) {unit}")
        if entry["utilization"] > 100 * EM_FRACTION:
            fail(f"{level} {net_name} {layer}: {entry['utilization']:.1f}% of the DC limit, "
                 f"above {100 * EM_FRACTION:.0f}%")
    if not worst:
        fail("no grid segment or via was read")
    lines.append("")

    # The joints of cell pins to the rails (see pin_joints)
    lines.append("Joints of cell pins to the rails: the cell's own current on the pin's shape, all on the rail")
    lines.append(f"{'level':<6} {'net':<5} {'joints':>7} {'passing':>8} {'largest passing mA x1.25':>25}  instance")
    for (level, net_name), (count, through, largest) in sorted(joint_counts.items()):
        lines.append(f"{level:<6} {net_name:<5} {count:7d} {through:8d} {largest[0]:25.4f}  {largest[1] or '-'}")
    lines.append("")
    lines += [f"FAIL {message}" for message in failures]
    lines.append("grid-margin: " + ("FAIL" if failures else "PASS"))

    Path(args.excerpt).parent.mkdir(parents=True, exist_ok=True)
    Path(args.excerpt).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
