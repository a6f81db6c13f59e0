#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

# Bits simulated at once. Functions that differ in few of their values can still share a
# signature, so those of up to EXACT_LEAVES leaves are compared by their whole truth tables.
WIDTH = 512
MASK = (1 << WIDTH) - 1
EXACT_LEAVES = 16

# Inputs held at their functional value, so that scan muxes and test gates pass the data.
FUNCTIONAL_ZERO = ("scan_en", "scan_mode")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.gating = {}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    # Of two cells with one name the first counts.
    for path in paths:
        stack = []
        owned = set()
        with open_text(path) as source:
            for line in source:
                opened = group.match(line)
                if opened:
                    name = opened.group(2).strip('"')
                    stack.append((opened.group(1), name))
                    if opened.group(1) == "cell" and name not in cells:
                        cells[name] = Cell(name)
                        owned.add(name)
                    cell_name = next((name for kind, name in stack if kind == "cell"), None)
                    if opened.group(1) in ("ff", "latch") and cell_name in owned:
                        cells[cell_name].sequential = True
                else:
                    setting = attribute.match(line)
                    cell_name = next((name for kind, name in stack if kind == "cell"), None)
                    if setting and cell_name in owned:
                        note_attribute(cells[cell_name], stack, setting.group(1), setting.group(2).strip())
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    return cells


def note_attribute(cell, stack, key, value):
    kind, name = stack[-1]
    if kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
        if key == "direction":
            cell.directions.setdefault(name, value)
        elif key == "function":
            cell.functions[name] = value
        elif key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
            if value == "true":
                cell.gating[name] = key


# A Liberty expression in Python on integers (~x & M for a negation), or in Verilog when
# names gives each pin's signal.
def compile_expression(text, names=None):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0
    negate = (lambda operand: f"(~{operand} & M)") if names is None else (lambda operand: f"(~{operand})")

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = negate(factor())
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text}")
        elif token in ("0", "1"):
            result = ("M" if token == "1" else "0") if names is None else f"1'b{token}"
        else:
            result = f"v[{token!r}]" if names is None else names[token]
        while peek() == "'":
            take()
            result = negate(result)
        return result

    def conjunction():
        result = factor()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {factor()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread part of expression {text}")
    return code


# NETLIST
class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
    return [match.group(1) or match.group(2) or match.group(3) or match.group(4) for match in pattern.finditer(text)]


def constant_bits(token):
    size, _, value = token.partition("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]


def read_netlist(path, top=None):
    with open(path) as source:
        tokens = tokenize(source.read())
    netlist = Netlist()
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ValueError(f"{path}: '{token}' expected, '{tokens[position]}' found")
        position += 1

    # Bits of one connection or assignment side, most significant first.
    def bits():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                result += bits()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return result
        position += 1
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{token}[{high}]"]
        if token in netlist.widths:
            high, low = netlist.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        if top and name != top:
            while tokens[position] != "endmodule":
                position += 1
            continue
        netlist.module = name
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    declared = tokens[position]
                    position += 1
                    if span:
                        netlist.widths[declared] = span
                    if word != "wire":
                        netlist.ports[declared] = word
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = bits()
                expect("=")
                right = bits()
                expect(";")
                for target, source in zip(left, right):
                    netlist.alias[target] = source
            else:
                master = word
                instance = tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = bits() if tokens[position] != ")" else []
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                netlist.instances[instance] = (master, pins)
        break
    if netlist.module is None:
        raise ValueError(f"{path}: no module {top or ''}")
    return netlist


# CONNECTIVITY
def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Design:
    """A netlist with every net resolved to one driver and simulated on random leaves."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.driver[netlist.find(bit)] = ("port", bit)
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            connected = [net for nets in pins.values() for net in nets]
            if cell is None:
                if connected:
                    raise ValueError(f"no Liberty view of {master} ({instance})")
                continue
            inputs = {}
            for pin, nets in pins.items():
                base = pin
                if base not in cell.directions:
                    raise ValueError(f"{master} has no pin {pin} ({instance})")
                for bit_pin, net in pin_bits(pin, nets):
                    net = netlist.find(net)
                    if cell.directions[base] == "output":
                        self.driver[net] = (instance, bit_pin)
                    else:
                        inputs[bit_pin] = net
                        self.loads[net].append((instance, bit_pin))
            self.inputs[instance] = inputs
        self.signatures = {}

    def port_bits(self, port):
        if port in self.netlist.widths:
            high, low = self.netlist.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def kind(self, instance):
        cell = self.cells[self.netlist.instances[instance][0]]
        if cell.gating:
            return "gate"
        if cell.sequential:
            return "register"
        if cell.functions:
            return "logic"
        return "block"

    # The name under which a net's value is drawn, if nothing in the netlist computes it.
    def leaf_name(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        source = self.driver.get(net)
        if source is None:
            return "1'b0"
        instance, pin = source
        if instance == "port":
            return "1'b0" if pin in FUNCTIONAL_ZERO else pin
        if self.kind(instance) in ("register", "block"):
            return f"{instance}/{pin}"
        return None

    def signature(self, net):
        return self.values(net, leaf, MASK, self.signatures)

    # The leaves that a net depends on, or None if there are more than limit.
    def support(self, net, limit):
        found = set()
        seen = set()
        pending = [self.netlist.find(net)]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            name = self.leaf_name(current)
            if name is not None:
                if name not in ("1'b0", "1'b1"):
                    found.add(name)
                    if len(found) > limit:
                        return None
                continue
            pending.extend(self.inputs[self.driver[current][0]].values())
        return found

    # The whole truth table of a net over the given leaves, one bit for each of their values.
    def truth_table(self, net, order):
        width = 1 << len(order)
        variables = {name: variable_pattern(index, len(order)) for index, name in enumerate(order)}
        return self.values(net, variables.__getitem__, (1 << width) - 1, {})

    def values(self, net, draw, mask, known):
        net = self.netlist.find(net)
        pending = [net]
        while pending:
            current = pending[-1]
            if current in known:
                pending.pop()
                continue
            name = self.leaf_name(current)
            if name is not None:
                known[current] = mask if name == "1'b1" else 0 if name == "1'b0" else draw(name) & mask
                pending.pop()
                continue
            instance, pin = self.driver[current]
            inputs = self.inputs[instance]
            needed = [input_net for input_net in inputs.values() if input_net not in known]
            if needed:
                pending.extend(needed)
                continue
            values = {input_pin: known[input_net] for input_pin, input_net in inputs.items()}
            known[current] = self.evaluate(instance, pin, values, mask)
            pending.pop()
        return known[net]

    def evaluate(self, instance, pin, values, mask):
        cell = self.cells[self.netlist.instances[instance][0]]
        if self.kind(instance) == "gate":
            # A clock gate passes its clock while the enable or the test enable is high.
            clock = next(p for p, role in cell.gating.items() if role == "clock_gate_clock_pin")
            enable = 0
            for gate_pin, role in cell.gating.items():
                if role in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                    enable |= values.get(gate_pin, 0)
            return values.get(clock, 0) & enable
        return evaluate_function(cell, pin, values, mask)

    # Equal functions of a net in each design: exactly where both depend on few leaves, else by
    # the random signatures alone. The second value says whether the answer is exact.
    def same(self, net, other, other_net, inverted=False):
        expected = self.signature(net) ^ (MASK if inverted else 0)
        if expected != other.signature(other_net):
            return False, True
        own = self.support(net, EXACT_LEAVES)
        theirs = other.support(other_net, EXACT_LEAVES)
        if own is None or theirs is None or len(own | theirs) > EXACT_LEAVES:
            return True, False
        order = sorted(own | theirs)
        table = self.truth_table(net, order)
        if inverted:
            table ^= (1 << (1 << len(order))) - 1
        return table == other.truth_table(other_net, order), True

    # Points that the two designs must agree on: every input pin of a register, clock gate,
    # macro or block, and every output port.
    def points(self):
        result = {}
        for instance, inputs in self.inputs.items():
            if self.kind(instance) == "logic":
                continue
            for pin, net in inputs.items():
                result[(instance, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                for bit in self.port_bits(port):
                    result[("port", bit)] = self.netlist.find(bit)
        return result


compiled = {}


def evaluate_function(cell, pin, values, mask):
    key = (cell.name, pin)
    if key not in compiled:
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}/{pin} has no function")
        compiled[key] = eval(f"lambda v, M: {compile_expression(cell.functions[pin])}")
    return compiled[key](values, mask)


patterns = {}


def variable_pattern(index, count):
    key = (index, count)
    if key not in patterns:
        run = 1 << index
        block = ((1 << run) - 1) << run
        pattern = block
        length = 2 * run
        while length < (1 << count):
            pattern |= pattern << length
            length *= 2
        patterns[key] = pattern
    return patterns[key]


def leaf(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{name}#{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[: WIDTH // 8], "little")


# PATCH
def sanitize(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


# Of several A0 nets with one function, the patch reads the one whose value comes first at the
# slow corner once a spare's load is counted, among those whose other loads keep their slack; the
# arrivals come from the A0 routed database. Without arrivals it reads the one with the strongest
# driver, since a spare cell may lie tens of microns from it. A net that is the complement of the
# wanted one serves as well, since the mapping absorbs the inverter.
# SPARE_LOAD_PS: the delay that a spare's pin and its wire add to a driver of strength 1 at the
# slow corner; a stronger driver adds that share of it. At the top's B0 a spare some 20 um away
# took the QN of g_fifo[1].u_fifo.count[7] (SDFHx1) from 93 to 156 ps.
# SLACK_MARGIN_PS: a net is read only where its driver's setup slack covers that added delay and
# this margin, unless no net with the function does, since the other loads slow down too.
# A leaf that several gates of the cone read costs that many spare loads. Counted as one, the
# top's B0 hung five spares on the QN of u_core_reset.logic_reset (SDFHx1) and missed setup by
# 107 ps on every register that the reset reaches.
SPARE_LOAD_PS = 60.0
SLACK_MARGIN_PS = 20.0
CANDIDATE_TRIES = 8


def drive_strength(design, source):
    if source[0] == "port":
        return 0.0
    master = design.netlist.instances[source[0]][0]
    size = re.search(r"x(\d*p?\d+)", master.split("_")[0])
    strength = float(size.group(1).replace("p", ".")) if size else 1.0
    return strength * (1.2 if master.endswith("_L") else 1.0)


def leaf_rank(design, net, source, arrivals, readers=1):
    drive = drive_strength(design, source)
    loads = len(design.loads.get(net, []))
    if arrivals is None:
        return (0, 0, 0.0, -drive, loads, net)
    timing = arrivals.get(net)
    if timing is None:
        return (1, 1, 0.0, -drive, loads, net)
    arrival, slack = timing
    added = SPARE_LOAD_PS * readers / max(drive, 1.0)
    return (0, int(slack < added + SLACK_MARGIN_PS), arrival + added, -drive, loads, net)


def find_patch(old, new, points, arrivals=None):
    """The gates of the new design between the changed points and nets that the old design has,
    and for each leaf the A0 nets that carry its function."""
    groups = defaultdict(list)
    for net, source in old.driver.items():
        if source[0] != "port" and old.kind(source[0]) == "gate":
            continue
        value = old.signature(net)
        if value in (0, MASK):
            continue
        rank = leaf_rank(old, net, source, arrivals)
        groups[value].append((rank, net, False))
        groups[~value & MASK].append((rank, net, True))

    def choose(net, ranked):
        for _, old_net, inverted in ranked[:CANDIDATE_TRIES]:
            equal, exact = new.same(net, old, old_net, inverted)
            if equal:
                return ("net", old_net, inverted), exact
        return None, False

    gates = {}
    leaves = {}
    exactness = {}
    candidates = {}
    pending = [net for net in points.values()]
    while pending:
        net = pending.pop()
        if net in leaves or net in gates:
            continue
        value = new.signature(net)
        if value in (0, MASK):
            leaves[net] = ("constant", value == MASK)
            continue
        if value in groups and net not in points.values():
            leaf, exact = choose(net, sorted(groups[value]))
            if leaf is not None:
                leaves[net] = leaf
                exactness[net] = exact
                candidates[net] = [other for _, other, _ in groups[value]]
                continue
        source = new.driver.get(net)
        if source is None or source[0] == "port" or new.kind(source[0]) != "logic":
            raise ValueError(f"net {net} of the new design has no counterpart in the old one")
        gates[net] = source
        pending.extend(new.inputs[source[0]].values())

    # READERS OF EACH LEAF
    # The cone is known only once every leaf is found, so leaves that several gates read are
    # chosen again with their spare loads counted.
    if arrivals is not None:
        readers = defaultdict(int)
        for source in gates.values():
            for input_net in new.inputs[source[0]].values():
                readers[input_net] += 1
        for net in [net for net, leaf in leaves.items() if leaf[0] == "net" and readers[net] > 1]:
            ranked = sorted((leaf_rank(old, old_net, old.driver[old_net], arrivals, readers[net]), old_net, inverted)
                            for _, old_net, inverted in groups[new.signature(net)])
            leaf, exact = choose(net, ranked)
            if leaf is not None:
                leaves[net] = leaf
                exactness[net] = exact
    estimated = sum(not exact for exact in exactness.values())
    return gates, leaves, estimated, candidates


def read_arrivals(path):
    """Arrival and slack of A0 nets, and required times of the changed register pins, in ps."""
    nets = {}
    required = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            try:
                if fields[0] == "net" and len(fields) == 4:
                    nets[fields[1]] = (float(fields[2]), float(fields[3]))
                    continue
                if fields[0] == "untimed" and len(fields) == 2:
                    continue
                if fields[0] == "target" and len(fields) == 4:
                    required[(fields[1], fields[2])] = float(fields[3])
                    continue
            except ValueError:
                pass
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return nets, required


def write_candidates(points, leaves, candidates, path):
    """The A0 nets whose arrivals the leaf choice needs, and the changed register pins."""
    nets = sorted({net for group in candidates.values() for net in group})
    with open(path, "w") as output:
        output.write("# generated by flow/common/eco_cones.py patch --candidates\n")
        for net in nets:
            output.write(f"net\t{net}\n")
        for instance, pin in sorted(points):
            output.write(f"target\t{instance}\t{pin}\n")
    return len(nets)


def write_patch_sdc(points, leaves, arrivals, required, ports, path):
    """Constraints for the mapping: each leaf arrives when its A0 net does, and each target is
    required when its register's data pin is. The period is left to the mapping (patch_period),
    which makes it the least that it reaches, so the latest path gets the fewest levels."""
    inputs = {}
    with open(ports) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "leaf":
                inputs[fields[1]] = fields[2]
    times = {}
    for port, net in inputs.items():
        if net not in arrivals:
            raise ValueError(f"no arrival for leaf net {net}")
        times[port] = arrivals[net][0]
    outputs = {}
    for number, point in enumerate(sorted(points)):
        if point not in required:
            raise ValueError(f"no required time for {point[0]}/{point[1]}")
        outputs[f"target{number}"] = required[point]
    base = min(times.values())
    period = max(outputs.values()) - base
    lines = ["# generated by flow/common/eco_cones.py patch --sdc: times in ps from the A0 routed database",
             f"if {{![info exists patch_period]}} {{ set patch_period {period:.1f} }}",
             "create_clock -name patch -period $patch_period"]
    for port, time in times.items():
        lines.append(f"set_input_delay -clock patch {time - base:.1f} [get_ports {port}]")
    for port, time in outputs.items():
        lines.append(f"set_output_delay -clock patch {period - (time - base):.1f} [get_ports {port}]")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_patch(new, points, gates, leaves, verilog, ports):
    # One input for each A0 net; a B0 net that is its complement reads it through an inverter,
    # which the mapping absorbs.
    inputs = {}
    names = {}
    for net, (kind, *rest) in sorted(leaves.items()):
        if kind == "constant":
            names[net] = f"1'b{int(rest[0])}"
            continue
        old_net, inverted = rest
        port = inputs.setdefault(old_net, f"leaf{len(inputs)}")
        names[net] = f"(~{port})" if inverted else port
    for number, net in enumerate(sorted(gates)):
        names[net] = f"node{number}"
    targets = sorted(points.items())

    lines = ["module eco_patch ("]
    lines.append(",\n".join([f"  input {port}" for port in inputs.values()]
                            + [f"  output target{number}" for number in range(len(targets))]))
    lines.append(");")
    for net in sorted(gates):
        lines.append(f"  wire {names[net]};")
    for net in sorted(gates):
        instance, pin = gates[net]
        cell = new.cells[new.netlist.instances[instance][0]]
        signals = {input_pin: names[input_net] for input_pin, input_net in new.inputs[instance].items()}
        lines.append(f"  assign {names[net]} = {compile_expression(cell.functions[pin], signals)};")
    for number, (point, net) in enumerate(targets):
        lines.append(f"  assign target{number} = {names[net]};")
    lines.append("endmodule")
    with open(verilog, "w") as output:
        output.write("\n".join(lines) + "\n")

    with open(ports, "w") as output:
        for old_net, port in inputs.items():
            output.write(f"leaf\t{port}\t{old_net}\n")
        for number, ((instance, pin), net) in enumerate(targets):
            output.write(f"target\ttarget{number}\t{instance}\t{pin}\n")


def patch_command(arguments):
    cells = read_liberty(arguments.liberty)
    old = Design(read_netlist(arguments.old, arguments.top), cells)
    new = Design(read_netlist(arguments.new, arguments.top), cells)
    old_points = old.points()
    new_points = new.points()

    report = [f"{arguments.top}: {len(new_points)} points compared"]
    changed = {}
    inexact = 0
    for point, net in sorted(new_points.items()):
        if point[0] == "port" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in arguments.inserted):
            continue
        if point not in old_points:
            if point[0] != "port" and point[0] not in old.netlist.instances:
                raise SystemExit(f"eco_cones: {point[0]} is new in B0; no spare can stand for it here")
            continue
        equal, exact = new.same(net, old, old_points[point])
        inexact += not exact
        if not equal:
            changed[point] = net
    missing = sorted({instance for instance, _ in old_points} - {instance for instance, _ in new_points} - {"port"})
    missing = [name for name in missing if old.kind(name) != "logic" and not name.startswith("spare_")]
    for name in missing:
        report.append(f"only in A0: {name}")
    if not changed:
        raise SystemExit("eco_cones: the netlists agree at every register, macro and port; nothing to patch")
    for point in changed:
        if point[0] == "port":
            raise SystemExit(f"eco_cones: output port {point[1]} changes; the patch handles register and macro pins only")
        report.append(f"changed: {point[0]}/{point[1]}")
    report.append(f"points equal by simulation alone, with over {EXACT_LEAVES} leaves: {inexact}")
    arrivals, required = read_arrivals(arguments.arrivals) if arguments.arrivals else (None, {})
    gates, leaves, estimated, candidates = find_patch(old, new, changed, arrivals)
    inverted = sum(1 for kind, *rest in leaves.values() if kind == "net" and rest[1])
    report.append(f"patch: {len(gates)} gates of the B0 netlist, {len(leaves)} leaves in A0 ({inverted} inverted, "
                  f"{estimated} matched by simulation alone)")
    if arguments.candidates:
        count = write_candidates(changed, leaves, candidates, arguments.candidates)
        report.append(f"candidate A0 nets for the leaves: {count}")
    if arrivals is not None:
        late = [(arrivals[rest[0]][0], rest[0]) for kind, *rest in leaves.values() if kind == "net" and rest[0] in arrivals]
        report.append(f"leaves chosen by arrival; latest {max(late)[1]} at {max(late)[0]:.1f} ps" if late else "leaves chosen by arrival")
    write_patch(new, changed, gates, leaves, arguments.verilog, arguments.ports)
    if arguments.sdc:
        if arrivals is None:
            raise ValueError("--sdc needs --arrivals")
        write_patch_sdc(changed, leaves, arrivals, required, arguments.ports, arguments.sdc)
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))


# PLAN
# The mapped patch as Tcl lists for the layout session, sources before their readers: each
# cell with its master and its pins' nets, each an A0 net or a new one.
def plan_command(arguments):
    cells = read_liberty(arguments.liberty)
    mapped = read_netlist(arguments.mapped, "eco_patch")

    def is_output(master, pin):
        return cells[master].directions.get(pin) == "output"

    for instance, (master, _) in mapped.instances.items():
        if master not in arguments.spare:
            raise SystemExit(f"eco_cones: the mapped patch holds {master} ({instance}), which no spare is")

    leaves = {}
    targets = {}
    with open(arguments.ports) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "leaf":
                leaves[fields[1]] = fields[2]
            else:
                targets[fields[1]] = (fields[2], fields[3])

    def net_name(net):
        net = mapped.find(net)
        if net in leaves:
            return "old", leaves[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit("eco_cones: the mapped patch ties a pin, and no tie cell is planned")
        if net in targets:
            return "new", f"eco_b0_{sanitize(targets[net][0])}_{targets[net][1]}"
        return "new", f"eco_b0_{sanitize(net)}"

    drivers = {}
    for instance, (master, pins) in mapped.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if is_output(master, pin):
                    drivers[mapped.find(net)] = instance

    order = []
    placed = set()

    def visit(cell):
        if cell in placed:
            return
        placed.add(cell)
        master, pins = mapped.instances[cell]
        for pin, nets in pins.items():
            for net in nets:
                source = drivers.get(mapped.find(net))
                if source and not is_output(master, pin):
                    visit(source)
        order.append(cell)

    for cell in sorted(mapped.instances):
        visit(cell)

    lines = ["set eco_cells {}", "set eco_targets {}"]
    for cell in order:
        master, pins = mapped.instances[cell]
        connections = []
        for pin, nets in pins.items():
            for bit_pin, net in pin_bits(pin, nets):
                kind, name = net_name(net)
                connections.append(f"{bit_pin} {kind} {{{name}}}")
        lines.append(f"lappend eco_cells [list {master} {{{' '.join(connections)}}}]")
    for port, (instance, pin) in sorted(targets.items()):
        kind, name = net_name(port)
        lines.append(f"lappend eco_targets [list {{{instance}}} {pin} {kind} {{{name}}}]")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"plan: {len(mapped.instances)} cells, {len(targets)} targets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--top", required=True)
    patch.add_argument("--old", required=True)
    patch.add_argument("--new", required=True)
    patch.add_argument("--liberty", action="append", required=True)
    patch.add_argument("--inserted", action="append", default=[], help="ports that layout adds, such as scan_out*")
    patch.add_argument("--verilog", required=True)
    patch.add_argument("--ports", required=True)
    patch.add_argument("--report", required=True)
    patch.add_argument("--candidates", help="write the A0 nets that could stand for each leaf")
    patch.add_argument("--arrivals", help="A0 arrivals and slacks of those nets, and the targets' required times")
    patch.add_argument("--sdc", help="write the mapping's constraints from the arrivals")
    plan = commands.add_parser("plan")
    plan.add_argument("--mapped", required=True)
    plan.add_argument("--liberty", action="append", required=True)
    plan.add_argument("--spare", action="append", required=True, help="a master that spare cells have")
    plan.add_argument("--ports", required=True)
    plan.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "patch":
            patch_command(arguments)
        else:
            plan_command(arguments)
    except ValueError as error:
        sys.exit(f"eco_cones: {error}")


if __name__ == "__main__":
    main()
