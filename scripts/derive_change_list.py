#!/usr/bin/env python3
# Functional ECO change list

import argparse
import gzip
import math
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

CLOCK_TREE_PREFIXES = ("clkbuf", "clknet", "clkload")
TIMING_BUFFER_PREFIXES = ("hold", "clkbuf", "clknet", "scan_enable", "macro_", "register_delay", "load_slew")
SUPPLY_PINS = {"VDD", "VSS"}

started = time.time()


def progress(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\].]*|[01]|[!'()*&+|^])")


def compile_function(text):
    """Return (python expression, variable names) of a Liberty function."""
    tokens = []
    position = 0
    text = text.strip().strip('"')
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"bad function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "(-1)"
        else:
            if token not in names:
                names.append(token)
            result = f"v{names.index(token)}"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if index != len(tokens):
        raise ValueError(f"trailing tokens in function '{text}'")
    return expression, names


def make_function(text, order=None):
    """Return (callable, argument names); order fixes the argument names."""
    expression, names = compile_function(text)
    if order is not None:
        missing = [name for name in names if name not in order]
        if missing:
            raise ValueError(f"function '{text}' names {missing} outside {order}")
        mapping = {f"v{names.index(name)}": f"a{order.index(name)}" for name in names}
        expression = re.sub(r"\bv\d+\b", lambda match: mapping[match.group(0)], expression)
        names = list(order)
    else:
        expression = re.sub(r"\bv(\d+)\b", r"a\1", expression)
    arguments = ", ".join(f"a{number}" for number in range(len(names)))
    return eval(f"lambda {arguments}: {expression}"), names


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None
        self.statetable = False
        self.memory = False
        self.attributes = {}

    def direction(self, pin):
        return self.pins.get(pin.split("[")[0], {}).get("direction")


LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{")
LIBERTY_ITEM = re.compile(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{|(\})|(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*;", re.S)


def read_liberty(paths, wanted):
    """Return {master: Cell} for the wanted masters found in the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(match.start(), match.end(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        found = 0
        for number, (start, body, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text, body, end)
            found += 1
        progress(f"liberty {os.path.basename(path)}: {found} of {len(starts)} cells used")
    return cells


LIBERTY_BRACE = re.compile(r"[{}]")
KEPT_GROUPS = ("pin", "bus", "ff", "latch", "statetable", "memory")


def skip_group(text, position, end):
    """Return the position after the group whose opening brace ends before position."""
    depth = 1
    for match in LIBERTY_BRACE.finditer(text, position, end):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return match.end()
    return end


def parse_cell(name, text, start, end):
    cell = Cell(name)
    stack = [("cell", name)]
    position = start
    while stack:
        match = LIBERTY_ITEM.search(text, position, end)
        if not match:
            break
        position = match.end()
        group, argument, close, attribute, value = match.groups()
        if close:
            stack.pop()
            continue
        if group:
            # Skip timing, power and test views, which hold no function
            if len(stack) > 1 or group not in KEPT_GROUPS:
                position = skip_group(text, position, end)
                continue
            stack.append((group, argument.strip().strip('"')))
            if len(stack) == 2 and group in ("pin", "bus"):
                cell.pins.setdefault(stack[-1][1], {"bus": group == "bus"})
            elif len(stack) == 2 and group in ("ff", "latch"):
                variables = [part.strip().strip('"') for part in argument.split(",")]
                cell.state = {"kind": group, "variables": variables}
            elif len(stack) == 2 and group == "statetable":
                cell.statetable = True
            elif len(stack) == 2 and group == "memory":
                cell.memory = True
            continue
        value = value.strip().strip('"')
        kind, owner = stack[-1]
        if len(stack) == 2 and kind in ("pin", "bus"):
            cell.pins[owner][attribute] = value
        elif len(stack) == 2 and kind in ("ff", "latch"):
            cell.state[attribute] = value
        elif len(stack) == 1:
            cell.attributes[attribute] = value
    return cell


class CellModel:
    """Simulation view of one master: combinational, register, clock gate or macro."""

    def __init__(self, cell):
        self.name = cell.name
        self.cell = cell
        self.inputs = [pin for pin, data in cell.pins.items() if data.get("direction") == "input"]
        self.outputs = [pin for pin, data in cell.pins.items() if data.get("direction") == "output"]
        self.functions = {}
        self.clock_pins = {pin for pin, data in cell.pins.items()
                           if data.get("clock") == "true" or data.get("clock_gate_clock_pin") == "true"}
        if cell.state:
            self.kind = "register"
            self.setup_register(cell)
        elif cell.statetable and "clock_gating_integrated_cell" in cell.attributes:
            self.kind = "gate"
            self.enable_pins = [pin for pin, data in cell.pins.items()
                                if data.get("clock_gate_enable_pin") == "true" or data.get("clock_gate_test_pin") == "true"]
        elif cell.memory or any("function" not in cell.pins[pin] for pin in self.outputs):
            self.kind = "macro"
        else:
            self.kind = "combinational"
            for pin in self.outputs:
                self.functions[pin] = make_function(cell.pins[pin]["function"])
        self.tie = self.kind == "combinational" and not any(self.functions[pin][1] for pin in self.outputs)

    def setup_register(self, cell):
        state = cell.state
        first, second = state["variables"][:2]
        data = state.get("next_state") or state.get("data_in")
        if not data:
            raise ValueError(f"{cell.name}: no next_state or data_in")
        self.next_state = make_function(data)
        names = self.next_state[1]
        self.data_pin = "D" if "D" in names else names[0]

        # Find whether the state holds the data pin or its complement
        def value(level):
            return self.next_state[0](*[level if name == self.data_pin else 0 for name in names])

        if value(-1) == -1 and value(0) == 0:
            self.invert = 0
        elif value(-1) == 0 and value(0) == -1:
            self.invert = -1
        else:
            raise ValueError(f"{cell.name}: next state is not a plain function of {self.data_pin}")
        for pin in self.outputs:
            self.functions[pin] = make_function(cell.pins[pin]["function"], [first, second])


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = []
        self.port_direction = {}
        self.ranges = {}
        self.instances = {}

    def copy(self):
        other = Netlist(self.path)
        other.ports = list(self.ports)
        other.port_direction = dict(self.port_direction)
        other.ranges = self.ranges
        other.instances = {name: (master, dict(pins)) for name, (master, pins) in self.instances.items()}
        return other

    def masters(self):
        return {master for master, _ in self.instances.values()}


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path, top):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist(path)
    position = 0
    while position < len(tokens):
        if tokens[position] == "module" and unescape(tokens[position + 1]) == top:
            break
        position += 1
    else:
        fail(f"{path} has no module {top}")
    position = tokens.index(";", position) + 1

    def bits(name, selection=None):
        if selection is not None:
            high, low = selection
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in netlist.ranges:
            return bits(name, netlist.ranges[name])
        return [name]

    def expression(position):
        """Return (net names from MSB to LSB, next position)."""
        token = tokens[position]
        if token == "{":
            names = []
            position += 1
            while tokens[position] != "}":
                part, position = expression(position)
                names.extend(part)
                if tokens[position] == ",":
                    position += 1
            return names, position + 1
        if "'" in token:
            width, value = token.split("'")
            digits = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"1'b{(digits >> shift) & 1}" for shift in reversed(range(int(width)))], position + 1
        name = unescape(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                return bits(name, (high, low)), position + 5
            return [f"{name}[{high}]"], position + 3
        return bits(name), position

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            selection = None
            if tokens[position] == "[":
                selection = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                name = unescape(tokens[position])
                if tokens[position] != ",":
                    if selection:
                        netlist.ranges[name] = selection
                    if keyword != "wire":
                        for bit in bits(name, selection):
                            netlist.ports.append(bit)
                            netlist.port_direction[bit] = keyword
                position += 1
            position += 1
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not supported")
        master = keyword
        name = unescape(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            fail(f"{path}: unexpected '{tokens[position]}' after instance {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: instance {name} has a connection by position")
            pin = unescape(tokens[position + 1])
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            nets, position = expression(position)
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        position += 2
        netlist.instances[name] = (master, pins)
    return netlist


# Simulation model of a netlist

def bus_of(key):
    """Return (bus name, bit index) of a free variable, for biased patterns."""
    match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", key)
    if not match:
        return key, 0
    return match.group(1) + "[]" + match.group(3).split("$")[0], int(match.group(2))


class Model:
    def __init__(self, netlist, cells, holds, label):
        self.netlist = netlist
        self.label = label
        self.index = {}
        self.names = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = []
        self.registers = []
        self.gates = []
        self.macro_inputs = []
        self.nodes = []
        for constant in ("1'b0", "1'b1"):
            self.net(constant)

        # Ports
        for port in netlist.ports:
            index = self.net(port)
            if netlist.port_direction[port] == "input":
                self.driver[index] = ("port", port)
                if port in holds:
                    self.sources.append((index, None, holds[port]))
                else:
                    self.sources.append((index, f"port:{port}", None))
            else:
                self.loads[index].append(("port", port))

        # Instances
        pending = []
        for name, (master, pins) in netlist.instances.items():
            model = cells.get(master)
            if model is None:
                if not pins:
                    continue
                fail(f"{label}: no Liberty cell for {master} ({name})")
            for pin, net in pins.items():
                index = self.net(net)
                direction = model.cell.direction(pin)
                if direction == "output":
                    if index in self.driver:
                        fail(f"{label}: net {net} has two drivers, {self.driver[index]} and {name}/{pin}")
                    self.driver[index] = (name, pin)
                elif direction == "input":
                    self.loads[index].append((name, pin))
                elif pin not in SUPPLY_PINS:
                    fail(f"{label}: {master} has no pin {pin} ({name})")
            if model.kind == "combinational":
                for pin in model.outputs:
                    if pin in pins:
                        function, arguments = model.functions[pin]
                        inputs = tuple(self.net(pins.get(argument, "1'b0")) for argument in arguments)
                        pending.append((self.index[pins[pin]], function, inputs))
            elif model.kind == "register":
                function, arguments = model.next_state
                inputs = tuple(self.net(pins.get(argument, "1'b0")) for argument in arguments)
                outputs = [(self.index[pins[pin]], model.functions[pin][0]) for pin in model.outputs if pin in pins]
                self.registers.append((name, model, outputs, function, inputs))
            elif model.kind == "gate":
                enables = tuple(self.net(pins[pin]) for pin in model.enable_pins if pin in pins)
                for pin in model.outputs:
                    if pin in pins:
                        self.sources.append((self.index[pins[pin]], f"gate:{name}/{pin}", None))
                self.gates.append((name, enables))
            else:
                for pin, net in pins.items():
                    direction = model.cell.direction(pin)
                    if direction == "output":
                        self.sources.append((self.index[net], f"macro:{name}/{pin}", None))
                    elif direction == "input" and pin.split("[")[0] not in model.clock_pins:
                        self.macro_inputs.append((f"macro:{name}/{pin}", self.index[net]))

        # Nets that something reads but nothing drives
        driven = {index for index, _, _ in pending} | set(self.driver)
        self.undriven = [index for index in self.loads if index not in driven and index > 1]
        for index in self.undriven:
            self.sources.append((index, f"undriven:{label}:{self.names[index]}", None))
        self.nodes = self.order(pending)
        self.outputs = [(f"out:{port}", self.index[port]) for port in netlist.ports
                        if netlist.port_direction[port] == "output"]

    def net(self, name):
        index = self.index.get(name)
        if index is None:
            index = len(self.names)
            self.index[name] = index
            self.names.append(name)
        return index

    def order(self, pending):
        """Sort the combinational nodes so that each follows its drivers."""
        by_output = {node[0]: node for node in pending}
        state = {}
        ordered = []
        for start in by_output:
            if start in state:
                continue
            stack = [(start, 0)]
            while stack:
                index, stage = stack.pop()
                if stage == 0:
                    if state.get(index) == 2:
                        continue
                    if state.get(index) == 1:
                        fail(f"{self.label}: combinational loop through {self.names[index]}")
                    state[index] = 1
                    stack.append((index, 1))
                    for source in by_output[index][2]:
                        if source in by_output and state.get(source) != 2:
                            if state.get(source) == 1:
                                fail(f"{self.label}: combinational loop through {self.names[source]}")
                            stack.append((source, 0))
                else:
                    if state[index] != 2:
                        state[index] = 2
                        ordered.append(by_output[index])
        return ordered

    def variables(self):
        keys = {key for _, key, _ in self.sources if key}
        keys.update(f"reg:{name}" for name, *_ in self.registers)
        return keys

    def simulate(self, values):
        """Return the value of every net under the free variables' values."""
        nets = [0] * len(self.names)
        nets[1] = -1
        for index, key, held in self.sources:
            nets[index] = held if key is None else values[key]
        for name, model, outputs, _, _ in self.registers:
            state = values[f"reg:{name}"] ^ model.invert
            for index, function in outputs:
                nets[index] = function(state, ~state)
        for output, function, inputs in self.nodes:
            nets[output] = function(*[nets[index] for index in inputs])
        return nets

    def points(self, nets):
        """Return the compared functions: register and gate data, macro inputs, output ports."""
        result = {}
        for name, model, _, function, inputs in self.registers:
            result[f"reg:{name}"] = function(*[nets[index] for index in inputs]) ^ model.invert
        for name, enables in self.gates:
            value = 0
            for index in enables:
                value |= nets[index]
            result[f"gate:{name}"] = value
        for key, index in self.macro_inputs:
            result[key] = nets[index]
        for key, index in self.outputs:
            result[key] = nets[index]
        return result


# Patterns

class Patterns:
    """Free variable values, uniform in the first batch and biased by bus after it.

    A biased batch gives each bus and pattern a split bit and one probability
    of a one above it and another below it, from 1/64, 1/2 and 63/64, so that
    values such as a long run of ones over a run of zeros come up often.
    """

    LEVELS = 64
    POOL = 48

    def __init__(self, keys, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        buses = defaultdict(list)
        for key in sorted(keys):
            bus, bit = bus_of(key)
            buses[bus].append((bit, key))
        self.buses = [sorted(members) for members in buses.values()]

    def rotate(self, value, amount):
        return ((value << amount) | (value >> (self.width - amount))) & self.mask

    def batch(self, number):
        draw = self.random.getrandbits
        if number == 0:
            return PatternValues({key: draw(self.width) for bus in self.buses for _, key in bus}, self)
        width = self.width
        mask = self.mask

        # Nested masks of a per-pattern split point
        rank = [self.random.randrange(self.LEVELS) for _ in range(width)]
        buckets = [bytearray(width // 8) for _ in range(self.LEVELS)]
        for pattern, level in enumerate(rank):
            buckets[level][pattern >> 3] |= 1 << (pattern & 7)
        below = [0]
        for level in range(self.LEVELS):
            below.append(below[-1] | int.from_bytes(buckets[level], "little"))

        # Pools of sparse, even and dense words
        sparse = []
        dense = []
        for _ in range(self.POOL):
            low = high = draw(width)
            for _ in range(5):
                low &= draw(width)
                high |= draw(width)
            sparse.append(low)
            dense.append(high)
        even = [draw(width) for _ in range(self.POOL)]
        choice = self.random.randrange
        rotate = self.rotate

        def pick(pool):
            return rotate(pool[choice(self.POOL)], choice(1, width))

        values = {}
        for bus in self.buses:
            size = len(bus)
            shift = choice(1, width)
            first, second, third, fourth = draw(width), draw(width), draw(width), draw(width)
            upper = (first & second, first ^ second, mask & ~(first | second))
            lower = (third & fourth, third ^ fourth, mask & ~(third | fourth))
            for position, (_, key) in enumerate(bus):
                level = -(-self.LEVELS * (position + 1) // (size + 1))
                above = rotate(below[level], shift)
                high = (pick(sparse) & upper[0]) | (pick(even) & upper[1]) | (pick(dense) & upper[2])
                low = (pick(sparse) & lower[0]) | (pick(even) & lower[1]) | (pick(dense) & lower[2])
                values[key] = (high & above) | (low & ~above & mask)
        return PatternValues(values, self)


class PatternValues(dict):
    """Batch values; a key seen for the first time gets fresh random words."""

    def __init__(self, values, patterns):
        super().__init__(values)
        self.patterns = patterns

    def __missing__(self, key):
        value = self.patterns.random.getrandbits(self.patterns.width)
        self[key] = value
        return value


# Comparison

def compare(old, new, patterns, batches, ignored, signatures=False):
    """Simulate both models; return mismatch counts, compared keys and net signatures."""
    mismatches = Counter()
    compared = None
    signature = {}
    for number in range(batches):
        values = patterns.batch(number)
        nets_old = old.simulate(values)
        nets_new = new.simulate(values)
        points_old = old.points(nets_old)
        points_new = new.points(nets_new)
        if compared is None:
            compared = sorted(key for key in points_new if key in points_old and not ignored(key))
            only_old = sorted(set(points_old) - set(points_new))
            only_new = sorted(set(points_new) - set(points_old))
        mask = patterns.mask
        for key in compared:
            difference = (points_old[key] ^ points_new[key]) & mask
            if difference:
                mismatches[key] += difference.bit_count()
        if signatures:
            for label, nets in (("old", nets_old), ("new", nets_new)):
                flips, hashes = signature.setdefault(label, ([], []))
                if number == 0:
                    flips.extend(mask if value & 1 else 0 for value in nets)
                    hashes.extend([0] * len(nets))
                for index, value in enumerate(nets):
                    hashes[index] = hash((hashes[index], (value & mask) ^ flips[index]))
        progress(f"batch {number + 1}/{batches}: {len(mismatches)} points differ so far")
    return mismatches, compared, signature, only_old, only_new


# Change derivation

def read_locations(path):
    """Return {instance: (x, y)} from the COMPONENTS of a DEF."""
    with open(path) as file:
        text = file.read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS", start)
    locations = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


class Derivation:
    def __init__(self, old, new, cells, signature, prefix, locations, complements):
        self.old = old
        self.new = new
        self.cells = cells
        self.prefix = prefix
        self.locations = locations
        self.complements = complements
        flips_old, hashes_old = signature["old"]
        self.flips_new, self.hashes_new = signature["new"]
        self.candidates = defaultdict(list)
        for index in old.driver:
            self.candidates[hashes_old[index]].append((index, flips_old[index]))
        self.used_names = set(old.netlist.instances) | set(old.names)
        self.counters = Counter()
        self.added = {}
        self.copied = {}
        self.resolved = {}
        self.cost_memo = {}
        inverters = Counter(master for master, _ in new.netlist.instances.values()
                            if cells.get(master) and cells[master].kind == "combinational"
                            and len(cells[master].inputs) == 1 and cells[master].outputs
                            and cells[master].functions[cells[master].outputs[0]][0](0) == -1)
        self.inverter = inverters.most_common(1)[0][0] if inverters else None

    def fresh(self, kind):
        while True:
            self.counters[kind] += 1
            name = f"{self.prefix}{kind}{self.counters[kind]}"
            if name not in self.used_names:
                self.used_names.add(name)
                return name

    def matches(self, index):
        """Return (equal old nets, complementary old nets) of a new net."""
        equal, opposite = [], []
        for candidate, flip in self.candidates.get(self.hashes_new[index], ()):
            (equal if flip == self.flips_new[index] else opposite).append(candidate)
        return equal, opposite

    def rank(self, candidate, target):
        driver = self.old.driver.get(candidate)
        penalty = 0
        if driver and driver[0] != "port":
            name, _ = driver
            master = self.old.netlist.instances[name][0]
            if name.startswith(TIMING_BUFFER_PREFIXES) or master.startswith(("CKINV", "HB")):
                penalty = 2
            elif master.startswith(("BUF", "INV")):
                penalty = 1
        distance = 0
        if self.locations and driver and driver[0] in self.locations and target in self.locations:
            here, there = self.locations[driver[0]], self.locations[target]
            distance = abs(here[0] - there[0]) + abs(here[1] - there[1])
        return (penalty, distance, len(self.old.loads.get(candidate, ())), self.old.names[candidate])

    def copyable(self, index):
        driver = self.new.driver.get(index)
        return bool(driver and driver[0] != "port"
                    and self.cells[self.new.netlist.instances[driver[0]][0]].kind == "combinational")

    def cost(self, index):
        """Cells needed to rebuild a new net from old nets."""
        if index not in self.cost_memo:
            equal, opposite = self.matches(index)
            if equal:
                self.cost_memo[index] = 0
            else:
                self.cost_memo[index] = math.inf
                inverted = 1 if opposite and self.complements and self.inverter else math.inf
                self.cost_memo[index] = min(self.copy_cost(index), inverted)
        return self.cost_memo[index]

    def copy_cost(self, index):
        """Cells needed to copy the new net's driver and what it needs."""
        if not self.copyable(index):
            return math.inf
        source, pin = self.new.driver[index]
        master, pins = self.new.netlist.instances[source]
        arguments = self.cells[master].functions[pin][1]
        return 1 + sum(self.cost(self.new.index[pins[argument]]) for argument in arguments)

    def resolve(self, index, target):
        """Return the old or added net that carries the new net's function."""
        if index in self.resolved:
            return self.resolved[index]
        equal, opposite = self.matches(index)
        if equal:
            best = min(equal, key=lambda candidate: self.rank(candidate, target))
            self.resolved[index] = self.old.names[best]
            return self.resolved[index]
        copyable = self.copyable(index)
        if opposite and self.complements and self.inverter and (not copyable or self.copy_cost(index) > 1):
            best = min(opposite, key=lambda candidate: self.rank(candidate, target))
            net = self.fresh("net")
            name = self.fresh("")
            function = self.cells[self.inverter]
            self.added[name] = (self.inverter, {function.inputs[0]: self.old.names[best], function.outputs[0]: net})
            self.resolved[index] = net
            return net
        if not copyable:
            fail(f"net {self.new.names[index]} of the new netlist matches no old net and has no gate to copy")
        source, pin = self.new.driver[index]
        if source not in self.copied:
            self.copied[source] = self.fresh("")
            self.added[self.copied[source]] = (self.new.netlist.instances[source][0], {})
        name = self.copied[source]
        master, pins = self.new.netlist.instances[source]
        connections = self.added[name][1]
        net = self.fresh("net")
        connections[pin] = net
        self.resolved[index] = net
        for argument in self.cells[master].functions[pin][1]:
            if argument not in connections:
                connections[argument] = self.resolve(self.new.index[pins[argument]], target)
        return net


def sweep(netlist, cells, start_nets, protected_ports):
    """Remove the gates left without load, from the given nets backwards."""
    loads = Counter()
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        model = cells.get(master)
        if model is None:
            continue
        for pin, net in pins.items():
            direction = model.cell.direction(pin)
            if direction == "input":
                loads[net] += 1
            elif direction == "output":
                driver[net] = name
    removed = []
    dead = set()
    queue = list(start_nets)
    while queue:
        net = queue.pop()
        if loads[net] or net in protected_ports or net not in driver:
            continue
        name = driver[net]
        if name in removed:
            continue
        master, pins = netlist.instances[name]
        model = cells[master]
        if (model.kind != "combinational" or model.tie or name.startswith(CLOCK_TREE_PREFIXES)
                or master.startswith(("CKINV", "ICG", "TAP"))):
            continue
        outputs = [pins[pin] for pin in model.outputs if pin in pins]
        if any(loads[output] or output in protected_ports for output in outputs):
            continue
        removed.append(name)
        dead.update(outputs)
        for pin in model.inputs:
            if pin in pins:
                loads[pins[pin]] -= 1
                queue.append(pins[pin])
    return removed, dead


def apply_changes(netlist, changes):
    patched = netlist.copy()
    for name in changes["removed"]:
        del patched.instances[name]
    for name, (master, pins) in changes["added"].items():
        patched.instances[name] = (master, dict(pins))
    for name, pin, net in changes["moved"]:
        patched.instances[name][1][pin] = net
    return patched


# Output

def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\\"{};]", text) else text


def write_tcl(path, changes, sources):
    lines = ["# Symmetric saturation ECO change list",
             f"# Generated by scripts/derive_change_list.py from {sources['old']} and {sources['new']}",
             "",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "",
             "proc existing_net {name} {",
             "  set net [$::block findNet $name]",
             "  if {$net eq \"NULL\"} {",
             "    error \"change list: no net $name\"",
             "  }",
             "  return $net",
             "}",
             "",
             "proc existing_inst {name} {",
             "  set inst [$::block findInst $name]",
             "  if {$inst eq \"NULL\"} {",
             "    error \"change list: no instance $name\"",
             "  }",
             "  return $inst",
             "}",
             "",
             "# Create nets"]
    for net in changes["nets"]:
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    lines += ["",
              "# Add cells",
              "# Supply pins join VDD and VSS here, as the power grid stage's global",
              "# connection does, so that no later global_connect is needed for them.",
              "set vdd [existing_net VDD]",
              "set vss [existing_net VSS]"]
    for name, (master, pins) in changes["added"].items():
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(name)}]")
        for pin, net in pins.items():
            lines.append(f"[$inst findITerm {pin}] connect [existing_net {tcl_word(net)}]")
        lines.append("[$inst findITerm VDD] connect $vdd")
        lines.append("[$inst findITerm VSS] connect $vss")
    lines += ["", "# Move the register inputs"]
    for name, pin, net in changes["moved"]:
        lines.append(f"set iterm [[existing_inst {tcl_word(name)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [existing_net {tcl_word(net)}]")
    lines += ["", "# Remove the gates left without load"]
    for name in changes["removed"]:
        lines.append(f"odb::dbInst_destroy [existing_inst {tcl_word(name)}]")
    for net in changes["dead"]:
        lines.append(f"odb::dbNet_destroy [existing_net {tcl_word(net)}]")
    lines += ["",
              "# Drop the wires of nets whose pins change",
              "# The router then wires these nets again, and leaves all others as they are."]
    for net in changes["changed"]:
        lines.append(f"set net [existing_net {tcl_word(net)}]")
        lines.append("if {[$net getWire] ne \"NULL\"} {odb::dbWire_destroy [$net getWire]}")
    lines += ["",
              "# Place the added cells",
              "# Each goes to the mean origin of the placed cells that drive its inputs or",
              "# read its outputs, in the order of the list, which starts next to the",
              "# registers. Legalization moves them onto the rows.",
              "proc place_near {inst} {",
              "  set x 0",
              "  set y 0",
              "  set count 0",
              "  foreach iterm [$inst getITerms] {",
              "    set net [$iterm getNet]",
              "    if {$net eq \"NULL\" || [$net isSpecial]} {",
              "      continue",
              "    }",
              "    foreach other [$net getITerms] {",
              "      set neighbour [$other getInst]",
              "      if {$neighbour eq $inst || ![$neighbour isPlaced]} {",
              "        continue",
              "      }",
              "      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {",
              "        set location [$neighbour getLocation]",
              "        set x [expr {$x + [lindex $location 0]}]",
              "        set y [expr {$y + [lindex $location 1]}]",
              "        incr count",
              "      }",
              "    }",
              "  }",
              "  if {$count == 0} {",
              "    error \"change list: [$inst getName] has no placed neighbour\"",
              "  }",
              "  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]",
              "  $inst setPlacementStatus PLACED",
              "}",
              ""]
    for name in changes["placement_order"]:
        lines.append(f"place_near [existing_inst {tcl_word(name)}]")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_report(path, changes, targets, counts, total, sources):
    lines = ["Symmetric saturation ECO changes",
             f"old netlist: {sources['old']}",
             f"new netlist: {sources['new']}",
             f"patterns: {total}",
             "",
             f"target registers: {len(targets)}"]
    for key in targets:
        lines.append(f"  {key[4:]}  D differs in {counts[key]} patterns")
    lines += ["", f"cells added: {len(changes['added'])}"]
    for name, (master, pins) in changes["added"].items():
        connections = " ".join(f"{pin}={net}" for pin, net in pins.items())
        lines.append(f"  {name} {master} {connections}")
    lines += ["", f"cells removed: {len(changes['removed'])}"]
    for name in changes["removed"]:
        lines.append(f"  {name} {changes['removed_masters'][name]}")
    lines += ["", f"nets created: {len(changes['nets'])}"]
    lines += [f"  {net}" for net in changes["nets"]]
    lines += ["", f"nets removed: {len(changes['dead'])}"]
    lines += [f"  {net}" for net in changes["dead"]]
    lines += ["", f"nets whose pins change: {len(changes['changed'])}"]
    lines += [f"  {net}" for net in changes["changed"]]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# Checks

def check(old_netlist, new_model, cells, holds, changes, ignored, patterns, batches, seed):
    """Apply the changes in memory and compare again under fresh patterns."""
    patched = Model(apply_changes(old_netlist, changes), cells, holds, "patched")
    if patched.undriven:
        print(f"check: {len(patched.undriven)} nets with loads but no driver, such as "
              f"{patched.names[patched.undriven[0]]}")
    fresh = Patterns(patched.variables() | new_model.variables(), patterns.width, seed)
    mismatches, compared, _, _, missing = compare(patched, new_model, fresh, batches, ignored)
    for key in missing:
        if not ignored(key):
            mismatches[key] = batches * patterns.width
    return mismatches, compared


def main():
    parser = argparse.ArgumentParser(description="Derive a functional ECO change list from two netlists.")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, .lib or .lib.gz")
    parser.add_argument("--old", required=True, help="routed netlist of the release")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="input held at 0 or 1")
    parser.add_argument("--ignore-port", action="append", default=[], metavar="GLOB",
                        help="output ports left out of the comparison")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the old netlist, to prefer near drivers")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--no-complement", action="store_true", help="reuse equal old nets only")
    parser.add_argument("--patterns", type=int, default=1 << 18)
    parser.add_argument("--batch", type=int, default=1 << 14, help="patterns simulated at once")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="Tcl change list")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the two netlists only, and exit 1 if any point differs; "
                             "for a netlist written after the change list ran, give it as --old")
    parser.add_argument("--self-test", choices=("drop", "rewire"),
                        help="drop one added cell, or move one input of an added cell to the target "
                             "register's output, then run the check, which must fail: the run exits 1 "
                             "and writes nothing (3 if the damage passed unseen)")
    arguments = parser.parse_args()

    holds = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}: the value must be 0 or 1")
        holds[port] = -int(value)
    batches = max(1, -(-arguments.patterns // arguments.batch))
    total = batches * arguments.batch

    # Take brackets in the port globs literally
    ignored_ports = [re.compile(re.escape(glob).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                     for glob in arguments.ignore_port]

    def ignored(key):
        return key.startswith("out:") and any(pattern.match(key[4:]) for pattern in ignored_ports)

    # Read the netlists and the cells they use
    old_netlist = read_verilog(arguments.old, arguments.top)
    progress(f"old netlist {arguments.old}: {len(old_netlist.instances)} instances")
    new_netlist = read_verilog(arguments.new, arguments.top)
    progress(f"new netlist {arguments.new}: {len(new_netlist.instances)} instances")
    libraries = read_liberty(arguments.liberty, old_netlist.masters() | new_netlist.masters())
    cells = {name: CellModel(cell) for name, cell in libraries.items()}
    kinds = Counter(model.kind for model in cells.values())
    progress("cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for port in holds:
        if port not in old_netlist.port_direction or port not in new_netlist.port_direction:
            fail(f"--hold {port}: no such input in both netlists")

    # Build both models
    old = Model(old_netlist, cells, holds, "old")
    new = Model(new_netlist, cells, holds, "new")
    for model in (old, new):
        progress(f"{model.label}: {len(model.nodes)} gates, {len(model.registers)} registers, "
                 f"{len(model.gates)} clock gates, {len(model.macro_inputs)} macro inputs, "
                 f"{len(model.undriven)} undriven nets")
    if new.undriven:
        fail(f"new netlist has undriven nets, such as {new.names[new.undriven[0]]}")

    # Compare every register, clock gate, macro input and output
    progress(f"simulating {total} patterns in {batches} batches of {arguments.batch}")
    patterns = Patterns(old.variables() | new.variables(), arguments.batch, arguments.seed)
    mismatches, compared, signature, only_old, only_new = compare(old, new, patterns, batches, ignored, True)
    for label, keys in (("old", only_old), ("new", only_new)):
        if keys:
            print(f"compare: {len(keys)} points only in the {label} netlist, such as {' '.join(keys[:5])}")
    if only_new:
        fail("the new netlist has points that the old one lacks")
    progress(f"compared {len(compared)} points, {len(mismatches)} differ")
    targets = sorted(key for key in mismatches)
    for key in targets:
        print(f"  {key}: differs in {mismatches[key]} of {total} patterns ({100.0 * mismatches[key] / total:.3f}%)")
    if arguments.compare_only:
        sys.exit(1 if targets else 0)
    unsupported = [key for key in targets if not key.startswith("reg:")]
    if unsupported:
        fail(f"only register inputs can be changed, not {' '.join(unsupported)}")
    if not targets:
        fail("the netlists do not differ")

    # Copy the new cones back to nets of the old netlist
    locations = read_locations(arguments.def_file) if arguments.def_file else {}
    if locations:
        progress(f"locations of {len(locations)} instances from {arguments.def_file}")
    derivation = Derivation(old, new, cells, signature, arguments.prefix, locations, not arguments.no_complement)
    moved = []
    for key in targets:
        name = key[4:]
        master, pins = new_netlist.instances[name]
        data_pin = cells[master].data_pin
        old_master = old_netlist.instances[name][0]
        if cells[old_master].data_pin != data_pin or cells[old_master].invert != cells[master].invert:
            fail(f"{name}: {old_master} and {master} take data differently")
        net = derivation.resolve(new.index[pins[data_pin]], name)
        moved.append((name, data_pin, net))
        progress(f"{name}/{data_pin}: {old_netlist.instances[name][1][data_pin]} -> {net}")

    # Sweep the gates left without load
    patched = apply_changes(old_netlist, {"removed": [], "added": derivation.added, "moved": moved})
    released = [old_netlist.instances[name][1][pin] for name, pin, _ in moved]
    protected = {port for port in old_netlist.ports}
    removed, dead = sweep(patched, cells, released, protected)
    added_nets = [net for pins in (pins for _, pins in derivation.added.values()) for net in pins.values()
                  if net.startswith(arguments.prefix) and net not in old.index]
    nets = sorted(set(added_nets), key=lambda net: int(re.sub(r"\D", "", net) or 0))
    changed = set(released)
    for _, pins in derivation.added.values():
        changed.update(net for net in pins.values() if net in old.index)
    for name in removed:
        master, pins = old_netlist.instances[name]
        changed.update(net for pin, net in pins.items() if cells[master].cell.direction(pin) == "input")
    changed -= dead
    changes = {
        "added": derivation.added,
        "moved": moved,
        "removed": removed,
        "removed_masters": {name: old_netlist.instances[name][0] for name in removed},
        "dead": sorted(dead),
        "nets": nets,
        "changed": sorted(changed),
    }

    # Order the placement from the registers inwards
    order = []
    seen = set()
    frontier = [net for _, _, net in moved]
    producer = {}
    for name, (master, pins) in derivation.added.items():
        for pin in cells[master].outputs:
            if pin in pins:
                producer[pins[pin]] = name
    while frontier:
        following = []
        for net in frontier:
            name = producer.get(net)
            if name and name not in seen:
                seen.add(name)
                order.append(name)
                master, pins = derivation.added[name]
                following.extend(pins[pin] for pin in cells[master].inputs if pin in pins)
        frontier = following
    changes["placement_order"] = order

    added_by_master = Counter(master for master, _ in changes["added"].values())
    progress("cells added: " + (", ".join(f"{count} {master}" for master, count in sorted(added_by_master.items()))
                                or "none"))
    progress(f"cells removed: {len(removed)}"
             + (" (" + ", ".join(f"{name} {old_netlist.instances[name][0]}" for name in removed) + ")" if removed else ""))
    progress(f"nets created: {len(nets)}, nets removed: {len(dead)}, nets whose pins change: {len(changed)}")

    # Damage the changes for the self-test
    if arguments.self_test:
        added = changes["added"]
        if arguments.self_test == "drop":
            victim = order[-1]
            print(f"self-test: dropping added cell {victim} {added[victim][0]}")
            changes = dict(changes, added={name: value for name, value in added.items() if name != victim})
        else:
            victim = order[0]
            master, pins = added[victim]
            pin = cells[master].inputs[0]
            register, register_pins = old_netlist.instances[moved[0][0]][0], old_netlist.instances[moved[0][0]][1]
            wrong = next(register_pins[output] for output in cells[register].outputs if output in register_pins)
            print(f"self-test: moving {victim}/{pin} from {pins[pin]} to {wrong}")
            damaged = dict(added)
            damaged[victim] = (master, dict(pins, **{pin: wrong}))
            changes = dict(changes, added=damaged)

    # Check the patched netlist against the new one
    progress(f"checking the patched netlist with fresh patterns (seed {arguments.seed + 1000})")
    remaining, compared = check(old_netlist, new, cells, holds, changes, ignored, patterns, batches,
                                arguments.seed + 1000)
    if remaining:
        print(f"check: FAILED, {len(remaining)} of {len(compared)} points differ from the new netlist")
        for key in sorted(remaining)[:20]:
            print(f"  {key}: differs in {remaining[key]} of {total} patterns")
        sys.exit(1)
    progress(f"check: all {len(compared)} points of the patched netlist equal the new netlist")
    if arguments.self_test:
        print("self-test: FAILED, the damaged change list passed the check")
        sys.exit(3)

    # Write the change list and the report
    sources = {"old": arguments.old, "new": arguments.new}
    if arguments.out:
        write_tcl(arguments.out, changes, sources)
        progress(f"wrote {arguments.out}")
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        write_report(arguments.report, changes, targets, mismatches, total, sources)
        progress(f"wrote {arguments.report}")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
