import argparse
import json
import os
import re
import sys

BALANCE = 0.10   # (longest - shortest) / longest, for each level's own chains
RESET_PORTS = {"tse_slice": ["rst_n"], "tse_top": ["rst_core_n", "presetn"]}
SLICE_MASTER = "tse_slice"

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def plain(name):
    return name.replace("\\", "")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> expression
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    for line in open(path):
        text = line.strip()
        if depth == 1:
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
        elif depth == 2 and cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text)
            pin = match.group(1) if match else None
            if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                cell.sequential = True
            if text.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
        elif depth == 3 and cell is not None and pin is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)', text)
            if match:
                cell.pins[pin] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match:
                cell.functions[pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if depth < 2:
            pin = None
        if depth < 1:
            cell = None
    return cells


# Liberty functions evaluated in three values, None for unknown.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = xor()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, xor())
        return node

    def expression():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate_tree(tree, value):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return value(tree[1])
    if kind == "not":
        operand = evaluate_tree(tree[1], value)
        return None if operand is None else 1 - operand
    left = evaluate_tree(tree[1], value)
    right = evaluate_tree(tree[2], value)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# NETLIST MODEL
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}          # pin -> net
        self.directions = {}    # pin -> input, output or inout


class Design:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port bit -> (direction, net)
        self.instances = {}
        self.loads = {}         # net -> [(instance, pin)]
        self.drivers = {}       # net -> [(instance, pin)]

    def index(self):
        self.loads = {}
        self.drivers = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                direction = instance.directions.get(pin, "inout")
                if direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((instance, pin))
                if direction in ("output", "inout"):
                    self.drivers.setdefault(net, []).append((instance, pin))
        self.port_nets = {}
        for port, (direction, net) in self.ports.items():
            self.port_nets.setdefault(net, []).append((port, direction))


def read_odb(path):
    try:
        import odb
    except ImportError:
        sys.exit(f"scan_chains: {path} needs the odb module (run under openroad -python)")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    design = Design(block.getName())

    def usable(net):
        return net is not None and net.getSigType() not in ("POWER", "GROUND")

    for bterm in block.getBTerms():
        net = bterm.getNet()
        if usable(net):
            design.ports[plain(bterm.getName())] = (bterm.getIoType().lower(), plain(net.getName()))
    for inst in block.getInsts():
        instance = Instance(plain(inst.getName()), inst.getMaster().getName())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not usable(net):
                continue
            pin = iterm.getMTerm().getName()
            instance.pins[pin] = plain(net.getName())
            instance.directions[pin] = iterm.getIoType().lower()
        design.instances[instance.name] = instance
    design.index()
    return design


# Flat netlists as written by OpenROAD: ports, wires, assigns and cell instances.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(path):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        end = tokens.index("endmodule", position)
        name = plain(tokens[position + 1])
        modules[name] = tokens[position:end]
        position = end + 1
    return modules


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    return statements


def declared_ranges(module_tokens):
    """Port directions and vector ranges of one module."""
    directions = {}
    ranges = {}
    for statement in split_statements(module_tokens):
        if not statement or statement[0] not in ("input", "output", "inout", "wire"):
            continue
        words = statement[1:]
        bounds = None
        if words and words[0] == "[":
            close = words.index("]")
            bounds = (int(words[1]), int(words[3]))
            words = words[close + 1:]
        for word in words:
            if word == ",":
                continue
            name = plain(word)
            if bounds is not None:
                ranges[name] = bounds
            if statement[0] != "wire":
                directions[name] = statement[0]
    return directions, ranges


def bit_names(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expand(tokens, ranges):
    """Bits of one connection expression, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
            position += 1
            continue
        name = plain(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                position += 6
            else:
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
            continue
        bits += bit_names(name, ranges)
        position += 1
    return bits


def read_verilog(path, cells, macros, top=None):
    modules = read_modules(path)
    if not modules:
        sys.exit(f"scan_chains: no module in {path}")
    name = top or list(modules)[-1]
    if name not in modules:
        sys.exit(f"scan_chains: no module {name} in {path}")
    body = modules[name]
    directions, ranges = declared_ranges(body)
    design = Design(name)
    aliases = {}

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    statements = split_statements(body)
    instances = []
    for statement in statements[1:]:
        if not statement or statement[0] in ("input", "output", "inout", "wire"):
            continue
        if statement[0] == "assign":
            equals = statement.index("=")
            left = expand(statement[1:equals], ranges)
            right = expand(statement[equals + 1:], ranges)
            for target, source in zip(left, right):
                if resolve(target) != resolve(source):
                    aliases[resolve(target)] = resolve(source)
            continue
        instances.append(statement)

    for port, direction in directions.items():
        for bit in bit_names(port, ranges):
            design.ports[bit] = (direction, bit)

    for statement in instances:
        master = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            position += 1
        if position + 2 >= len(statement) or statement[position + 1] != "(" or statement[-1] != ")" \
                or not re.match(r"[A-Za-z_\\]", master):
            sys.exit(f"scan_chains: unparsed statement in {path}: {' '.join(statement[:6])}")
        instance = Instance(plain(statement[position]), master)
        library = cells.get(master)
        macro = macros.get(master)
        position += 2
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                sys.exit(f"scan_chains: unnamed connection on {instance.name} in {path}")
            pin = plain(statement[position + 1])
            depth = 0
            start = position + 2
            end = start
            while True:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                if depth == 0:
                    break
                end += 1
            bits = expand(statement[start + 1:end], ranges)
            if macro is not None and pin in macro[1]:
                pin_bits = bit_names(pin, macro[1])
            elif len(bits) > 1:
                pin_bits = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
            else:
                pin_bits = [pin]
            for pin_bit, net in zip(pin_bits, bits):
                instance.pins[pin_bit] = net
                if library is not None:
                    instance.directions[pin_bit] = library.pins.get(pin, "inout")
                elif macro is not None:
                    instance.directions[pin_bit] = macro[0].get(pin, "inout")
            position = end + 1
        design.instances[instance.name] = instance

    for instance in design.instances.values():
        for pin, net in instance.pins.items():
            instance.pins[pin] = resolve(net)
    design.ports = {port: (direction, resolve(net)) for port, (direction, net) in design.ports.items()}
    design.index()
    return design


def read_design(path, cells, macros, top=None):
    if path.endswith(".odb"):
        return read_odb(path)
    return read_verilog(path, cells, macros, top)


# CLASSES OF CELL
def library_cell(cells, instance):
    return cells.get(instance.master)


def is_scan_flop(cells, instance):
    cell = library_cell(cells, instance)
    return cell is not None and cell.sequential and "SCD" in cell.pins and "SCE" in cell.pins


def is_plain_flop(cells, instance):
    cell = library_cell(cells, instance)
    return cell is not None and cell.sequential and "CLK" in cell.pins and "SCD" not in cell.pins


def repeater(cells, instance):
    """(input, output, inverting) of a buffer, inverter or delay cell, else None."""
    cell = library_cell(cells, instance)
    if cell is None or cell.sequential or cell.clock_gate:
        return None
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function.strip("()") == inputs[0]:
        return inputs[0], outputs[0], False
    if function in (f"!({inputs[0]})", f"!{inputs[0]}", f"({inputs[0]})'"):
        return inputs[0], outputs[0], True
    return None


# TRACING
def scan_loads(design, cells, net):
    """Chain elements fed by a net through repeaters, with the inversion on the way."""
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for port, direction in design.port_nets.get(current, []):
            if direction == "output" and port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for instance, pin in design.loads.get(current, []):
            if pin == "SCD" and is_scan_flop(cells, instance):
                found.append(("flop", instance, inverted))
                continue
            if instance.master == SLICE_MASTER and pin.startswith("scan_in["):
                found.append(("slice", (instance, pin), inverted))
                continue
            stage = repeater(cells, instance)
            if stage is not None and pin == stage[0]:
                stack.append((instance.pins.get(stage[1]), inverted ^ stage[2]))
    return found


def clock_root(design, cells, instance, pin="CLK"):
    """Port at the root of a clock pin, through repeaters and clock gates."""
    net = instance.pins.get(pin)
    for _ in range(256):
        if net is None:
            return "unconnected"
        ports = [port for port, direction in design.port_nets.get(net, []) if direction == "input"]
        if ports:
            return ports[0]
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        driver = drivers[0][0]
        cell = library_cell(cells, driver)
        stage = repeater(cells, driver)
        if stage is not None:
            net = driver.pins.get(stage[0])
        elif cell is not None and cell.clock_gate:
            net = driver.pins.get("CLK")
        else:
            return f"{driver.master} {driver.name}"
    return "too deep"


def trace_chain(design, cells, scan_in, slice_lengths):
    """Flops of the chain from one scan_in port, its end, inversion and any slice pass."""
    flops = []
    passes = []
    problems = []
    inverted = False
    net = design.ports[scan_in][1]
    end = None
    visited = set()
    while True:
        found = scan_loads(design, cells, net)
        if not found:
            problems.append(f"stops after {len(flops)} flops")
            break
        if len(found) > 1:
            problems.append(f"forks into {len(found)} loads after {len(flops)} flops")
            break
        kind, target, parity = found[0]
        inverted ^= parity
        if kind == "port":
            end = target
            break
        if kind == "slice":
            instance, pin = target
            key = (instance.name, pin)
            if key in visited:
                problems.append(f"meets {instance.name}/{pin} a second time")
                break
            visited.add(key)
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            passes.append((instance.name, chain))
            if slice_lengths is not None:
                inverted ^= slice_lengths[chain][1]
            net = instance.pins.get(f"scan_out[{chain}]")
            continue
        if target.name in visited:
            problems.append(f"meets {target.name} a second time")
            break
        visited.add(target.name)
        flops.append(target)
        net = target.pins.get("Q")
    return flops, passes, end, inverted, problems


# TEST MODE
class Evaluator:
    def __init__(self, design, cells, inputs):
        self.design = design
        self.cells = cells
        self.inputs = inputs
        self.values = {}
        self.trees = {}

    def net(self, net):
        if net is None:
            return None
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        value = None
        ports = [port for port, direction in self.design.port_nets.get(net, []) if direction == "input"]
        if ports:
            value = self.inputs.get(ports[0])
        else:
            drivers = self.design.drivers.get(net, [])
            if len(drivers) == 1:
                value = self.output(*drivers[0])
        self.values[net] = value
        return value

    def output(self, instance, pin):
        cell = library_cell(self.cells, instance)
        if cell is None or cell.sequential or cell.clock_gate or pin not in cell.functions:
            return None
        key = (cell.name, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(cell.functions[pin])
        return evaluate_tree(self.trees[key], lambda name: self.net(instance.pins.get(name)))


def check_test_mode(design, cells, flops, gates, macros_on_top, label):
    resets = RESET_PORTS.get(design.name, [])
    base = {"test_mode": 1, "scan_en": 1}
    shift = Evaluator(design, cells, dict(base, **{port: 1 for port in resets}))

    enabled = [flop for flop in flops if shift.net(flop.pins.get("SCE")) == 1]
    report(len(enabled) == len(flops), f"{label}/test/scan_enable",
           f"{len(enabled)} of {len(flops)} scan flops shift with scan_en high")
    open_gates = [gate for gate in gates if shift.net(gate.pins.get("SCE")) == 1]
    report(len(open_gates) == len(gates), f"{label}/test/clock_gates",
           f"{len(open_gates)} of {len(gates)} clock gates open through SCE with scan_en high")
    # Every reset pin of a scan flop or slice must follow the reset ports, or be
    # tied, while test_mode is high. A synchronizer left in the path shows as an
    # unknown value.
    held = Evaluator(design, cells, dict(base, **{port: 0 for port in resets}))
    for instance in macros_on_top:
        pins = [shift.net(instance.pins.get(pin)) for pin in ("scan_en", "test_mode", "rst_n")]
        pins.append(held.net(instance.pins.get("rst_n")))
        report(pins == [1, 1, 1, 0], f"{label}/test/{instance.name}",
               "scan_en {}, test_mode {}, rst_n {} with the resets released and {} with them low".format(
                   *["x" if value is None else value for value in pins]))

    unknown = []
    driven = 0
    for flop in flops:
        for pin in ("RESET_B", "SET_B"):
            if pin not in flop.pins:
                continue
            released = shift.net(flop.pins[pin])
            asserted = held.net(flop.pins[pin])
            if released != 1 or asserted is None:
                unknown.append(flop.name)
            elif asserted == 0:
                driven += 1
    report(not unknown, f"{label}/test/resets",
           f"{driven} flop resets follow {', '.join(resets) or 'no port'}, "
           f"{len(flops) - driven - len(unknown)} tied off, {len(unknown)} not controlled"
           + (f" (first {unknown[0]})" if unknown else ""))


# CHECKS
def read_package(path):
    text = open(path).read()
    counts = {}
    for name in ("SLICE_CHAINS", "CORE_CHAINS", "APB_CHAINS"):
        match = re.search(rf"{name}\s*=\s*(\d+)", text)
        if not match:
            sys.exit(f"scan_chains: no {name} in {path}")
        counts[name] = int(match.group(1))
    return counts


def read_sync_names(rtl):
    """Pattern of the flops of every tse_sync and tse_reset_sync instance in the RTL."""
    names = set()
    for file in sorted(os.listdir(rtl)):
        if not file.endswith(".sv"):
            continue
        text = strip_comments(open(os.path.join(rtl, file)).read())
        pattern = r"\b(?:tse_sync|tse_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\("
        names.update(re.findall(pattern, text))
    if not names:
        sys.exit(f"scan_chains: no synchronizer instances found under {rtl}")
    return re.compile(rf"^(.*?(?:^|\.)(?:{'|'.join(sorted(names))}))\.[^.]+$"), sorted(names)


def driving_flop(design, cells, net):
    """Flop whose Q reaches a net through repeaters, if any."""
    for _ in range(64):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, pin = drivers[0]
        if is_scan_flop(cells, driver) and pin == "Q":
            return driver
        stage = repeater(cells, driver)
        if stage is None:
            return None
        net = driver.pins.get(stage[0])
    return None


# Synthesis renames the stages (the first stage of a two-stage tse_sync comes
# out as stage_q[1] and the last as sync_out), so the first stage is found by
# its D input, which no flop of the same synchronizer drives.
def first_stages(design, cells, flops, sync_pattern):
    groups = {}
    for flop in flops:
        match = sync_pattern.match(flop.name)
        if match:
            groups.setdefault(match.group(1), []).append(flop)
    first = {}
    for prefix, members in groups.items():
        names = {member.name for member in members}
        for member in members:
            source = driving_flop(design, cells, member.pins.get("D"))
            if source is None or source.name not in names:
                first[member.name] = prefix
    return groups, first


def expected_chains(design, counts):
    """(scan_in, scan_out, clock) of each chain at this level, and the number of own chains."""
    if design.name == "tse_slice":
        own = [("clk_core", counts["SLICE_CHAINS"])]
        through = 0
    elif design.name == "tse_top":
        own = [("clk_core", counts["CORE_CHAINS"]), ("pclk", counts["APB_CHAINS"])]
        through = 4 * counts["SLICE_CHAINS"]
    else:
        sys.exit(f"scan_chains: unknown level {design.name}")
    chains = []
    for clock, number in own:
        chains += [clock] * number
    chains += [None] * through
    return [(f"scan_in[{index}]", f"scan_out[{index}]", clock) for index, clock in enumerate(chains)]


def analyse(design, cells, counts, sync_pattern, slice_lengths, label):
    flops = sorted((instance for instance in design.instances.values() if is_scan_flop(cells, instance)),
                   key=lambda instance: instance.name)
    gates = [instance for instance in design.instances.values()
             if library_cell(cells, instance) is not None and library_cell(cells, instance).clock_gate]
    unswapped = [instance.name for instance in design.instances.values() if is_plain_flop(cells, instance)]
    unknown = sorted({instance.master for instance in design.instances.values()
                      if instance.master not in cells and instance.master != SLICE_MASTER
                      and not instance.master.startswith("RM_IHPSG13")})
    report(not unknown, f"{label}/library", f"{len(design.instances)} instances, unknown masters: {', '.join(unknown) or 'none'}")
    report(not unswapped, f"{label}/swapped",
           f"{len(flops)} scan flops, {len(unswapped)} flops without scan"
           + (f" (first {unswapped[0]})" if unswapped else ""))

    groups, sync_first = first_stages(design, cells, flops, sync_pattern)
    single = [prefix for prefix in groups if sum(1 for name in sync_first.values() if name == prefix) != 1]
    report(not single and (groups or label == "slice"), f"{label}/synchronizers",
           f"{len(groups)} synchronizers, {len(sync_first)} first stages"
           + (f", {len(single)} without exactly one (first {single[0]})" if single else ""))
    for name in sorted(sync_first):
        print(f"  first stage {name}")

    chains = expected_chains(design, counts)
    port_count = len([port for port in design.ports if port.startswith("scan_in[")])
    report(port_count == len(chains), f"{label}/ports", f"{port_count} scan_in ports for {len(chains)} chains")

    results = []
    on_chain = set()
    passes_seen = {}
    for index, (scan_in, scan_out, clock) in enumerate(chains):
        item = f"{label}/chain_{index}"
        if scan_in not in design.ports:
            report(False, item, f"no port {scan_in}")
            continue
        flops_on, passes, end, inverted, problems = trace_chain(design, cells, scan_in, slice_lengths)
        for flop in flops_on:
            on_chain.add(flop.name)
        roots = sorted({clock_root(design, cells, flop) for flop in flops_on})
        if passes:
            macro = design.instances[passes[0][0]]
            roots = sorted(set(roots) | {clock_root(design, cells, macro, "clk_core")})
        last = flops_on[-1].name if flops_on else "none"

        if clock is None:
            length = sum(slice_lengths[chain][0] for _, chain in passes) if slice_lengths else 0
            shape = ", ".join(f"{name} chain {chain}" for name, chain in passes) or "no slice"
            ok = not problems and end == scan_out and len(passes) == 1 and not flops_on
            for key in passes:
                passes_seen[key] = passes_seen.get(key, 0) + 1
            report(ok, item, f"{scan_in} through {shape} to {end or 'nowhere'}, "
                   f"{length} flops in the slice, {len(flops_on)} top flops"
                   + (f", {'; '.join(problems)}" if problems else ""))
        else:
            length = len(flops_on)
            ok = not problems and end == scan_out and length > 0
            report(ok, item, f"{length} flops from {scan_in} to {end or 'nowhere'}, "
                   f"{'inverting' if inverted else 'non-inverting'}, last {last}"
                   + (f", {'; '.join(problems)}" if problems else ""))
            synchronizer = last in sync_first
            report(not synchronizer, f"{item}/end",
                   f"last flop {last}" + (", the first stage of a synchronizer" if synchronizer else ""))
        expected = [clock] if clock else ["clk_core"]
        shown = ", ".join(roots[:3]) + (f" and {len(roots) - 3} more" if len(roots) > 3 else "")
        report(roots == expected, f"{item}/clock", f"clocked by {shown or 'nothing'}, expected {expected[0]}")
        results.append({
            "index": index, "scan_in": scan_in, "scan_out": scan_out, "end": end,
            "clock": clock or "clk_core", "length": length, "inverted": inverted,
            "slice": [list(key) for key in passes], "own": clock is not None,
            "flops": [flop.name for flop in flops_on],
        })

    missing = [flop.name for flop in flops if flop.name not in on_chain]
    report(not missing, f"{label}/coverage",
           f"{len(on_chain)} of {len(flops)} scan flops on a chain"
           + (f", {len(missing)} on none (first {missing[0]})" if missing else ""))
    if slice_lengths is not None:
        slices = sorted({instance.name for instance in design.instances.values() if instance.master == SLICE_MASTER})
        wanted = {(name, chain) for name in slices for chain in range(len(slice_lengths))}
        once = {key for key, count in passes_seen.items() if count == 1}
        report(once == wanted, f"{label}/slice_chains",
               f"{len(once)} of {len(wanted)} slice chains reach the top ports once each")

    own = [result["length"] for result in results if result["own"]]
    if own and max(own) > 0:
        spread = (max(own) - min(own)) / max(own)
        report(spread <= BALANCE, f"{label}/balance",
               f"own chains {min(own)} to {max(own)} flops, (max - min) / max = {100 * spread:.1f} % "
               f"(at most {100 * BALANCE:.0f} %)")
    else:
        report(False, f"{label}/balance", "no chain to balance")
    every = [result["length"] for result in results]
    if len(every) > len(own) and max(every) > 0:
        print(f"  all {len(every)} chains {min(every)} to {max(every)} flops, "
              f"(max - min) / max = {100 * (max(every) - min(every)) / max(every):.1f} %")

    macros_on_top = [instance for instance in design.instances.values() if instance.master == SLICE_MASTER]
    check_test_mode(design, cells, flops, gates, macros_on_top, label)
    return results


# SPOILING
# Each mode damages the model in memory, never the database or netlist file.
def spoil(design, cells, mode):
    chains = [trace_chain(design, cells, f"scan_in[{index}]", None)[0] for index in range(2)]
    first, second = chains
    if len(first) < 8 or len(second) < 8:
        sys.exit("scan_chains: chains too short to spoil")
    if mode == "cut":
        victim = second[len(second) // 2]
        victim.pins["SCD"] = None
        print(f"spoil: SCD of {victim.name} (chain 1) left open")
    elif mode == "swap":
        early = first[len(first) // 4]
        late = second[3 * len(second) // 4]
        early.pins["SCD"], late.pins["SCD"] = late.pins["SCD"], early.pins["SCD"]
        print(f"spoil: SCD of {early.name} (chain 0) and {late.name} (chain 1) swapped")
    elif mode == "clock":
        victim = first[len(first) // 2]
        victim.pins["CLK"] = design.ports["scan_en"][1]
        print(f"spoil: CLK of {victim.name} (chain 0) moved to scan_en")
    elif mode == "sync":
        victim = first[-1]
        del design.instances[victim.name]
        victim.name = "u_core_reset_sync.first_q"
        design.instances[victim.name] = victim
        print(f"spoil: last flop of chain 0 renamed {victim.name}")
    elif mode == "reset":
        victim = first[2]
        victim.pins["RESET_B"] = first[1].pins["Q"]
        print(f"spoil: RESET_B of {victim.name} (chain 0) moved to the Q of {first[1].name}")
    elif mode == "gate":
        gates = sorted(instance.name for instance in design.instances.values()
                       if library_cell(cells, instance) is not None and library_cell(cells, instance).clock_gate)
        if not gates:
            sys.exit("scan_chains: no clock gate to spoil")
        design.instances[gates[0]].pins["SCE"] = "1'b0"
        print(f"spoil: SCE of clock gate {gates[0]} tied low")
    elif mode == "enable":
        victim = first[1]
        victim.pins["SCE"] = "1'b0"
        print(f"spoil: SCE of {victim.name} (chain 0) tied low")
    design.index()


# REPORT
def write_report(path, design, results, slice_lengths):
    with open(path, "w") as out:
        json.dump({
            "design": design.name,
            "ports": {port: direction for port, (direction, net) in sorted(design.ports.items())},
            "chains": results,
            "slice_chains": [{"length": length, "inverted": inverted} for length, inverted in slice_lengths or []],
        }, out, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of tse_slice or tse_top")
    parser.add_argument("design", help="database (.odb, under openroad -python) or flat Verilog netlist")
    parser.add_argument("--slice", help="the slice's database or netlist, for the chains through the slices")
    parser.add_argument("--package", default="rtl/tse_pkg.sv")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for the synchronizer instances")
    parser.add_argument("--liberty", help="standard cell Liberty (default: the kit's typical corner)")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--spoil", choices=["cut", "swap", "clock", "sync", "enable", "reset", "gate"],
                        help="damage the loaded design in memory before checking")
    args = parser.parse_args()

    liberty = args.liberty or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                                           "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    for path in [args.design, liberty, args.package] + ([args.slice] if args.slice else []):
        if not os.path.isfile(path):
            sys.exit(f"scan_chains: {path} not found")
    cells = read_liberty(liberty)
    if "sg13g2_sdfrbpq_1" not in cells or not cells["sg13g2_slgcp_1"].clock_gate:
        sys.exit(f"scan_chains: {liberty} lacks the scan flops or clock gates")
    counts = read_package(args.package)
    sync_pattern, sync_names = read_sync_names(args.rtl)

    macros = {}
    slice_lengths = None
    if args.slice:
        print(f"scan chains of the slice, {args.slice}")
        slice_design = read_design(args.slice, cells, {}, SLICE_MASTER)
        if slice_design.name != SLICE_MASTER:
            sys.exit(f"scan_chains: {args.slice} holds {slice_design.name}, not {SLICE_MASTER}")
        slice_results = analyse(slice_design, cells, counts, sync_pattern, None, "slice")
        slice_lengths = [(result["length"], result["inverted"]) for result in slice_results]
        directions = {}
        ranges = {}
        for port, (direction, net) in slice_design.ports.items():
            match = re.match(r"(\w+)\[(\d+)\]$", port)
            base = match.group(1) if match else port
            directions[base] = direction
            if match:
                bit = int(match.group(2))
                high, low = ranges.get(base, (bit, bit))
                ranges[base] = (max(high, bit), min(low, bit))
        macros[SLICE_MASTER] = (directions, ranges)

    print(f"scan chains of {args.design}")
    design = read_design(args.design, cells, macros)
    label = "slice" if design.name == SLICE_MASTER else "top"
    has_slices = any(instance.master == SLICE_MASTER for instance in design.instances.values())
    if has_slices and slice_lengths is None:
        sys.exit("scan_chains: the top holds slices, so --slice must give the slice's own chains")
    if args.spoil:
        spoil(design, cells, args.spoil)
    print(f"synchronizer instances: {', '.join(sync_names)}")

    results = analyse(design, cells, counts, sync_pattern, slice_lengths, label)

    print()
    print(f"{'chain':>5}  {'scan_in':<13} {'clock':<9} {'length':>6}  path")
    for result in results:
        path = ", ".join(f"{name} chain {chain}" for name, chain in result["slice"]) or "own flops"
        print(f"{result['index']:>5}  {result['scan_in']:<13} {result['clock']:<9} {result['length']:>6}  {path}")
    if args.json:
        write_report(args.json, design, results, slice_lengths)
    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
