#!/usr/bin/env python3
# Spare-cell check

import argparse
import bisect
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

KIT_SUFFIX = "_ASAP7_75t_"
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
SKIPPED_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
SCAN_FLOP_PREFIX = "SDFH"
SCAN_ENABLE_PORT = "scan_en"
GROUP_MAX_WIDTH = 6.0
GROUP_MAX_ROWS = 6
TRACE_LIMIT = 256
DETAIL_LIMIT = 8

GROUP_CELL = re.compile(r"^(spare_r(\d+)_c(\d+))_([a-z0-9]+)_(\d+)$")
SCAN_IN = re.compile(r"^scan_in\\?\[(\d+)\\?\]$")
SCAN_OUT = re.compile(r"^scan_out\\?\[(\d+)\\?\]$")
SOURCE_BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


class CheckError(Exception):
    pass


def progress(text):
    print(f"spare-cells-check: {text}", flush=True)


# Tcl settings

def tcl_word(text, position):
    start = position
    length = len(text)
    if text[position] == "{":
        depth = 0
        while position < length:
            char = text[position]
            if char == "\\":
                position += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:position], position + 1
            position += 1
        raise CheckError("unbalanced brace in a settings file")
    if text[position] == '"':
        position += 1
        while position < length and text[position] != '"':
            if text[position] == "\\":
                position += 1
            position += 1
        if position >= length:
            raise CheckError("unbalanced quote in a settings file")
        return text[start + 1:position], position + 1
    depth = 0
    while position < length:
        char = text[position]
        if char == "\\":
            position += 2
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif depth == 0 and char in " \t\r\n;":
            break
        position += 1
    return text[start:position], position


def tcl_commands(text, quoting=False):
    position = 0
    length = len(text)
    while position < length:
        while position < length and text[position] in " \t\r\n;":
            position += 1
        if position >= length:
            break

        # Skip a comment
        if text[position] == "#":
            while position < length and text[position] != "\n":
                if text[position] == "\\":
                    position += 1
                position += 1
            continue

        words = []
        while position < length and text[position] not in "\n;":
            if text[position] in " \t\r":
                position += 1
            elif text.startswith("\\\n", position):
                position += 2
            else:
                opener = text[position]
                word, position = tcl_word(text, position)
                words.append((word, opener if opener in "{\"" else "") if quoting else word)
        yield words


def tcl_list(value):
    items = []
    position = 0
    while position < len(value):
        if value[position].isspace():
            position += 1
            continue
        item, position = tcl_word(value, position)
        items.append(item)
    return items


class Settings:
    def __init__(self):
        self.values = {}
        self.origin = {}

    def read(self, path, depth=0):
        if depth > 8:
            raise CheckError(f"settings source each other too deeply at {path}")
        if not os.path.isfile(path):
            raise CheckError(f"no settings file {path}")
        with open(path) as handle:
            text = handle.read()
        for words in tcl_commands(text):
            if words[0] == "set" and len(words) == 3:
                self.values[words[1]] = words[2]
                self.origin[words[1]] = path
            elif words[0] == "source":
                self.read(self.source_path(path, words), depth + 1)

    @staticmethod
    def source_path(path, words):
        if len(words) == 2:
            beside = SOURCE_BESIDE.match(words[1])
            if beside:
                return os.path.join(os.path.dirname(path), beside.group(1))
            if "$" not in words[1] and "[" not in words[1]:
                return words[1]
        raise CheckError(f"{path}: cannot follow '{' '.join(words)}'")

    def text(self, name):
        if name not in self.values:
            raise CheckError(f"setting {name} is not set in the settings read")
        value = self.values[name]
        if "$" in value or "[" in value:
            raise CheckError(f"setting {name} is not a literal: {value}")
        return value.strip()

    def number(self, name):
        try:
            return float(self.text(name))
        except ValueError:
            raise CheckError(f"setting {name} is not a number: {self.text(name)}")

    def integer(self, name):
        value = self.number(name)
        if value != int(value):
            raise CheckError(f"setting {name} is not a whole number: {value}")
        return int(value)

    def words(self, name):
        return tcl_list(self.text(name))

    def counts(self, name):
        items = self.words(name)
        if len(items) % 2:
            raise CheckError(f"setting {name} is not a list of cells and counts")
        pairs = []
        for index in range(0, len(items), 2):
            if not items[index + 1].isdigit():
                raise CheckError(f"setting {name}: count '{items[index + 1]}' of {items[index]} is not a number")
            pairs.append((items[index], int(items[index + 1])))
        return pairs


def read_settings(path):
    settings = Settings()
    base = os.path.join(os.path.dirname(os.path.abspath(path)), "settings.tcl")
    if not os.path.isfile(base):
        raise CheckError(f"no flow settings beside {path}")
    settings.read(base)
    if os.path.abspath(path) != base:
        settings.read(path)
    return settings


# LEF masters

class Master:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF file {path}")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                tokens = line.replace(";", " ").split()
                if not tokens:
                    continue
                keyword = tokens[0]
                if keyword == "MACRO" and len(tokens) > 1:
                    master = Master(tokens[1])
                    pin = None
                elif master is None:
                    continue
                elif keyword == "END" and len(tokens) > 1:
                    if tokens[1] == master.name:
                        if master.width is None:
                            raise CheckError(f"{path}: macro {master.name} has no SIZE")
                        masters[master.name] = master
                        master = None
                    elif tokens[1] == pin:
                        pin = None
                elif keyword == "PIN" and len(tokens) > 1:
                    pin = tokens[1]
                    master.pins[pin] = (None, "SIGNAL")
                elif keyword == "DIRECTION" and pin is not None:
                    master.pins[pin] = (tokens[1], master.pins[pin][1])
                elif keyword == "USE" and pin is not None:
                    master.pins[pin] = (master.pins[pin][0], tokens[1])
                elif keyword == "CLASS" and pin is None:
                    master.kind = " ".join(tokens[1:])
                elif keyword == "SIZE" and pin is None:
                    master.width = float(tokens[1])
                    master.height = float(tokens[3])
        if master is not None:
            raise CheckError(f"{path} ends inside macro {master.name}")
    return masters


# DEF reader

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.terminal_net = {}


def section_statements(lines, keyword):
    statement = []
    for line in lines:
        tokens = line.split()
        if not tokens:
            continue
        if not statement and tokens[0] == "END":
            if tokens[1:2] == [keyword]:
                return
            raise CheckError(f"unexpected '{line.strip()}' in {keyword}")
        statement.extend(tokens)
        if statement[-1].endswith(";"):
            yield statement
            statement = []
    raise CheckError(f"the DEF ends inside {keyword}")


def read_components(lines, layout):
    for tokens in section_statements(lines, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise CheckError(f"unparsed component '{' '.join(tokens)[:100]}'")
        status, x, y, orient = None, None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                if index + 5 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise CheckError(f"unparsed location of component {tokens[1]}")
                status = token
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5].rstrip(";")
            elif token == "UNPLACED":
                status = token
        if tokens[1] in layout.components:
            raise CheckError(f"component {tokens[1]} appears twice")
        layout.components[tokens[1]] = (tokens[2], status, x, y, orient)


def read_pins(lines, layout):
    for tokens in section_statements(lines, "PINS"):
        if tokens[0] != "-" or len(tokens) < 2:
            raise CheckError(f"unparsed pin '{' '.join(tokens)[:100]}'")
        direction = None
        for index, token in enumerate(tokens[:-1]):
            if token == "DIRECTION" and tokens[index - 1] == "+":
                direction = tokens[index + 1]
        layout.ports[tokens[1]] = direction


def read_nets(lines, layout):
    nets = layout.nets
    name = None
    connecting = False
    terminals = None
    for line in lines:

        # Skip the routing
        if name is not None and not connecting:
            if line.rstrip().endswith(";"):
                name = None
            continue

        tokens = line.split()
        if not tokens:
            continue
        index = 0
        if name is None:
            if tokens[0] == "END":
                if tokens[1:2] == ["NETS"]:
                    return
                raise CheckError(f"unexpected '{line.strip()}' in NETS")
            if tokens[0] != "-" or len(tokens) < 2:
                raise CheckError(f"unparsed NETS line '{line.strip()[:100]}'")
            name = tokens[1]
            if name in nets:
                raise CheckError(f"net {name} appears twice")
            terminals = nets[name] = []
            connecting = True
            index = 2

        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "(":
                if index + 3 >= count or tokens[index + 3] != ")":
                    raise CheckError(f"unparsed connection in net {name}: '{line.strip()[:100]}'")
                terminals.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            elif token == ";":
                name = None
                connecting = False
                break
            elif token.startswith("+"):
                connecting = False
                if line.rstrip().endswith(";"):
                    name = None
                break
            else:
                raise CheckError(f"unparsed token '{token}' in net {name}")
    raise CheckError("the DEF ends inside NETS")


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF file {path}")
    layout = Layout(path)
    declared = {}
    found = Counter()
    ended = False
    readers = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            keyword = tokens[0]
            if keyword == "UNITS" and len(tokens) >= 4:
                layout.units = int(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise CheckError("DIEAREA is not a rectangle")
                layout.die = tuple(numbers)
            elif keyword == "ROW":
                if len(tokens) < 11 or tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
                    raise CheckError(f"unparsed row '{line.strip()}'")
                layout.rows.append((int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])))
            elif keyword in readers and len(tokens) > 1 and tokens[1].isdigit():
                declared[keyword] = int(tokens[1])
                readers[keyword](lines, layout)
                found[keyword] += 1
            elif keyword == "END" and tokens[1:2] == ["DESIGN"]:
                ended = True
                break
            elif (len(tokens) > 1 and tokens[1].isdigit()) or keyword == "PROPERTYDEFINITIONS":

                # Skip an unused section
                for skipped in lines:
                    if skipped.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise CheckError(f"the DEF ends inside {keyword}")

    # Require the sections read
    if not ended:
        raise CheckError("the DEF has no END DESIGN")
    if layout.units is None or layout.die is None or not layout.rows:
        raise CheckError("the DEF lacks UNITS, DIEAREA or ROW")
    sizes = {"COMPONENTS": len(layout.components), "PINS": len(layout.ports), "NETS": len(layout.nets)}
    for keyword, size in sizes.items():
        if found[keyword] != 1:
            raise CheckError(f"the DEF has {found[keyword]} {keyword} sections")
        if declared[keyword] != size:
            raise CheckError(f"{keyword} declares {declared[keyword]} and holds {size}")

    # Index the nets by terminal
    for name, terminals in layout.nets.items():
        for terminal in terminals:
            if terminal in layout.terminal_net:
                raise CheckError(f"{terminal[0]} {terminal[1]} is on nets {layout.terminal_net[terminal]} and {name}")
            layout.terminal_net[terminal] = name
    return layout


# Report

class Report:
    def __init__(self, echo=True):
        self.echo = echo
        self.lines = []
        self.failed = []
        self.failed_items = set()
        self.failed_keys = []

    def say(self, text):
        self.lines.append(text)
        if self.echo:
            print(text, flush=True)

    def item(self, check, name, passed, figures, details=()):
        line = f"{check:<8} {name:<20} {'PASS' if passed else 'FAIL'}  {figures}"
        self.say(line)
        if not passed:
            self.failed.append(line)
            self.failed_items.add((check, name))
            self.failed_keys.append((check, name))
        details = list(details)
        for detail in details[:DETAIL_LIMIT]:
            self.say(f"{'':<8}   {detail}")
        if len(details) > DETAIL_LIMIT:
            self.say(f"{'':<8}   and {len(details) - DETAIL_LIMIT} more")

    def info(self, check, name, text):
        self.say(f"{check:<8} {name:<20} info  {text}")


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def wrapped(items, width=96):
    lines = [""]
    for item in items:
        if lines[-1] and len(lines[-1]) + len(item) + 2 > width:
            lines.append("")
        lines[-1] = f"{lines[-1]}, {item}" if lines[-1] else item
    return lines


# Checker

def function_of(cell):
    return re.sub(r"x[0-9]+$", "", cell).lower()


def vt_of(master):
    if KIT_SUFFIX not in master:
        return "?"
    return master.rsplit(KIT_SUFFIX, 1)[1]


class Checker:
    def __init__(self, layout, masters, settings, report):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.report = report
        self.driver_cache = {}

    # Read the needed settings
    def load_settings(self):
        settings = self.settings
        self.columns = settings.integer("spare_columns")
        self.row_pitch = settings.number("spare_row_pitch")
        self.base_cells = settings.counts("spare_base_cells")
        self.flop = settings.text("spare_flop")
        self.gate = settings.text("spare_clock_gate")
        self.ties = settings.words("spare_ties")
        self.datapath_cells = settings.counts("spare_datapath_cells")
        self.datapath_units = settings.words("spare_datapath_units")
        self.datapath_share = settings.number("spare_datapath_share")
        self.vt = settings.text("spare_vt")
        self.datapath_vt = settings.text("spare_datapath_vt")
        self.reach = settings.number("spare_reach")
        self.gate_reach = settings.number("spare_clock_gate_reach")
        self.halo = settings.number("macro_halo_x")
        self.halo_y = settings.number("macro_halo_y")
        self.row_height = settings.number("row_height")
        self.clock_port = settings.text("scan_core_clock")

        lows = [tie for tie in self.ties if tie.upper().startswith("TIELO")]
        highs = [tie for tie in self.ties if tie.upper().startswith("TIEHI")]
        if len(self.ties) != 2 or len(lows) != 1 or len(highs) != 1:
            raise CheckError(f"spare_ties must name one TIELO and one TIEHI cell: {self.ties}")
        self.low_function = function_of(lows[0])
        self.high_function = function_of(highs[0])
        self.flop_function = function_of(self.flop)
        self.gate_function = function_of(self.gate)
        self.base_functions = sorted({function_of(cell) for cell, _ in self.base_cells})
        self.datapath_functions = sorted({function_of(cell) for cell, _ in self.datapath_cells} - set(self.base_functions))
        self.special_functions = {self.flop_function, self.gate_function, self.low_function, self.high_function}

    def master(self, name):
        master = self.masters.get(name)
        if master is None:
            raise CheckError(f"no LEF for master {name}")
        return master

    def component_master(self, instance):
        component = self.layout.components.get(instance)
        if component is None:
            raise CheckError(f"a net names component {instance}, which COMPONENTS lacks")
        return self.master(component[0])

    def box(self, instance):
        master_name, _, x, y, orient = self.layout.components[instance]
        master = self.master(master_name)
        width = round(master.width * self.layout.units)
        height = round(master.height * self.layout.units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def direction(self, instance, pin):
        if instance == "PIN":
            if pin not in self.layout.ports:
                raise CheckError(f"a net names port {pin}, which PINS lacks")
            direction = self.layout.ports[pin]
            if direction is None:
                raise CheckError(f"port {pin} has no direction")
            return "OUTPUT" if direction == "INPUT" else "INPUT"
        master = self.component_master(instance)
        if pin not in master.pins:
            raise CheckError(f"{master.name} has no pin {pin} (on {instance})")
        direction = master.pins[pin][0]
        if direction is None:
            raise CheckError(f"pin {pin} of {master.name} has no direction in the LEF")
        return direction

    def drivers(self, net):
        if net not in self.driver_cache:
            self.driver_cache[net] = [terminal for terminal in self.layout.nets[net]
                                      if self.direction(*terminal) == "OUTPUT"]
        return self.driver_cache[net]

    def loads(self, net):
        return [terminal for terminal in self.layout.nets[net] if self.direction(*terminal) != "OUTPUT"]

    def is_buffer(self, instance):
        return self.layout.components[instance][0].startswith(BUFFER_PREFIXES)

    # Trace a pin to its source
    def trace_back(self, instance, pin):
        passed = 0
        for _ in range(TRACE_LIMIT):
            net = self.layout.terminal_net.get((instance, pin))
            if net is None:
                return ("open", f"{instance} {pin}"), passed
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return ("drivers", f"net {net} has {len(drivers)} drivers"), passed
            driver, driver_pin = drivers[0]
            if driver == "PIN":
                return ("port", driver_pin), passed
            master = self.component_master(driver)
            inputs = master.signal_pins("INPUT")
            if self.is_buffer(driver) and len(inputs) == 1:
                instance, pin = driver, inputs[0]
                passed += 1
                continue
            return ("cell", driver, driver_pin, master.name), passed
        return ("deep", f"more than {TRACE_LIMIT} buffers"), passed

    # Follow a scan link forward
    def scan_link(self, net):
        endpoints = []
        strays = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                strays.append(f"net {current} loops")
                continue
            visited.add(current)
            if len(self.drivers(current)) != 1:
                strays.append(f"net {current} has {len(self.drivers(current))} drivers")
            for instance, pin in self.loads(current):
                if instance == "PIN":
                    match = SCAN_OUT.match(pin)
                    if match:
                        endpoints.append(("port", int(match.group(1))))
                    else:
                        strays.append(f"port {pin}")
                    continue
                master = self.component_master(instance)
                outputs = master.signal_pins("OUTPUT")
                if master.name.startswith(SCAN_FLOP_PREFIX) and pin == "SI":
                    endpoints.append(("flop", instance))
                elif self.is_buffer(instance) and len(outputs) == 1 and len(master.signal_pins("INPUT")) == 1:
                    following = self.layout.terminal_net.get((instance, outputs[0]))
                    if following is None:
                        strays.append(f"{instance} ({master.name}) drives nothing")
                    else:
                        pending.append(following)
                else:
                    strays.append(f"{instance} {pin} ({master.name})")
        return endpoints, strays

    # Walk a chain to its output
    # Allow logic loads on the QN of functional flops, because SDFH has no output for scan alone.
    def chain_forward(self, flop, cache):
        path = []
        on_path = set()
        current = flop
        while True:
            if current in cache:
                result = cache[current]
                break
            if current in on_path:
                result = (None, f"the chain loops at {current}")
                break
            path.append(current)
            on_path.add(current)
            net = self.layout.terminal_net.get((current, "QN"))
            if net is None:
                result = (None, f"{current} QN is open")
                break
            endpoints, strays = self.scan_link(net)
            if current in self.spare_cells and strays:
                result = (None, f"{current} QN also reaches {', '.join(strays)}")
                break
            if len(endpoints) != 1:
                result = (None, f"{current} QN reaches {len(endpoints)} scan inputs or outputs")
                break
            kind, value = endpoints[0]
            if kind == "port":
                result = (value, None)
                break
            current = value
        for member in path:
            cache[member] = result
        return result

    # Walk a chain to its input
    def chain_backward(self, flop, cache):
        path = []
        on_path = set()
        current = flop
        while True:
            if current in cache:
                result = cache[current]
                break
            if current in on_path:
                result = (None, f"the chain loops at {current}")
                break
            path.append(current)
            on_path.add(current)
            source, _ = self.trace_back(current, "SI")
            if source[0] == "port":
                match = SCAN_IN.match(source[1])
                result = (int(match.group(1)), None) if match else (None, f"{current} SI comes from port {source[1]}")
                break
            if source[0] == "cell" and source[2] == "QN" and source[3].startswith(SCAN_FLOP_PREFIX):
                current = source[1]
                continue
            result = (None, f"{current} SI comes from {' '.join(str(part) for part in source[1:])}")
            break
        for member in path:
            cache[member] = result
        return result

    def run(self):
        self.load_settings()
        self.geometry()
        self.check_groups()
        self.check_ties()
        self.check_outputs()
        self.check_clocks()
        self.check_chains()
        self.check_reach()

    # Lay out channel and grid
    def geometry(self):
        layout = self.layout
        units = layout.units
        for component in layout.components.values():
            self.master(component[0])
        self.core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
                     max(row[0] + row[2] * row[3] for row in layout.rows),
                     max(row[1] for row in layout.rows) + round(self.row_height * units))
        core_west, core_south, core_east, core_north = self.core
        middle = (core_west + core_east) // 2
        west, east = core_west, core_east
        self.macros = set()
        halo = round(self.halo * units)
        for name, component in layout.components.items():
            if not self.master(component[0]).kind.startswith("BLOCK"):
                continue
            if component[1] not in ("PLACED", "FIXED", "COVER"):
                raise CheckError(f"macro {name} is not placed")
            self.macros.add(name)
            x_min, _, x_max, _ = self.box(name)
            if x_max < middle:
                west = max(west, x_max + halo)
            else:
                east = min(east, x_min - halo)
        self.channel = (west, east)

        # Find pockets beside narrower macros and beyond the macro columns, as the stage does
        self.pocket_boxes = []
        halo_y = round(self.halo_y * units)
        candidates = []
        for side in ("west", "east"):
            column_south, column_north = core_north, core_south
            for name in sorted(self.macros):
                x_min, y_min, x_max, y_max = self.box(name)
                if (side == "east") != (x_min > middle):
                    continue
                column_south = min(column_south, y_min - halo_y)
                column_north = max(column_north, y_max + halo_y)
                if side == "east":
                    candidates.append((side, (east, y_min, x_min - halo, y_max)))
                else:
                    candidates.append((side, (x_max + halo, y_min, west, y_max)))
            outer = (east, core_east) if side == "east" else (core_west, west)
            candidates.append((side, (outer[0], core_south, outer[1], column_south)))
            candidates.append((side, (outer[0], column_north, outer[1], core_north)))
        for side, pocket in candidates:
            if pocket[2] - pocket[0] >= 4 * units and pocket[3] - pocket[1] >= round(3 * self.row_height * units):
                self.pocket_boxes.append((side, pocket))
        self.grid_rows = max(1, int(math.floor((core_north - core_south) / units / self.row_pitch + 0.5)))
        self.tile_width = (east - west) / self.columns
        self.tile_height = (core_north - core_south) / self.grid_rows
        masters = sorted({layout.components[name][0] for name in self.macros})
        progress(f"{len(self.macros)} macros ({', '.join(masters)}), channel {west / units:.3f} to {east / units:.3f} um, "
                 f"grid {self.grid_rows} rows by {self.columns} columns, tiles {self.tile_width / units:.2f} x "
                 f"{self.tile_height / units:.2f} um")

    def tile_of(self, x, y):
        column = int(math.floor((x - self.channel[0]) / self.tile_width))
        row = int(math.floor((y - self.core[1]) / self.tile_height))
        if 0 <= column < self.columns and 0 <= row < self.grid_rows:
            return row, column
        return None

    def plan(self, row, column, datapath):
        logic_vt = self.datapath_vt if datapath else self.vt
        cells = [(self.flop, self.vt)]
        corner = row in (0, self.grid_rows - 1) and column in (0, self.columns - 1)
        if (row + column) % 2 == 0 or corner or column >= self.columns:
            cells.append((self.gate, self.vt))
        cells += [(tie, self.vt) for tie in self.ties]
        mix = self.base_cells + (self.datapath_cells if datapath else [])
        for cell, count in mix:
            cells += [(cell, logic_vt)] * count
        serial = Counter()
        planned = {}
        group = f"spare_r{row:02d}_c{column}"
        for cell, vt in cells:
            function = function_of(cell)
            planned[f"{group}_{function}_{serial[function]}"] = f"{cell}{KIT_SUFFIX}{vt}"
            serial[function] += 1
        return planned

    # Groups
    def check_groups(self):
        report = self.report
        layout = self.layout
        units = layout.units
        self.planned = {}
        for row in range(self.grid_rows):
            for column in range(self.columns):
                self.planned[f"spare_r{row:02d}_c{column}"] = (row, column)

        # Add a group for each pocket, with a clock gate and no datapath cells
        self.pockets = {}
        for side, pocket in self.pocket_boxes:
            row = min(self.grid_rows - 1, int(math.floor(((pocket[1] + pocket[3]) / 2 - self.core[1]) / self.tile_height)))
            column = self.columns if side == "east" else self.columns + 1
            group = f"spare_r{row:02d}_c{column}"
            self.planned[group] = (row, column)
            self.pockets[group] = pocket

        # Sort spare-named cells into groups
        members = defaultdict(dict)
        strays = []
        for name, component in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = GROUP_CELL.match(name)
            if match and match.group(1) in self.planned:
                members[match.group(1)][name] = component[0]
            else:
                strays.append(f"{name} ({component[0]})")
        self.members = members
        self.spare_cells = {name for group in members.values() for name in group}
        self.spare_named = {name for name in layout.components if name.startswith("spare_")}

        missing = [group for group in self.planned if group not in members]
        report.item("groups", "planned groups", not missing,
                    f"{len(self.planned) - len(missing)} of {len(self.planned)} present",
                    [f"{group} is missing" for group in missing])

        # Match groups to plans
        self.datapath_groups = []
        wrong = []
        for group in sorted(members):
            row, column = self.planned[group]
            actual = members[group]
            best = None
            for datapath in ((False,) if group in self.pockets else (False, True)):
                planned = self.plan(row, column, datapath)
                lacking = sorted(set(planned) - set(actual))
                extra = sorted(set(actual) - set(planned))
                swapped = sorted(name for name in set(planned) & set(actual) if planned[name] != actual[name])
                score = len(lacking) + len(extra) + len(swapped)
                if best is None or score < best[0]:
                    best = (score, datapath, planned, lacking, extra, swapped)
            score, datapath, planned, lacking, extra, swapped = best
            if datapath:
                self.datapath_groups.append(group)
            if score:
                parts = []
                if lacking:
                    parts.append("lacks " + " ".join(name[len(group) + 1:] for name in lacking))
                if extra:
                    parts.append("has extra " + " ".join(name[len(group) + 1:] for name in extra))
                for name in swapped:
                    parts.append(f"{name[len(group) + 1:]} is {actual[name]}, planned {planned[name]}")
                wrong.append(f"{group} ({'datapath' if datapath else 'plain'}): {'; '.join(parts)}")
        report.item("groups", "group contents", not wrong and bool(members),
                    f"{len(members) - len(wrong)} of {len(members)} present groups match their plan",
                    wrong)
        report.item("groups", "stray spare cells", not strays, f"{len(strays)} spare-named cells outside planned groups",
                    strays)

        # Measure each group's box
        unfixed = sorted(name for name in self.spare_cells if layout.components[name][1] != "FIXED")
        report.item("groups", "fixed", not unfixed and bool(members),
                    f"{len(self.spare_cells) - len(unfixed)} of {len(self.spare_cells)} group cells FIXED",
                    [f"{name} is {layout.components[name][1] or 'unplaced'}" for name in unfixed])
        self.centres = {}
        oversize = []
        outside = []
        widest = (0.0, "")
        tallest = (0, "")
        for group in sorted(members):
            placed = [name for name in members[group] if layout.components[name][1] in ("PLACED", "FIXED", "COVER")]
            if len(placed) < len(members[group]):
                continue
            boxes = [self.box(name) for name in placed]
            west = min(box[0] for box in boxes)
            south = min(box[1] for box in boxes)
            east = max(box[2] for box in boxes)
            north = max(box[3] for box in boxes)
            width = (east - west) / units
            rows = int(round((north - south) / units / self.row_height))
            widest = max(widest, (width, group))
            tallest = max(tallest, (rows, group))
            if width > GROUP_MAX_WIDTH + 1e-9 or rows > GROUP_MAX_ROWS:
                oversize.append(f"{group} is {width:.3f} um wide over {rows} rows")
            centre = ((west + east) / 2, (south + north) / 2)
            self.centres[group] = centre
            row, column = self.planned[group]
            tile_west = self.channel[0] + column * self.tile_width
            tile_south = self.core[1] + row * self.tile_height
            tile_east = tile_west + self.tile_width
            tile_north = tile_south + self.tile_height
            if group in self.pockets:
                tile_west, tile_south, tile_east, tile_north = self.pockets[group]
            if not (tile_west <= centre[0] <= tile_east and tile_south <= centre[1] <= tile_north):
                outside.append(f"{group} centre ({centre[0] / units:.3f}, {centre[1] / units:.3f}) lies outside its tile "
                               f"x {tile_west / units:.2f}-{tile_east / units:.2f}, "
                               f"y {tile_south / units:.2f}-{tile_north / units:.2f}")
        if self.centres:
            size = (f"widest {widest[0]:.3f} um ({widest[1]}), tallest {tallest[0]} rows ({tallest[1]}), "
                    f"limit {GROUP_MAX_WIDTH:g} um by {GROUP_MAX_ROWS} rows")
        else:
            size = "no placed group to measure"
        report.item("groups", "group size", not oversize and bool(self.centres), size, oversize)
        report.item("groups", "group in tile", not outside and len(self.centres) == len(members) and bool(members),
                    f"{len(self.centres) - len(outside)} of {len(members)} group centres inside their tiles", outside)

        # Count cells and area
        tally = defaultdict(Counter)
        spare_area = 0.0
        cell_area = 0.0
        for name, component in layout.components.items():
            if name in self.macros or component[0].startswith(SKIPPED_PREFIXES):
                continue
            master = self.master(component[0])
            cell_area += master.width * master.height
            if name in self.spare_cells:
                spare_area += master.width * master.height
                tally[vt_of(component[0])][GROUP_CELL.match(name).group(4)] += 1
        report.info("groups", "count", f"{len(members)} groups, {len(self.spare_cells)} cells")
        for vt in sorted(tally):
            for index, line in enumerate(wrapped(f"{function} {count}" for function, count in sorted(tally[vt].items()))):
                report.info("groups", f"cells {vt}" if index == 0 else "", line)
        for index, line in enumerate(wrapped(self.datapath_groups or ["none"])):
            report.info("groups", f"datapath ({len(self.datapath_groups)})" if index == 0 else "", line)
        share = spare_area / cell_area if cell_area else 0.0
        report.info("groups", "area", f"{spare_area:.2f} um2 of spares, {100 * share:.2f}% of {cell_area:.2f} um2 "
                    "of standard cells")

    def group_of(self, instance):
        match = GROUP_CELL.match(instance)
        return match.group(1) if match else None

    # Ties
    def check_ties(self):
        report = self.report
        layout = self.layout
        if not self.spare_cells:
            report.item("ties", "tie inputs", False, "no spare cells to check")
            report.item("ties", "tie nets", False, "no spare cells to check")
            return
        bad_inputs = []
        tied = 0
        on_high = 0
        for name in sorted(self.spare_cells):
            group = self.group_of(name)
            master = self.component_master(name)
            function = GROUP_CELL.match(name).group(4)
            for pin in master.signal_pins("INPUT"):
                if function in (self.flop_function, self.gate_function) and pin in ("CLK", "SE", "SI"):
                    continue
                net = layout.terminal_net.get((name, pin))
                if net in (f"{group}_low", f"{group}_high"):
                    tied += 1
                    on_high += net.endswith("_high")
                else:
                    bad_inputs.append(f"{name} {pin} is on {net or 'no net'}")
        report.item("ties", "tie inputs", not bad_inputs, f"{tied} spare inputs on their own tie nets "
                    f"({on_high} on _high), {len(bad_inputs)} elsewhere", bad_inputs)

        # Check the tie nets
        bad_nets = []
        checked = 0
        tie_nets = {net for net in layout.nets if re.match(r"^spare_.*_(low|high)$", net)}
        for group in sorted(self.members):
            for side, function in (("low", self.low_function), ("high", self.high_function)):
                net = f"{group}_{side}"
                tie_nets.discard(net)
                checked += 1
                if net not in layout.nets:
                    bad_nets.append(f"{net} is missing")
                    continue
                drivers = self.drivers(net)
                expected = [terminal for terminal in drivers if terminal[0] == f"{group}_{function}_0"]
                if len(drivers) != 1 or not expected:
                    bad_nets.append(f"{net} has drivers {' '.join(' '.join(driver) for driver in drivers) or 'none'}")
                for instance, pin in self.loads(net):
                    if instance == "PIN" or instance not in self.spare_cells or self.group_of(instance) != group:
                        bad_nets.append(f"{net} has load {instance} {pin}")
                    elif pin in ("CLK", "SE", "SI") and GROUP_CELL.match(instance).group(4) in (self.flop_function, self.gate_function):
                        bad_nets.append(f"{net} has load {instance} {pin}")
        for net in sorted(tie_nets):
            bad_nets.append(f"{net} is a tie net outside the planned groups")
        report.item("ties", "tie nets", not bad_nets, f"{checked} tie nets checked, {counted(len(bad_nets), 'fault')}", bad_nets)

    # Outputs
    def check_outputs(self):
        report = self.report
        layout = self.layout
        if not self.spare_cells:
            report.item("outputs", "spare outputs", False, "no spare cells to check")
            return
        bad = []
        logic = ties = links = 0
        for name in sorted(self.spare_cells):
            group = self.group_of(name)
            function = GROUP_CELL.match(name).group(4)
            master = self.component_master(name)
            for pin in master.signal_pins("OUTPUT"):
                net = layout.terminal_net.get((name, pin))
                if function in (self.low_function, self.high_function):
                    side = "low" if function == self.low_function else "high"
                    ties += 1
                    if net != f"{group}_{side}":
                        bad.append(f"{name} {pin} is on {net or 'no net'}, not {group}_{side}")
                elif function == self.flop_function and pin == "QN":
                    links += 1
                    if net is None:
                        continue
                    endpoints, strays = self.scan_link(net)
                    if strays or not endpoints:
                        bad.append(f"{name} QN on {net} reaches {', '.join(strays) or 'no scan input or output'}")
                else:
                    logic += 1
                    if net is not None:
                        bad.append(f"{name} {pin} drives net {net}")
        report.item("outputs", "spare outputs", not bad, f"{logic} logic outputs open, {ties} tie outputs, "
                    f"{links} flop QN on scan links; {counted(len(bad), 'fault')}", bad)

    # Clocks
    def check_clocks(self):
        report = self.report
        self.clocked = sorted(name for name in self.spare_cells
                              if GROUP_CELL.match(name).group(4) in (self.flop_function, self.gate_function))
        for pin, port, label in (("CLK", self.clock_port, "clock pins"), ("SE", SCAN_ENABLE_PORT, "scan enable pins")):
            if not self.clocked:
                report.item("clocks", label, False, "no spare flops or clock gates to check")
                continue
            bad = []
            deepest = 0
            for name in self.clocked:
                source, passed = self.trace_back(name, pin)
                deepest = max(deepest, passed)
                if source[0] != "port" or source[1] != port:
                    bad.append(f"{name} {pin} comes from {' '.join(str(part) for part in source[1:])}")
            report.item("clocks", label, not bad, f"{len(self.clocked) - len(bad)} of {len(self.clocked)} trace to port "
                        f"{port}, through up to {deepest} buffers and inverters", bad)

    # Chains
    def check_chains(self):
        report = self.report
        flops = sorted(name for name in self.spare_cells if GROUP_CELL.match(name).group(4) == self.flop_function)
        if not flops:
            report.item("chains", "scan inputs", False, "no spare flops to check")
            report.item("chains", "scan chains", False, "no spare flops to check")
            return
        bad_inputs = []
        for name in flops:
            source, _ = self.trace_back(name, "SI")
            if source[0] == "port" and SCAN_IN.match(source[1]):
                continue
            if source[0] == "cell" and source[2] == "QN" and source[3].startswith(SCAN_FLOP_PREFIX):
                continue
            bad_inputs.append(f"{name} SI comes from {' '.join(str(part) for part in source[1:])}")
        report.item("chains", "scan inputs", not bad_inputs,
                    f"{len(flops) - len(bad_inputs)} of {len(flops)} SI driven by a scan flop's QN or a scan_in port",
                    bad_inputs)

        # Follow each chain both ways
        forward_cache = {}
        backward_cache = {}
        per_chain = Counter()
        bad_chains = []
        for name in flops:
            out_chain, out_fault = self.chain_forward(name, forward_cache)
            in_chain, in_fault = self.chain_backward(name, backward_cache)
            if out_fault or in_fault:
                bad_chains.append(f"{name}: {out_fault or in_fault}")
            elif out_chain != in_chain:
                bad_chains.append(f"{name} runs from scan_in[{in_chain}] to scan_out[{out_chain}]")
            elif out_chain < 1:
                bad_chains.append(f"{name} is on chain {out_chain}, the APB chain")
            else:
                per_chain[out_chain] += 1
        report.item("chains", "scan chains", not bad_chains,
                    f"{sum(per_chain.values())} of {len(flops)} spare flops on core chains from scan_in[k] to scan_out[k]",
                    bad_chains)
        report.info("chains", "per chain", ", ".join(f"chain {chain} {count}" for chain, count in sorted(per_chain.items()))
                    or "none")

    # Reach
    def check_reach(self):
        report = self.report
        layout = self.layout
        units = layout.units

        # Collect ordinary placed cells
        cells = []
        unplaced = 0
        for name, component in layout.components.items():
            if name in self.macros or name in self.spare_named or component[0].startswith(SKIPPED_PREFIXES):
                continue
            if component[1] not in ("PLACED", "FIXED", "COVER"):
                unplaced += 1
                continue
            x_min, y_min, x_max, y_max = self.box(name)
            cells.append((name, (x_min + x_max) / 2, (y_min + y_max) / 2))
        if unplaced:
            report.info("reach", "unplaced", f"{unplaced} standard cells are not placed and not measured")
        if not cells:
            report.item("reach", "cells", False, "no placed standard cells to measure")
            return

        # Find each function's groups
        holders = defaultdict(list)
        for group, centre in self.centres.items():
            for function in {GROUP_CELL.match(name).group(4) for name in self.members[group]}:
                holders[function].append((centre[0], centre[1], group))
        searches = {}

        def nearest(function):
            key = tuple(sorted(point[2] for point in holders[function]))
            if key not in searches:
                searches[key] = Nearest(holders[function])
            return searches[key]

        # Measure the base functions
        for function in self.base_functions + [self.flop_function, self.gate_function]:
            limit = self.gate_reach if function == self.gate_function else self.reach
            if not holders[function]:
                report.item("reach", function, False, f"no placed group holds {function}")
                continue
            search = nearest(function)
            distances = [(search.find(x, y)[0], name, x) for name, x, y in cells]
            worst = max(distances)
            distance = worst[0] / units
            beyond = [x for reach, _, x in distances if reach / units > limit + 1e-9]
            outside = sum(1 for x in beyond if not self.channel[0] <= x <= self.channel[1])
            report.item("reach", function, distance <= limit + 1e-9,
                        f"{distance:6.2f} um at most (limit {limit:g}), from {worst[1]}, over {len(holders[function])} groups; "
                        f"{len(beyond)} cells beyond, {outside} of them outside the channel")

        # Measure the datapath functions
        datapath_tiles = {self.planned[group] for group in self.datapath_groups}
        unit_cells = [(name, x, y) for name, x, y in cells if name.split(".")[0] in self.datapath_units]
        inside = [(name, x, y) for name, x, y in unit_cells if self.tile_of(x, y) in datapath_tiles]
        report.info("reach", "datapath cells", f"{len(unit_cells)} cells of {' '.join(self.datapath_units)}, "
                    f"{len(inside)} inside the {len(datapath_tiles)} datapath tiles")
        for function in self.datapath_functions:
            if not holders[function]:
                report.item("reach", function, False, f"no placed group holds {function}")
                continue
            if not inside:
                report.item("reach", function, False, "no datapath unit cell lies in a datapath tile")
                continue
            search = nearest(function)
            worst = max((search.find(x, y)[0], name) for name, x, y in inside)
            distance = worst[0] / units
            report.item("reach", function, distance <= self.reach + 1e-9,
                        f"{distance:6.2f} um at most (limit {self.reach:g}) in datapath tiles, from {worst[1]}, "
                        f"over {len(holders[function])} groups")
        if self.datapath_groups and unit_cells:
            search = Nearest([(self.centres[group][0], self.centres[group][1], group)
                              for group in self.datapath_groups if group in self.centres])
            near = sum(1 for _, x, y in unit_cells if search.find(x, y)[0] / units <= self.reach + 1e-9)
            report.info("reach", "datapath share", f"{near} of {len(unit_cells)} unit cells "
                        f"({100 * near / len(unit_cells):.1f}%) within {self.reach:g} um of a datapath group")

        # Compare the datapath tiles
        # Report a difference without failing, because the stage judged the tiles before legalization.
        counts = Counter()
        unit_counts = Counter()
        for name, component in layout.components.items():
            if name in self.macros or component[1] != "PLACED" or component[0].startswith(SKIPPED_PREFIXES):
                continue
            x_min, y_min, x_max, y_max = self.box(name)
            tile = self.tile_of((x_min + x_max) / 2, (y_min + y_max) / 2)
            if tile is None:
                continue
            counts[tile] += 1
            if name.split(".")[0] in self.datapath_units:
                unit_counts[tile] += 1
        now = {tile for tile in counts if unit_counts[tile] >= self.datapath_share * counts[tile]}
        differ = sorted(now ^ datapath_tiles)
        report.info("reach", "datapath tiles", f"{len(now)} tiles reach the {self.datapath_share:g} share now, "
                    f"{len(differ)} differ from the datapath groups"
                    + (": " + " ".join(f"r{row:02d}_c{column}" for row, column in differ) if differ else ""))


class Nearest:
    def __init__(self, points):
        self.points = sorted(points, key=lambda point: point[1])
        self.y_values = [point[1] for point in self.points]

    # Search outwards in y
    def find(self, x, y):
        points = self.points
        y_values = self.y_values
        high = bisect.bisect_left(y_values, y)
        low = high - 1
        best = math.inf
        best_index = None
        while low >= 0 or high < len(y_values):
            if high < len(y_values) and (low < 0 or y_values[high] - y <= y - y_values[low]):
                gap, index = y_values[high] - y, high
                high += 1
            else:
                gap, index = y - y_values[low], low
                low -= 1
            if gap >= best:
                break
            distance = abs(points[index][0] - x) + gap
            if distance < best:
                best, best_index = distance, index
        return best, points[best_index][2] if best_index is not None else None


def check_layout(def_path, masters, settings, report):
    start = time.time()
    try:
        layout = read_def(def_path)
        progress(f"read {def_path}: {len(layout.components)} components, {len(layout.ports)} pins, "
                 f"{len(layout.nets)} nets in {time.time() - start:.1f} s")
        checker = Checker(layout, masters, settings, report)
        checker.run()
    except CheckError as error:
        report.item("setup", "check runs", False, f"the check cannot run: {error}")
        return None
    progress(f"checked in {time.time() - start:.1f} s")
    return checker


def verdict(report):
    if report.failed:
        count = len(report.failed)
        return f"spare-cells-check: FAIL, {counted(count, 'item')}"
    return "spare-cells-check: PASS"


def default_lefs(settings):
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        home = os.environ.get("FLOW_HOME")
        if not home:
            raise CheckError("no --lef given and neither PLATFORM_DIR nor FLOW_HOME is set")
        platform = os.path.join(home, "platforms", "asap7")
    paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in settings.words("vt_tags")]
    paths += [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings.words("macro_masters")]
    return paths


# Self-test copies

def write_without_group(source, target, layout, group):
    cells = {name for name in layout.components if name.startswith(group + "_")}
    nets = {name for name in layout.nets if name.startswith(group + "_")}
    connection = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
    section = None
    keep = True
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            tokens = line.split()
            if section is None:
                if tokens[:1] in (["COMPONENTS"], ["NETS"]) and len(tokens) > 1 and tokens[1].isdigit():
                    section = tokens[0]
                    removed = len(cells) if section == "COMPONENTS" else len(nets)
                    writer.write(f"{section} {int(tokens[1]) - removed} ;\n")
                    continue
                writer.write(line)
                continue
            if tokens[:2] == ["END", section]:
                section = None
                writer.write(line)
                continue

            # Drop the group's statements
            if tokens[:1] == ["-"]:
                keep = tokens[1] not in (cells if section == "COMPONENTS" else nets)
            if not keep:
                continue
            if section == "NETS":
                line = connection.sub(lambda match: "" if match.group(1) in cells else match.group(0), line)
            writer.write(line)
    return len(cells), len(nets)


def write_moved_input(source, target, instance, pin, from_net, to_net):
    section = None
    current = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            tokens = line.split()
            if tokens[:1] == ["NETS"] and len(tokens) > 1 and tokens[1].isdigit():
                section = "NETS"
            elif tokens[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS":
                if tokens[:1] == ["-"]:
                    current = tokens[1]
                    if current == to_net:
                        head = line.index("- " + current) + len("- " + current)
                        line = f"{line[:head]} ( {instance} {pin} ){line[head:]}"
                if current == from_net:
                    line = re.sub(r"\(\s+" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s+\)", "", line)
            writer.write(line)


def undamaged(work, label, check):
    """Check the undamaged input of a self-test, and give its report and the check's result."""
    os.makedirs(work, exist_ok=True)
    progress(f"self-test: the undamaged {label}")
    good = Report()
    result = check(good)
    print(verdict(good), flush=True)
    return good, result


def self_test(def_path, work, masters, settings):
    good, checker = undamaged(work, f"layout {def_path}", lambda report: check_layout(def_path, masters, settings, report))
    if checker is None or not checker.members:
        progress("self-test: FAIL, the undamaged layout gives no groups to damage")
        return False
    layout = checker.layout

    # Remove the first group
    group = sorted(checker.members)[0]
    removed_path = os.path.join(work, "damage_group_removed.def")
    cells, nets = write_without_group(def_path, removed_path, layout, group)
    damages = [(f"group {group} removed ({cells} cells, {nets} nets)", removed_path)]

    # Move a spare input
    functional_net = None
    for name, component in layout.components.items():
        if not component[0].startswith(SCAN_FLOP_PREFIX) or name.startswith("spare_"):
            continue
        net = layout.terminal_net.get((name, "D"))
        if net and not net.startswith("spare_") and len(checker.drivers(net)) == 1:
            functional_net = (net, name)
            break
    tie_net = f"{group}_low"
    moved = None
    for instance, pin in layout.nets.get(tie_net, []):
        match = GROUP_CELL.match(instance)
        if match and match.group(4) not in checker.special_functions and checker.direction(instance, pin) == "INPUT":
            moved = (instance, pin)
            break
    if functional_net is None or moved is None:
        progress("self-test: FAIL, no functional flop net or no tied spare input to move")
        return False
    moved_path = os.path.join(work, "damage_input_moved.def")
    write_moved_input(def_path, moved_path, moved[0], moved[1], tie_net, functional_net[0])
    damages.append((f"{moved[0]} {moved[1]} moved from {tie_net} to {functional_net[0]} "
                    f"(D of {functional_net[1]})", moved_path))

    # Check each damaged copy
    # Count a copy as caught only by an item that the undamaged layout passes, since that layout may
    # fail items of its own.
    caught = 0
    for label, path in damages:
        progress(f"self-test: damage, {label}")
        report = Report(echo=False)
        check_layout(path, masters, settings, report)
        fresh = [line for line, key in zip(report.failed, report.failed_keys) if key not in good.failed_items]
        if fresh:
            caught += 1
            progress(f"self-test: the damaged copy fails {counted(len(report.failed), 'item')}, "
                     f"{len(fresh)} of them passed by the undamaged layout:")
            for line in fresh:
                print(f"    {line}", flush=True)
        else:
            progress(f"self-test: the damaged copy fails {counted(len(report.failed), 'item')}, none beyond the undamaged "
                     "layout's, so the check missed the damage")
    passed = not good.failed and caught == len(damages)
    progress(f"self-test: {'PASS' if passed else 'FAIL'}, the undamaged layout "
             f"{'passes' if not good.failed else 'fails'}, {caught} of {len(damages)} damaged copies fail")
    return passed


# Metal-only change

DEF_ESCAPE = re.compile(r"\\(.)")
SUBSTITUTION = re.compile(r"(?<!\\)[$\[]")
TIE_NET = re.compile(r"^spare_r\d+_c\d+_(low|high)$")
READ_ERRORS = (CheckError, OSError, UnicodeDecodeError, ValueError, IndexError)


def plain_name(name):
    return DEF_ESCAPE.sub(r"\1", name)


class ChangeList:
    def __init__(self, path):
        self.path = path
        self.commands = 0
        self.new_nets = []
        self.old_nets = set()
        self.connections = {}
        self.unparsed = []
        self.repeated = []

    # Read eco_net and eco_connect
    # A word outside braces that holds $ or [ would be substituted by Tcl, so it is
    # reported as unparsed rather than guessed at.
    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read the change list: {error}")
        for words in tcl_commands(text, quoting=True):
            if not words:
                continue
            self.commands += 1
            command = " ".join(f"{{{word}}}" if opener == "{" else word for word, opener in words)
            if any(opener != "{" and SUBSTITUTION.search(word) for word, opener in words):
                self.unparsed.append(f"{command} (a substitution outside braces)")
                continue
            names = [plain_name(word) for word, _ in words]
            if names[0] == "eco_net" and len(names) == 2:
                self.new_nets.append(names[1])
            elif names[0] == "eco_connect" and len(names) == 4:
                terminal = (names[1], names[2])
                if terminal in self.connections:
                    self.repeated.append(f"{names[1]} {names[2]} is connected again, to {names[3]}")
                if names[3] not in self.new_nets:
                    self.old_nets.add(names[3])
                self.connections[terminal] = names[3]
            else:
                self.unparsed.append(command)
        return self

    def instances(self):
        listed = defaultdict(dict)
        for (instance, pin), net in self.connections.items():
            listed[instance][pin] = net
        return listed


# Index a layout by names without DEF escapes
def index_plain(layout):
    layout.places = {}
    layout.raw_names = {}
    for name, component in layout.components.items():
        plain = plain_name(name)
        if plain in layout.places:
            raise CheckError(f"components {layout.raw_names[plain]} and {name} differ only in escapes")
        layout.places[plain] = (component[2], component[3], component[4])
        layout.raw_names[plain] = name
    layout.raw_nets = {plain_name(name): name for name in layout.nets}
    layout.pins = defaultdict(dict)
    for (instance, pin), net in layout.terminal_net.items():
        if instance != "PIN":
            layout.pins[plain_name(instance)][plain_name(pin)] = plain_name(net)
    return layout


def read_indexed(path):
    start = time.time()
    layout = index_plain(read_def(path))
    progress(f"read {path}: {len(layout.components)} components, {len(layout.nets)} nets in {time.time() - start:.1f} s")
    return layout


def placed_text(place):
    return f"({place[0]}, {place[1]}) {place[2]}" if place[0] is not None else "unplaced"


def check_change(start, def_path, changes, report):
    try:
        layout = read_indexed(def_path)
    except READ_ERRORS as error:
        report.item("setup", "check runs", False, f"the check cannot run on {def_path}: {error}")
        return None

    # Report the change list
    report.item("change", "change list", not changes.unparsed and changes.commands > 0,
                f"{changes.commands} commands, {len(changes.new_nets)} new nets, {len(changes.connections)} pins "
                f"connected, {len(changes.unparsed)} unparsed", changes.unparsed)
    for line in changes.repeated:
        report.info("change", "connected again", line)

    # Find the named instances and nets
    listed = changes.instances()
    unknown = []
    for instance in sorted(listed):
        for side, label in ((start, "the start DEF"), (layout, "the change's DEF")):
            if instance not in side.places:
                unknown.append(f"instance {instance} is not in {label}")
    for net in changes.new_nets:
        if net in start.raw_nets:
            unknown.append(f"new net {net} is already in the start DEF")
        if net not in layout.raw_nets:
            unknown.append(f"new net {net} is not in the change's DEF")
    for net in sorted(changes.old_nets):
        if net not in start.raw_nets:
            unknown.append(f"net {net} is not in the start DEF and no earlier eco_net makes it")
    report.item("change", "names", not unknown, f"{len(listed)} instances, "
                f"{len(changes.new_nets) + len(changes.old_nets)} nets named; {counted(len(unknown), 'fault')}", unknown)

    # Compare each spare with the start
    spares = sorted({name for name in list(start.places) + list(layout.places) if GROUP_CELL.match(name)})
    faults = {True: [], False: []}
    for name in spares:
        used = name in listed
        if name not in start.places or name not in layout.places:
            faults[used].append(f"{name} is only in {'the start DEF' if name in start.places else 'the change DEF'}")
            continue
        if start.places[name] != layout.places[name]:
            faults[used].append(f"{name} moved from {placed_text(start.places[name])} "
                                f"to {placed_text(layout.places[name])}")
        before = start.pins.get(name, {})
        after = layout.pins.get(name, {})
        wanted = listed.get(name, {})
        for pin in sorted(set(before) | set(after) | set(wanted)):
            expected = wanted.get(pin, before.get(pin))
            if after.get(pin) != expected:
                source = "the change list's" if pin in wanted else "the start's"
                faults[used].append(f"{name} {pin} is on {after.get(pin) or 'no net'}, "
                                    f"{source} {expected or 'no net'}")
    used = [name for name in spares if name in listed]
    report.item("spares", "used spares", not faults[True],
                f"{counted(len(used), 'spare')} named, {counted(sum(len(listed[name]) for name in used), 'pin')} listed; "
                f"{counted(len(faults[True]), 'fault')}", faults[True])
    report.item("spares", "unused spares", not faults[False] and len(spares) > len(used),
                f"{len(spares) - len(used)} spares as at the start, place and every pin; "
                f"{counted(len(faults[False]), 'fault')}", faults[False])

    # Check the other cells' listed pins
    others = [name for name in sorted(listed) if not GROUP_CELL.match(name)]
    wrong = []
    for name in others:
        for pin, net in sorted(listed[name].items()):
            actual = layout.pins.get(name, {}).get(pin)
            if actual != net:
                wrong.append(f"{name} {pin} is on {actual or 'no net'}, the change list's {net}")
    report.item("change", "other cells", not wrong, f"{counted(sum(len(listed[name]) for name in others), 'pin')} listed "
                f"on {counted(len(others), 'cell')}; {counted(len(wrong), 'fault')}", wrong)

    # Summarize the spares
    groups = defaultdict(Counter)
    left = Counter()
    for name in spares:
        match = GROUP_CELL.match(name)
        if name in listed:
            groups[match.group(4)][match.group(1)] += 1
        elif name in start.places:
            left[match.group(4)] += 1
    report.info("summary", "used", f"{len(used)} spares in {len({GROUP_CELL.match(name).group(1) for name in used})} groups")
    for function in sorted(groups):
        count = sum(groups[function].values())
        places = ", ".join(f"{group} ({number})" if number > 1 else group for group, number in sorted(groups[function].items()))
        report.info("summary", f"used {function}", f"{count} in {places}")
    for index, line in enumerate(wrapped(f"{function} {count}" for function, count in sorted(left.items()))):
        report.info("summary", "left" if index == 0 else "", line)
    return layout


def change_self_test(start, def_path, changes, work):
    good, layout = undamaged(work, f"change {def_path}", lambda report: check_change(start, def_path, changes, report))
    if layout is None or good.failed:
        progress("self-test: FAIL, the undamaged change must pass first")
        return False

    # Find a used spare input that left its tie net
    reverted = None
    for (instance, pin), net in sorted(changes.connections.items()):
        before = start.pins.get(instance, {}).get(pin)
        if GROUP_CELL.match(instance) and before and TIE_NET.match(before):
            reverted = (instance, pin, net, before)
            break

    # Find an unused spare input on a tie net
    moved = None
    named = changes.instances()
    for instance in sorted(layout.places):
        match = GROUP_CELL.match(instance)
        if not match or instance in named or match.group(4).startswith("tie"):
            continue
        for pin, net in sorted(layout.pins.get(instance, {}).items()):
            if TIE_NET.match(net):
                moved = (instance, pin, net)
                break
        if moved:
            break
    if reverted is None or moved is None:
        progress("self-test: FAIL, the change list takes no spare input off a tie net, or no unused spare input is tied")
        return False

    # Write the damaged copies
    raw_net = layout.raw_nets
    reverted_path = os.path.join(work, "damage_used_spare_tied.def")
    write_moved_input(def_path, reverted_path, layout.raw_names[reverted[0]], reverted[1],
                      raw_net[reverted[2]], raw_net[reverted[3]])
    moved_path = os.path.join(work, "damage_unused_spare_connected.def")
    write_moved_input(def_path, moved_path, layout.raw_names[moved[0]], moved[1], raw_net[moved[2]], raw_net[reverted[2]])
    damages = [(f"{reverted[0]} {reverted[1]} back on {reverted[3]} from {reverted[2]}", reverted_path,
                ("spares", "used spares")),
               (f"{moved[0]} {moved[1]} moved from {moved[2]} to {reverted[2]}", moved_path,
                ("spares", "unused spares"))]

    # Check each damaged copy
    caught = 0
    for label, path, key in damages:
        progress(f"self-test: damage, {label}")
        report = Report(echo=False)
        check_change(start, path, changes, report)
        for line in report.lines:
            if " FAIL " in line or line.startswith(" "):
                print(f"    {line}", flush=True)
        if key in report.failed_items:
            caught += 1
            progress(f"self-test: the damaged copy fails {key[1]}")
        else:
            progress(f"self-test: the damaged copy passes {key[1]}, so the check missed the damage")
    passed = caught == len(damages)
    progress(f"self-test: {'PASS' if passed else 'FAIL'}, the undamaged change passes, "
             f"{caught} of {len(damages)} damaged copies fail")
    return passed


def change_main(arguments):
    start_time = time.time()
    report = Report()
    try:
        changes = ChangeList(arguments.change_list).read()
        progress(f"read {arguments.change_list}: {changes.commands} commands")
        start = read_indexed(arguments.start)
    except READ_ERRORS as error:
        report.item("setup", "check runs", False, f"the check cannot run: {error}")
        print(verdict(report))
        return 1

    if arguments.self_test:
        passed = change_self_test(start, arguments.def_path, changes, arguments.work)
        progress(f"done in {time.time() - start_time:.1f} s")
        return 0 if passed else 1

    check_change(start, arguments.def_path, changes, report)
    progress(f"done in {time.time() - start_time:.1f} s")
    print(verdict(report))
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups of a layout DEF.")
    parser.add_argument("--def", dest="def_path", metavar="DEF", required=True, help="layout DEF")
    parser.add_argument("--settings", help="spare-cell settings, beside the flow settings")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the kit's, from FLOW_HOME)")
    parser.add_argument("--start", metavar="DEF", help="released DEF that a metal-only change starts from")
    parser.add_argument("--change-list", help="the change's eco_net and eco_connect commands")
    parser.add_argument("--self-test", action="store_true", help="also check damaged copies, which must fail")
    parser.add_argument("--work", help="folder for the self-test's damaged copies")
    arguments = parser.parse_args()
    if arguments.self_test and not arguments.work:
        parser.error("--self-test needs --work")

    # Check a metal-only change
    if arguments.start or arguments.change_list:
        if not (arguments.start and arguments.change_list):
            parser.error("--start and --change-list go together")
        return change_main(arguments)
    if not arguments.settings:
        parser.error("the following arguments are required: --settings")

    start = time.time()
    try:
        settings = read_settings(arguments.settings)
        lefs = arguments.lef or default_lefs(settings)
        masters = read_lef(lefs)
        progress(f"read {len(masters)} masters from {len(lefs)} LEFs")
    except CheckError as error:
        print(f"setup    {'check runs':<20} FAIL  the check cannot run: {error}")
        print("spare-cells-check: FAIL, 1 item")
        return 1

    if arguments.self_test:
        passed = self_test(arguments.def_path, arguments.work, masters, settings)
        progress(f"done in {time.time() - start:.1f} s")
        return 0 if passed else 1

    report = Report()
    check_layout(arguments.def_path, masters, settings, report)
    progress(f"done in {time.time() - start:.1f} s")
    print(verdict(report))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
