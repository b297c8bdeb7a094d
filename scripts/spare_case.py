#!/usr/bin/env python3
# Spare-cell case figures

import argparse
import glob
import gzip
import itertools
import math
import os
import re
import sys
import time

CHANGE_LIST = "eco/symmetric_saturation/changes.tcl"
REGISTERS_RTL = "rtl/npu_regs.v"
APB_RTL = "rtl/npu_apb.v"
SCHEDULER_RTL = "rtl/npu_tile_sched.v"

# Spare-cell mixes
# Counts are per group. A datapath group holds the base cells, the datapath
# cells and a flop with its ties, and all its logic is LVT.
STARTING_GROUP = [("INVx1", 2), ("NAND2x1", 2), ("NOR2x1", 2), ("AOI21x1", 1), ("AOI22x1", 1)]
STARTING_FLAVOUR = "R"
PLANNED_BASE_GROUP = [
    ("INVx1", 2), ("NAND2x1", 2), ("NOR2x1", 2), ("NAND3x1", 1), ("NOR3x1", 1), ("AOI21x1", 1),
    ("OAI21x1", 1), ("AO21x1", 1), ("AOI22x1", 1), ("OAI22x1", 1), ("XOR2x1", 1), ("XNOR2x1", 1),
    ("BUFx2", 2),
]
PLANNED_FLOP_AND_TIES = [("SDFHx1", 1), ("TIEHIx1", 1), ("TIELOx1", 1)]
PLANNED_DATAPATH_CELLS = [("AO21x1", 2), ("OR3x1", 2), ("AND2x2", 1), ("OR2x2", 1), ("AND3x1", 1)]
PLANNED_BASE_FLAVOUR = "R"
PLANNED_DATAPATH_FLAVOUR = "L"
FLOP_FLAVOUR = "R"

# Delay cases
# Each maps the cone on a mix and times its longest path in one flavour.
DELAY_CASES = [
    ("starting mix, RVT", "starting", "R"),
    ("planned mix, RVT", "planned", "R"),
    ("planned mix, datapath group in LVT", "planned", "L"),
]

# Recipes of spare functions
# Each cone function lists its candidates; the mapping takes the one with the
# fewest levels, then the fewest gates, then the first listed, among those
# whose functions the mix holds. Inputs are the cone cell's pins.
RECIPES = {
    "starting": {
        "INV": ["Y = INV(A)"],
        "NAND2": ["Y = NAND2(A, B)"],
        "AND2": ["n = NAND2(A, B); Y = INV(n)"],
        "OR2": ["n = NOR2(A, B); Y = INV(n)"],
        "OR3": ["ab = NOR2(A, B); c = INV(C); Y = NAND2(ab, c)"],
        "OR4": ["ab = NOR2(A, B); cd = NOR2(C, D); Y = NAND2(ab, cd)"],
        "OR5": ["ab = NOR2(A, B); cd = NOR2(C, D); abcd = NAND2(ab, cd); n = NOR2(abcd, E); Y = INV(n)"],
        "AND3": ["ab = NAND2(A, B); c = INV(C); Y = NOR2(ab, c)"],
        "AND5": ["ab = NAND2(A, B); cd = NAND2(C, D); abcd = NOR2(ab, cd); n = NAND2(abcd, E); Y = INV(n)"],
        "AO21": ["n = AOI21(A1, A2, B); Y = INV(n)"],
        "AO32": ["a12 = NAND2(A1, A2); a3 = INV(A3); a = NOR2(a12, a3); n = AOI21(B1, B2, a); Y = INV(n)"],
        "AO221": ["ab = AOI22(A1, A2, B1, B2); c = INV(C); Y = NAND2(ab, c)"],
        "OA21": ["n = AOI22(A1, B, A2, B); Y = INV(n)",
                 "a = NOR2(A1, A2); b = INV(B); Y = NOR2(a, b)"],
        "OAI21": ["Y = AOI22(A1, B, A2, B)",
                  "a = NOR2(A1, A2); o = INV(a); Y = NAND2(o, B)"],
        "XOR2": ["n = NAND2(A, B); a = NAND2(A, n); b = NAND2(B, n); Y = NAND2(a, b)"],
        "XNOR2": ["n = NOR2(A, B); a = NOR2(A, n); b = NOR2(B, n); Y = NOR2(a, b)"],
    },
    "planned": {
        "INV": ["Y = INV(A)"],
        "NAND2": ["Y = NAND2(A, B)"],
        "AND2": ["Y = AND2(A, B)"],
        "OR2": ["Y = OR2(A, B)"],
        "OR3": ["Y = OR3(A, B, C)"],
        "AND3": ["Y = AND3(A, B, C)"],
        "AO21": ["Y = AO21(A1, A2, B)"],
        "OAI21": ["Y = OAI21(A1, A2, B)"],
        "XOR2": ["Y = XOR2(A, B)"],
        "XNOR2": ["Y = XNOR2(A, B)"],
        "OR5": ["abc = OR3(A, B, C); Y = OR3(abc, D, E)",
                "abc = NOR3(A, B, C); de = NOR2(D, E); Y = NAND2(abc, de)"],
        "OR4": ["ab = OR2(A, B); Y = OR3(ab, C, D)",
                "ab = NOR2(A, B); cd = NOR2(C, D); Y = NAND2(ab, cd)"],
        "AND5": ["abc = NAND3(A, B, C); de = NAND2(D, E); Y = NOR2(abc, de)"],
        "AO32": ["a = NAND3(A1, A2, A3); b = NAND2(B1, B2); Y = NAND2(a, b)"],
        "AO221": ["ab = AOI22(A1, A2, B1, B2); c = INV(C); Y = NAND2(ab, c)"],
        "OA21": ["n = OAI21(A1, A2, B); Y = INV(n)"],
    },
}

# Pins of the spare functions in recipe order
SPARE_PINS = {
    "INV": ("A",), "BUF": ("A",),
    "NAND2": ("A", "B"), "NOR2": ("A", "B"), "AND2": ("A", "B"), "OR2": ("A", "B"),
    "XOR2": ("A", "B"), "XNOR2": ("A", "B"),
    "NAND3": ("A", "B", "C"), "NOR3": ("A", "B", "C"), "AND3": ("A", "B", "C"), "OR3": ("A", "B", "C"),
    "AOI21": ("A1", "A2", "B"), "OAI21": ("A1", "A2", "B"), "AO21": ("A1", "A2", "B"),
    "AOI22": ("A1", "A2", "B1", "B2"), "OAI22": ("A1", "A2", "B1", "B2"),
}

# Cone check
EXPECTED_CONE_FUNCTIONS = {
    "AO21": 7, "OR5": 6, "INV": 5, "OR3": 3, "AND2": 3, "OR2": 2, "AND3": 1, "AND5": 1, "OR4": 1,
    "AO32": 1, "AO221": 1, "OA21": 1, "OAI21": 1, "NAND2": 1, "XOR2": 1, "XNOR2": 1,
}

# Registers whose inputs the change moves, as placed in the finished layout
SINK_MASTERS = {
    "u_requant.bytes_q[48]$_DFFE_PP_": "SDFHx1_ASAP7_75t_R",
    "u_requant.result_pixel[56]$_DFFE_PP_": "SDFHx2_ASAP7_75t_R",
}

# Delay model
START_TRANSITION = 30.0
SHORT_WIRE = 3.0
DEFAULT_REACH = 20.0
REACHES = (15.0, 20.0, 25.0, 35.0)
SIGNAL_LAYERS = ("M2", "M3")
MARGIN = 15.0
TYPICAL_RVT_LEVEL = [("NAND2x1", "A"), ("AO21x1", "A1")]

# Setup slack at SS by class, current layout
CASE_CLASS = "Requantizer, last stage"
CLASS_SLACK = [
    ("Input stream in", 53.4),
    ("Output stream in (m_axis_tready)", 54.1),
    ("Other core logic", 77.1),
    ("MAC product sums", 86.9),
    ("Requantizer, before the last stage", 97.6),
    ("Clock-gate enables", 105.4),
    ("Requantizer, last stage", 137.4),
    ("Output stream out", 162.8),
    ("Macro input pins", 170.1),
]
CONTROL_CLASS = "Other core logic"

# Control change
# One new bit, reset to 0, at a free word address; when set it holds back the
# start of a new tile. The gates are written on the planned base mix.
CONTROL_ADDRESS = 0x018
CONTROL_ADDRESS_BITS = 12
CONTROL_GATES = [
    ("address decode", "upper_zero = NOR3(address_q[11], address_q[10], address_q[9])"),
    ("address decode", "middle_zero = NOR2(address_q[8], address_q[7])"),
    ("address decode", "lower_middle_zero = NOR2(address_q[6], address_q[5])"),
    ("address decode", "lower_zero = NOR3(address_q[2], address_q[1], address_q[0])"),
    ("address decode", "upper_miss = NAND3(upper_zero, middle_zero, lower_middle_zero)"),
    ("address decode", "lower_miss = NAND3(lower_zero, address_q[4], address_q[3])"),
    ("address decode", "select_new = NOR2(upper_miss, lower_miss)"),
    ("mapped term", "unmapped_new = NOR2(mapped, select_new)"),
    ("mapped term", "mapped_new = INV(unmapped_new)"),
    ("load enable", "load_n = NAND2(store, select_new)"),
    ("load enable", "load = INV(load_n)"),
    ("hold and reset", "held = NOR2(load, new_bit_n)"),
    ("hold and reset", "next_n = AOI21(load, data_q[0], held)"),
    ("hold and reset", "reset = INV(rst_n)"),
    ("hold and reset", "new_bit_d = NOR2(next_n, reset)"),
    ("read-back", "new_bit = INV(new_bit_n)"),
    ("read-back", "read_value_new = AO21(select_new, new_bit, read_value[0])"),
    ("scheduler enable", "tile_ready_new_n = NAND2(tile_ready, new_bit_n)"),
    ("scheduler enable", "tile_ready_new = INV(tile_ready_new_n)"),
]
CONTROL_SCHEDULER_ROLES = ("scheduler enable",)
CONTROL_FLOP_PINS = {"D": "new_bit_d", "QN": "new_bit_n"}
CONTROL_SERIES = [("mapped term", "mapped", "mapped_new"), ("read-back", "read_value[0]", "read_value_new"),
                  ("scheduler enable", "tile_ready", "tile_ready_new")]

LIBERTY_FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_SUFFIX = "_ASAP7_75t_"

started = time.time()


def progress(message):
    print(f"[{time.time() - started:5.1f} s] spare case: {message}", file=sys.stderr, flush=True)


class CaseError(Exception):
    pass


def master_name(cell, flavour):
    return f"{cell}{KIT_SUFFIX}{flavour}"


def split_master(master):
    match = re.fullmatch(r"([A-Z][A-Z0-9]*?)x(p?\d+)(p\d+)?([A-Za-z]*)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        raise CaseError(f"cannot read the function of master {master}")
    return match.group(1), match.group(5)


def function_of_cell(cell):
    return split_master(master_name(cell, "R"))[0]


# Liberty functions

def compile_function(text):
    """Bit-parallel evaluator of a Liberty function: f(values, mask) -> int."""
    tokens = re.findall(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CaseError(f"cannot parse function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CaseError(f"unbalanced function '{text}'")
        elif token == "!":
            inner = primary()
            node = lambda values, mask, inner=inner: mask ^ inner(values, mask)
        elif token == "0":
            node = lambda values, mask: 0
        elif token == "1":
            node = lambda values, mask: mask
        elif token and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = lambda values, mask, name=token: values[name]
        else:
            raise CaseError(f"unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            node = lambda values, mask, inner=node: mask ^ inner(values, mask)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = lambda values, mask, left=node, right=right: left(values, mask) ^ right(values, mask)
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            node = lambda values, mask, left=node, right=right: left(values, mask) & right(values, mask)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            right = conjunction()
            node = lambda values, mask, left=node, right=right: left(values, mask) | right(values, mask)
        return node

    result = disjunction()
    if position != len(tokens):
        raise CaseError(f"trailing tokens in function '{text}'")
    return result


def exhaustive_values(names):
    """Bit-parallel values of every input combination of the names."""
    count = len(names)
    width = 1 << count
    mask = (1 << width) - 1
    values = {}
    for index, name in enumerate(names):
        half = 1 << index
        period = half << 1
        block = ((1 << half) - 1) << half
        repeats = width // period
        values[name] = block * (((1 << (period * repeats)) - 1) // ((1 << period) - 1))
    return values, mask


# Liberty files

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CaseError(f"cannot read Liberty text near '{text[position:position + 40]}'")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)[1:-1]))
        elif match.group(2) is not None:
            tokens.append(("mark", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3)))
    return tokens


def parse_group(tokens, position):
    """Parse 'name (args) { ... }' from position; return (group, next position)."""
    kind, name = tokens[position]
    if tokens[position + 1] != ("mark", "("):
        raise CaseError(f"Liberty group {name} has no arguments")
    position += 2
    arguments = []
    while tokens[position] != ("mark", ")"):
        if tokens[position] != ("mark", ","):
            arguments.append(tokens[position][1])
        position += 1
    position += 1
    if tokens[position] != ("mark", "{"):
        raise CaseError(f"Liberty group {name} has no body")
    position += 1
    group = {"type": name, "args": arguments, "attributes": {}, "complex": {}, "groups": []}
    while True:
        token = tokens[position]
        if token == ("mark", "}"):
            return group, position + 1
        if token[0] != "word":
            raise CaseError(f"unexpected {token[1]} in Liberty group {name}")
        if tokens[position + 1] == ("mark", ":"):
            group["attributes"][token[1]] = tokens[position + 2][1]
            position += 3
            if tokens[position] == ("mark", ";"):
                position += 1
            continue
        if tokens[position + 1] != ("mark", "("):
            raise CaseError(f"unexpected {token[1]} in Liberty group {name}")
        depth = 0
        scan = position + 1
        while True:
            if tokens[scan] == ("mark", "("):
                depth += 1
            elif tokens[scan] == ("mark", ")"):
                depth -= 1
                if depth == 0:
                    break
            scan += 1
        if scan + 1 < len(tokens) and tokens[scan + 1] == ("mark", "{"):
            child, position = parse_group(tokens, position)
            group["groups"].append(child)
        else:
            values = [item[1] for item in tokens[position + 2:scan] if item != ("mark", ",")]
            group["complex"].setdefault(token[1], []).append(values)
            position = scan + 1
            if position < len(tokens) and tokens[position] == ("mark", ";"):
                position += 1


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").replace(",", " ").split()]


class Cell:
    def __init__(self, name, group, library):
        self.name = name
        self.library = library
        if "area" not in group["attributes"]:
            raise CaseError(f"{name} has no area")
        self.area = float(group["attributes"]["area"])
        self.pins = {}
        self.arcs = {}
        for pin in group["groups"]:
            if pin["type"] != "pin":
                continue
            pin_name = pin["args"][0]
            attributes = pin["attributes"]
            capacitance = max([float(attributes[key]) for key in
                               ("capacitance", "rise_capacitance", "fall_capacitance") if key in attributes] or [0.0])
            self.pins[pin_name] = {
                "direction": attributes.get("direction"),
                "capacitance": capacitance,
                "function": attributes.get("function"),
            }
            if attributes.get("direction") != "output":
                continue
            for timing in pin["groups"]:
                if timing["type"] != "timing":
                    continue
                tables = {}
                for table in timing["groups"]:
                    if table["type"] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        if "index_1" not in table["complex"] or "index_2" not in table["complex"]:
                            raise CaseError(f"{name} {table['type']} table has no indices")
                        index_1 = numbers(table["complex"]["index_1"][0][0])
                        index_2 = numbers(table["complex"]["index_2"][0][0])
                        rows = [numbers(row) for row in table["complex"]["values"][0]]
                        if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
                            raise CaseError(f"{name} {table['type']} table does not match its indices")
                        tables[table["type"]] = (index_1, index_2, rows)
                for related in timing["attributes"].get("related_pin", "").split():
                    self.arcs.setdefault((related, pin_name), []).append(tables)
        if not self.pins:
            raise CaseError(f"{name} has no pins")

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "input"]

    def output(self):
        outputs = [pin for pin, data in self.pins.items() if data["direction"] == "output"]
        if len(outputs) != 1:
            raise CaseError(f"{self.name} has {len(outputs)} outputs")
        return outputs[0]

    def capacitance(self, pin):
        if pin not in self.pins or self.pins[pin]["direction"] != "input":
            raise CaseError(f"{self.name} has no input {pin}")
        if self.pins[pin]["capacitance"] <= 0:
            raise CaseError(f"{self.name} input {pin} has no capacitance")
        return self.pins[pin]["capacitance"]

    def arc(self, pin, transition, load):
        """Worse of rise and fall: delay and output transition of the arc from pin."""
        output = self.output()
        groups = self.arcs.get((pin, output))
        if not groups:
            raise CaseError(f"{self.name} has no arc {pin} -> {output}")
        delays = []
        transitions = []
        for tables in groups:
            for key in ("cell_rise", "cell_fall"):
                if key in tables:
                    delays.append(interpolate(tables[key], transition, load))
            for key in ("rise_transition", "fall_transition"):
                if key in tables:
                    transitions.append(interpolate(tables[key], transition, load))
        if not delays or not transitions:
            raise CaseError(f"{self.name} arc {pin} -> {output} has no delay tables")
        return max(delays), max(transitions)


def segment(index, value):
    if len(index) < 2:
        raise CaseError("a delay table needs two points on each axis")
    for position in range(len(index) - 2):
        if value <= index[position + 1]:
            return position
    return len(index) - 2


def interpolate(table, transition, load):
    index_1, index_2, rows = table
    row = segment(index_1, transition)
    column = segment(index_2, load)
    x0, x1 = index_1[row], index_1[row + 1]
    y0, y1 = index_2[column], index_2[column + 1]
    t = (transition - x0) / (x1 - x0)
    u = (load - y0) / (y1 - y0)
    return ((1 - t) * (1 - u) * rows[row][column] + t * (1 - u) * rows[row + 1][column]
            + (1 - t) * u * rows[row][column + 1] + t * u * rows[row + 1][column + 1])


class Library:
    def __init__(self, directory, flavours):
        self.directory = directory
        self.files = {}
        self.cells = {}
        self.libraries = []
        self.texts = {}
        for flavour in flavours:
            for family in LIBERTY_FAMILIES:
                pattern = os.path.join(directory, f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_SS_nldm_*.lib*")
                paths = sorted(glob.glob(pattern))
                if len(paths) != 1:
                    raise CaseError(f"expected one SS Liberty file for {family} {FLAVOURS[flavour]}, found {len(paths)}")
                self.index(paths[0])

    def index(self, path):
        progress(f"indexing {os.path.basename(path)}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        library = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", text, re.M)
        if not library:
            raise CaseError(f"{os.path.basename(path)} has no library group")
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        if not starts:
            raise CaseError(f"{os.path.basename(path)} has no cells")
        header = text[:starts[0][0]]
        units = {
            "time_unit": r'time_unit\s*:\s*"1ps"',
            "capacitive_load_unit": r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)",
            "pulling_resistance_unit": r'pulling_resistance_unit\s*:\s*"1kohm"',
        }
        for unit, pattern in units.items():
            if not re.search(pattern, header):
                raise CaseError(f"{library.group(1)}: {unit} is not ps, fF and kohm as the model takes")
        self.libraries.append(library.group(1))
        self.texts[path] = text
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            if name in self.files:
                raise CaseError(f"{name} is in two Liberty files")
            self.files[name] = (path, start, end, library.group(1))

    def cell(self, name):
        if name not in self.cells:
            if name not in self.files:
                raise CaseError(f"no Liberty cell {name} at SS")
            path, start, end, library = self.files[name]
            group, _ = parse_group(tokenize(self.texts[path][start:end]), 0)
            if group["type"] != "cell" or group["args"][0] != name:
                raise CaseError(f"Liberty block of {name} is not its cell")
            self.cells[name] = Cell(name, group, library)
        return self.cells[name]


# Wire model

def read_wire_model(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for layer in SIGNAL_LAYERS:
        if layer not in layers:
            raise CaseError(f"the platform's RC settings give no {layer}")
    resistance = sum(layers[layer][0] for layer in SIGNAL_LAYERS) / len(SIGNAL_LAYERS)
    capacitance = sum(layers[layer][1] for layer in SIGNAL_LAYERS) / len(SIGNAL_LAYERS)
    return {"layers": {layer: layers[layer] for layer in SIGNAL_LAYERS},
            "resistance": resistance, "capacitance": capacitance}


def elmore(wire, length, pin_load):
    resistance = wire["resistance"] * length
    capacitance = wire["capacitance"] * length
    return resistance * (capacitance / 2 + pin_load)


# Change list

def read_change_list(path):
    patterns = [
        ("skip", r"set (block|db) \[ord::get_db(_block)?\]"),
        ("net", r"odb::dbNet_create \$block (\S+)"),
        ("supply", r"set (vdd|vss) \[existing_net (VDD|VSS)\]"),
        ("cell", r"set inst \[odb::dbInst_create \$block \[\$db findMaster (\S+)\] (\S+)\]"),
        ("pin", r"\[\$inst findITerm (\w+)\] connect \[existing_net (\S+)\]"),
        ("supply pin", r"\[\$inst findITerm (VDD|VSS)\] connect \$(vdd|vss)"),
        ("sink", r"set iterm \[\[existing_inst \{?([^{}\s]+)\}?\] findITerm (\w+)\]"),
        ("disconnect", r"\$iterm disconnect"),
        ("reconnect", r"\$iterm connect \[existing_net (\S+)\]"),
        ("destroy cell", r"odb::dbInst_destroy \[existing_inst \{?([^{}\s]+)\}?\]"),
        ("destroy net", r"odb::dbNet_destroy \[existing_net (\S+)\]"),
        ("wire net", r"set net \[existing_net (\S+)\]"),
        ("drop wire", r'if \{\[\$net getWire\] ne "NULL"\} \{odb::dbWire_destroy \[\$net getWire\]\}'),
        ("place", r"place_near \[existing_inst (\S+)\]"),
    ]
    change = {"nets": [], "cells": {}, "order": [], "sinks": [], "removed": [], "removed_nets": [],
              "rewired": [], "placed": []}
    current = None
    sink = None
    depth = 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if not line or line.startswith("#"):
            continue
        if re.fullmatch(r"proc \w+ \{[^{}]*\} \{", line):
            depth = 1
            continue
        for kind, pattern in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise CaseError(f"change list line {number} not understood: {line}")
        if kind == "net":
            change["nets"].append(match.group(1))
        elif kind == "cell":
            master, name = match.groups()
            if name in change["cells"]:
                raise CaseError(f"change list line {number}: {name} created twice")
            current = name
            change["cells"][name] = {"master": master, "pins": {}}
            change["order"].append(name)
        elif kind == "pin":
            if current is None:
                raise CaseError(f"change list line {number}: pin before any cell")
            pin, net = match.groups()
            if pin in change["cells"][current]["pins"]:
                raise CaseError(f"change list line {number}: {current}/{pin} connected twice")
            change["cells"][current]["pins"][pin] = net
        elif kind == "supply pin":
            if current is None:
                raise CaseError(f"change list line {number}: supply pin before any cell")
        elif kind == "sink":
            sink = {"cell": match.group(1), "pin": match.group(2), "disconnected": False, "net": None}
        elif kind == "disconnect":
            if sink is None:
                raise CaseError(f"change list line {number}: disconnect without a pin")
            sink["disconnected"] = True
        elif kind == "reconnect":
            if sink is None or not sink["disconnected"]:
                raise CaseError(f"change list line {number}: connect without a disconnected pin")
            sink["net"] = match.group(1)
            change["sinks"].append(sink)
            sink = None
        elif kind == "destroy cell":
            change["removed"].append(match.group(1))
        elif kind == "destroy net":
            change["removed_nets"].append(match.group(1))
        elif kind == "wire net":
            change["rewired"].append(match.group(1))
        elif kind == "place":
            change["placed"].append(match.group(1))
    if depth:
        raise CaseError("change list ends inside a procedure")
    if not change["cells"]:
        raise CaseError("change list creates no cells")
    unplaced = set(change["cells"]) - set(change["placed"])
    if unplaced:
        raise CaseError(f"change list leaves cells unplaced: {sorted(unplaced)}")
    return change


class Cone:
    def __init__(self, change, library):
        self.cells = change["cells"]
        self.order = change["order"]
        self.function = {}
        self.output_pin = {}
        self.driver = {}
        self.readers = {}
        for name in self.order:
            data = self.cells[name]
            cell = library.cell(data["master"])
            self.function[name] = split_master(data["master"])[0]
            expected = set(cell.inputs()) | {cell.output()}
            connected = set(data["pins"])
            if connected != expected:
                raise CaseError(f"{name} ({data['master']}) connects {sorted(connected)}, its cell has {sorted(expected)}")
            output = cell.output()
            self.output_pin[name] = output
            net = data["pins"][output]
            if net in self.driver:
                raise CaseError(f"net {net} has two new drivers")
            self.driver[net] = name
            for pin in cell.inputs():
                self.readers.setdefault(data["pins"][pin], []).append((name, pin))
        self.sinks = {}
        for sink in change["sinks"]:
            if sink["net"] not in self.driver:
                raise CaseError(f"{sink['cell']}/{sink['pin']} moves to {sink['net']}, which no new cell drives")
            self.sinks.setdefault(sink["net"], []).append((sink["cell"], sink["pin"]))
        for net in self.driver:
            if net not in self.readers and net not in self.sinks:
                raise CaseError(f"net {net} of {self.driver[net]} has no reader")
        undriven = set(change["nets"]) - set(self.driver)
        if undriven:
            raise CaseError(f"created nets without a new driver: {sorted(undriven)}")
        self.inputs = sorted(net for net in self.readers if net not in self.driver)
        self.outputs = sorted(self.sinks)
        self.topological = self.sort()
        self.levels, self.chain_of = self.depths()

    def fanin(self, name):
        data = self.cells[name]
        return [data["pins"][pin] for pin in data["pins"] if pin != self.output_pin[name]]

    def sort(self):
        pending = {name: len({self.driver[net] for net in self.fanin(name) if net in self.driver})
                   for name in self.order}
        ready = [name for name in self.order if pending[name] == 0]
        result = []
        while ready:
            name = ready.pop(0)
            result.append(name)
            net = self.cells[name]["pins"][self.output_pin[name]]
            for reader in sorted({reader for reader, _ in self.readers.get(net, [])}, key=self.order.index):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(result) != len(self.order):
            raise CaseError("the new cells form a loop")
        return result

    def depths(self):
        levels = {}
        chain_of = {}
        for name in self.topological:
            best = []
            for net in self.fanin(name):
                if net in self.driver and len(chain_of[self.driver[net]]) > len(best):
                    best = chain_of[self.driver[net]]
            chain_of[name] = best + [name]
            levels[name] = len(chain_of[name])
        return levels, chain_of

    def depth(self):
        ends = [self.driver[net] for net in self.outputs]
        end = max(ends, key=lambda name: (self.levels[name], -self.order.index(name)))
        return self.levels[end], self.chain_of[end]

    def function_counts(self):
        counts = {}
        for name in self.order:
            counts[self.function[name]] = counts.get(self.function[name], 0) + 1
        return counts


# Recipes

def parse_step(text):
    match = re.fullmatch(r"\s*([\w\[\]]+)\s*=\s*(\w+)\((.*)\)\s*", text)
    if not match:
        raise CaseError(f"cannot read gate '{text.strip()}'")
    output, function, arguments = match.groups()
    inputs = tuple(item.strip() for item in arguments.split(","))
    if function not in SPARE_PINS or len(inputs) != len(SPARE_PINS[function]):
        raise CaseError(f"gate '{text.strip()}' has no spare function of that shape")
    return output, function, inputs


def parse_recipe(text):
    gates = [parse_step(part) for part in text.split(";")]
    outputs = [gate[0] for gate in gates]
    if outputs[-1] != "Y" or len(set(outputs)) != len(outputs):
        raise CaseError(f"recipe '{text}' must end in Y and name each step once")
    for position, (output, _, inputs) in enumerate(gates):
        for item in inputs:
            if item in outputs and outputs.index(item) >= position:
                raise CaseError(f"recipe '{text}' reads {item} before it is made")
    for output in outputs[:-1]:
        if not any(output in gate[2] for gate in gates):
            raise CaseError(f"recipe '{text}' leaves {output} unread")
    return gates


def recipe_depths(gates):
    """Levels of each recipe input to Y, and the recipe's levels."""
    internal = {gate[0] for gate in gates}
    depth_to_output = {"Y": 0}
    for output, _, inputs in reversed(gates):
        for item in inputs:
            depth = depth_to_output[output] + 1
            if depth > depth_to_output.get(item, 0):
                depth_to_output[item] = depth
    inputs = {item: depth for item, depth in depth_to_output.items() if item not in internal}
    return inputs, max(inputs.values())


def evaluate_recipe(gates, values, mask, functions):
    signals = dict(values)
    for output, function, inputs in gates:
        pins = dict(zip(SPARE_PINS[function], (signals[item] for item in inputs)))
        signals[output] = functions[function](pins, mask)
    return signals["Y"]


class Mix:
    def __init__(self, name, groups, counting, library):
        self.name = name
        self.groups = groups
        self.counting = counting
        self.cell_of = {}
        self.per_group = {}
        for cell, count in merge_counts(groups[counting]):
            function = function_of_cell(cell)
            if function in self.cell_of and self.cell_of[function] != cell:
                raise CaseError(f"{name} mix holds two cells of {function}")
            self.cell_of[function] = cell
            self.per_group[function] = count
        self.functions = {}
        for function, cell in self.cell_of.items():
            liberty = library.cell(master_name(cell, "R"))
            if function in SPARE_PINS and set(liberty.inputs()) != set(SPARE_PINS[function]):
                raise CaseError(f"{cell} has inputs {liberty.inputs()}, recipes take {SPARE_PINS[function]}")
            self.functions[function] = compile_function(liberty.pins[liberty.output()]["function"])


def merge_counts(cells):
    merged = {}
    for cell, count in cells:
        merged[cell] = merged.get(cell, 0) + count
    return list(merged.items())


def choose_recipes(mix, cone, library):
    chosen = {}
    considered = {}
    for function in sorted(set(cone.function.values())):
        texts = RECIPES[mix.name].get(function)
        if not texts:
            raise CaseError(f"{mix.name} mix has no recipe for {function}")
        reference = next(cone.cells[name]["master"] for name in cone.order if cone.function[name] == function)
        reference_cell = library.cell(reference)
        pins = reference_cell.inputs()
        target = compile_function(reference_cell.pins[reference_cell.output()]["function"])
        values, mask = exhaustive_values(pins)
        expected = target(values, mask)
        candidates = []
        for text in texts:
            gates = parse_recipe(text)
            unknown = {item for gate in gates for item in gate[2]} - {gate[0] for gate in gates} - set(pins)
            if unknown:
                raise CaseError(f"{function} recipe '{text}' reads {sorted(unknown)}, not pins of {reference}")
            missing = {gate[1] for gate in gates} - set(mix.cell_of)
            if missing:
                candidates.append({"text": text, "usable": False, "missing": sorted(missing)})
                continue
            if evaluate_recipe(gates, values, mask, mix.functions) != expected:
                raise CaseError(f"{mix.name} recipe for {function} is wrong: {text}")
            input_depths, levels = recipe_depths(gates)
            candidates.append({"text": text, "usable": True, "gates": gates, "levels": levels,
                               "count": len(gates), "input_depths": input_depths})
        usable = [candidate for candidate in candidates if candidate["usable"]]
        if not usable:
            raise CaseError(f"no {function} recipe fits the {mix.name} mix")
        best = min(usable, key=lambda candidate: (candidate["levels"], candidate["count"]))
        chosen[function] = best
        considered[function] = candidates
    return chosen, considered


def automorphisms(cell):
    """Input permutations that keep the cell's function, identity first."""
    pins = cell.inputs()
    function = compile_function(cell.pins[cell.output()]["function"])
    values, mask = exhaustive_values(pins)
    reference = function(values, mask)
    result = []
    for order in itertools.permutations(pins):
        permuted = {pin: values[other] for pin, other in zip(pins, order)}
        if function(permuted, mask) == reference:
            result.append(dict(zip(pins, order)))
    return result


class Netlist:
    """Gates of spare functions, with the wires into and out of the group."""

    def __init__(self, gates, input_wires, outputs):
        self.gates = gates
        self.input_wires = input_wires
        self.outputs = outputs
        self.readers = {}
        self.driver = {}
        for gate in gates:
            if gate["output"] in self.driver:
                raise CaseError(f"net {gate['output']} has two drivers in the mapped cone")
            self.driver[gate["output"]] = gate
            for pin, net in gate["pins"].items():
                self.readers.setdefault(net, []).append((gate, pin))
        for net in self.readers:
            if net not in self.driver and net not in self.input_wires:
                raise CaseError(f"net {net} has no driver and no input wire")
        for net in outputs:
            if net not in self.driver:
                raise CaseError(f"output {net} has no driver")
        self.arrival = self.levels()

    def levels(self):
        arrival = {net: 0 for net in self.input_wires}
        remaining = list(self.gates)
        while remaining:
            progressed = False
            for gate in list(remaining):
                if all(net in arrival for net in gate["pins"].values()):
                    arrival[gate["output"]] = 1 + max(arrival[net] for net in gate["pins"].values())
                    remaining.remove(gate)
                    progressed = True
            if not progressed:
                raise CaseError("the mapped gates form a loop")
        return arrival

    def depth(self):
        return max(self.arrival[net] for net in self.outputs)

    def counts(self):
        counts = {}
        for gate in self.gates:
            counts[gate["function"]] = counts.get(gate["function"], 0) + 1
        return counts

    def paths(self, limit=200000):
        """Every path from an input net to an output net, as (gate, pin) steps."""
        found = []

        def walk(net, steps):
            if len(found) > limit:
                raise CaseError("too many paths in the mapped cone")
            if net in self.outputs and steps:
                found.append(list(steps))
            for gate, pin in self.readers.get(net, []):
                steps.append((gate, pin))
                walk(gate["output"], steps)
                steps.pop()

        for net in sorted(self.input_wires):
            walk(net, [])
        return found


def map_cone(cone, mix, chosen, library):
    gates = []
    arrival = {net: 0 for net in cone.inputs}
    swapped = 0
    for name in cone.topological:
        data = cone.cells[name]
        function = cone.function[name]
        recipe = chosen[function]
        cell = library.cell(data["master"])
        best = None
        for permutation in automorphisms(cell):
            level = max(arrival[data["pins"][permutation[pin]]] + depth
                        for pin, depth in recipe["input_depths"].items())
            if best is None or level < best[0]:
                best = (level, permutation)
        level, permutation = best
        if any(pin != other for pin, other in permutation.items()):
            swapped += 1
        output_net = data["pins"][cone.output_pin[name]]
        arrival[output_net] = level
        nets = {pin: data["pins"][permutation[pin]] for pin in cell.inputs()}
        for output, spare_function, inputs in recipe["gates"]:
            pins = {}
            for spare_pin, item in zip(SPARE_PINS[spare_function], inputs):
                pins[spare_pin] = nets[item] if item in nets else f"{name}/{item}"
            gates.append({
                "name": name if output == "Y" else f"{name}/{output}",
                "function": spare_function,
                "cell": mix.cell_of[spare_function],
                "pins": pins,
                "output": output_net if output == "Y" else f"{name}/{output}",
                "cone_cell": name,
            })
        check_instance(name, data, cell, recipe, permutation, mix)
    return gates, swapped


def check_instance(name, data, cell, recipe, permutation, mix):
    """Prove the mapped cell against its master over its distinct input nets."""
    nets = sorted({data["pins"][pin] for pin in cell.inputs()})
    net_values, mask = exhaustive_values(nets)
    target = compile_function(cell.pins[cell.output()]["function"])
    original = target({pin: net_values[data["pins"][pin]] for pin in cell.inputs()}, mask)
    mapped = evaluate_recipe(recipe["gates"],
                             {pin: net_values[data["pins"][permutation[pin]]] for pin in cell.inputs()},
                             mask, mix.functions)
    if original != mapped:
        raise CaseError(f"mapped {name} differs from its master")


def groups_needed(counts, per_group):
    needs = {}
    for function, count in counts.items():
        if function not in per_group:
            raise CaseError(f"{function} is not in the group")
        needs[function] = math.ceil(count / per_group[function])
    return max(needs.values()), needs


# Timing

def pin_capacitance(library, gate, pin, flavour):
    return library.cell(master_name(gate["cell"], flavour)).capacitance(pin)


def net_load(netlist, net, library, flavour, wire, reach):
    """Pin and wire load that the net's driver sees."""
    readers = netlist.readers.get(net, [])
    pins = sum(pin_capacitance(library, gate, pin, flavour) for gate, pin in readers)
    gates = {gate["name"] for gate, _ in readers}
    length = SHORT_WIRE * len(gates)
    if net in netlist.outputs:
        capacitance, long_length = netlist.outputs[net]
        pins += capacitance
        length += reach if long_length is None else long_length
    return pins + wire["capacitance"] * length


def time_path(netlist, path, library, flavour, wire, reach):
    rows = []
    first_gate, first_pin = path[0]
    start_net = first_gate["pins"][first_pin]
    readers = netlist.readers[start_net]
    pins = sum(pin_capacitance(library, gate, pin, flavour) for gate, pin in readers)
    length = netlist.input_wires[start_net]
    length = reach if length is None else length
    arrival = elmore(wire, length, pins)
    rows.append({"level": 0, "gate": f"wire in ({start_net})", "cell": "", "flavour": "", "pin": "",
                 "load": pins + wire["capacitance"] * length, "delay": 0.0, "wire": arrival,
                 "transition": START_TRANSITION, "arrival": arrival})
    transition = START_TRANSITION
    for step, (gate, pin) in enumerate(path):
        net = gate["output"]
        cell = library.cell(master_name(gate["cell"], flavour))
        load = net_load(netlist, net, library, flavour, wire, reach)
        delay, transition_out = cell.arc(pin, transition, load)
        if step + 1 < len(path):
            next_gate = path[step + 1][0]
            branch = sum(pin_capacitance(library, next_gate, next_pin, flavour)
                         for next_pin, next_net in next_gate["pins"].items() if next_net == net)
            wire_delay = elmore(wire, SHORT_WIRE, branch)
        else:
            capacitance, long_length = netlist.outputs[net]
            wire_delay = elmore(wire, reach if long_length is None else long_length, capacitance)
        arrival += delay + wire_delay
        rows.append({"level": step + 1, "gate": gate["name"], "cell": master_name(gate["cell"], flavour),
                     "flavour": FLAVOURS[flavour], "pin": pin, "load": load, "delay": delay,
                     "wire": wire_delay, "transition": transition_out, "arrival": arrival})
        transition = transition_out
    return rows


def critical_path(netlist, library, flavour, wire, reach):
    """Path with the most levels, the slowest among those; and the slowest path."""
    longest = None
    slowest = None
    for path in netlist.paths():
        rows = time_path(netlist, path, library, flavour, wire, reach)
        total = rows[-1]["arrival"]
        if longest is None or (len(path), total) > (len(longest[0]), longest[1][-1]["arrival"]):
            longest = (path, rows)
        if slowest is None or total > slowest[1][-1]["arrival"]:
            slowest = (path, rows)
    if longest is None:
        raise CaseError("the mapped cone has no path")
    return longest, slowest


def typical_level(library, wire):
    """Average stage of an RVT NAND2/AO21 chain, each driving the next over a short wire."""
    stages = [(library.cell(master_name(cell, "R")), pin) for cell, pin in TYPICAL_RVT_LEVEL]
    transition = START_TRANSITION
    delays = []
    for _ in range(20):
        delays = []
        for position, (cell, pin) in enumerate(stages):
            next_cell, next_pin = stages[(position + 1) % len(stages)]
            branch = next_cell.capacitance(next_pin)
            load = branch + wire["capacitance"] * SHORT_WIRE
            delay, transition = cell.arc(pin, transition, load)
            delays.append(delay + elmore(wire, SHORT_WIRE, branch))
    return sum(delays) / len(delays), delays


# Control case

def read_register_rtl(root):
    """Names and decode of the configuration write path, read from the RTL."""
    found = {}
    with open(os.path.join(root, APB_RTL)) as handle:
        apb = handle.read()
    with open(os.path.join(root, REGISTERS_RTL)) as handle:
        registers = handle.read()
    with open(os.path.join(root, SCHEDULER_RTL)) as handle:
        scheduler = handle.read()

    def need(pattern, text, what):
        match = re.search(pattern, text, re.S)
        if not match:
            raise CaseError(f"RTL: cannot find {what}")
        return match

    width = need(r"output\s*\[(\d+):0\]\s*request_address", apb, "the request address width")
    found["address_bits"] = int(width.group(1)) + 1
    need(r"if \(\w+\) begin\s*address_q <= apb_paddr;\s*write_q <= apb_pwrite;\s*data_q <= apb_pwdata;",
         apb, "the held APB access")
    need(r"assign request_data = data_q;", apb, "the held write data")
    need(r"npu_sync u_sync_request\s*\(.*?\.q\s*\(request_seen\)", registers, "the request synchronizer")
    found["take"] = need(r"wire take = ([^;]+);", registers, "the capture condition").group(1).strip()
    need(r"if \(take\) begin\s*address_q <= request_address;\s*write_q <= request_write;\s*data_q <= request_data;",
         registers, "the captured access")
    found["store"] = need(r"wire store = ([^;]+);", registers, "the write strobe").group(1).strip()
    found["refused"] = " ".join(need(r"wire refused = ([^;]+);", registers, "the refusal").group(1).split())
    found["mapped"] = " ".join(need(r"wire mapped = ([^;]+);", registers, "the mapped term").group(1).split())
    found["decode"] = {}
    for name, bits, value in re.findall(r"wire\s+select_(\w+)\s*=\s*address_q\s*==\s*(\d+)'h([0-9a-fA-F]+);", registers):
        found["decode"][name] = (int(value, 16), int(value, 16))
    for name, high, low, bits, value in re.findall(
            r"wire\s+select_(\w+)\s*=\s*aligned\s*&\s*\(address_q\[(\d+):(\d+)\]\s*==\s*(\d+)'h([0-9a-fA-F]+)\);",
            registers):
        start = int(value, 16) << int(low)
        found["decode"][name] = (start, start + (1 << int(low)) - 1)
    if len(found["decode"]) < 2:
        raise CaseError("RTL: cannot read the address decode")
    need(r"wire \[31:0\] read_value =", registers, "the read-back multiplexer")
    found["read_load"] = " ".join(need(r"if \(pending\) begin\s*(read_data_q <= [^;]+);", registers,
                                       "the read data load").group(1).split())
    found["tile_ready"] = " ".join(need(r"wire tile_ready = ([^;]+);", scheduler, "the tile start enable").group(1).split())
    need(r"wire start = [^;]*tile_ready", scheduler, "the group start")
    return found


def control_netlist(mix):
    gates = []
    for role, text in CONTROL_GATES:
        output, function, inputs = parse_step(text)
        if function not in mix.cell_of:
            raise CaseError(f"control gate {text} is not in the {mix.name} mix")
        gates.append({"name": output, "function": function, "cell": mix.cell_of[function],
                      "pins": dict(zip(SPARE_PINS[function], inputs)), "output": output, "role": role})
    return gates


def levels_between(netlist, source, target):
    """Most gates on a path from one net to another, or None."""
    if source == target:
        return 0
    best = None
    for gate, _ in netlist.readers.get(source, []):
        rest = levels_between(netlist, gate["output"], target)
        if rest is not None and (best is None or rest + 1 > best):
            best = rest + 1
    return best


def check_control(gates, mix):
    """Prove the control gates against the intended register behaviour."""
    made = {gate["output"] for gate in gates}
    names = sorted({net for gate in gates for net in gate["pins"].values()} - made)
    values, mask = exhaustive_values(names)
    signals = dict(values)
    for gate in gates:
        pins = {pin: signals[net] for pin, net in gate["pins"].items()}
        signals[gate["output"]] = mix.functions[gate["function"]](pins, mask)
    select = mask
    for bit in range(CONTROL_ADDRESS_BITS):
        literal = values[f"address_q[{bit}]"]
        select &= literal if CONTROL_ADDRESS >> bit & 1 else mask ^ literal
    bit_value = mask ^ values["new_bit_n"]
    load = values["store"] & select
    expected = {
        "select_new": select,
        "mapped_new": values["mapped"] | select,
        "load": load,
        "new_bit_d": values["rst_n"] & ((load & values["data_q[0]"]) | ((mask ^ load) & bit_value)),
        "read_value_new": values["read_value[0]"] | (select & bit_value),
        "tile_ready_new": values["tile_ready"] & (mask ^ bit_value),
    }
    for net, value in expected.items():
        if signals[net] != value:
            raise CaseError(f"control gate output {net} does not do what it should")
    return names


# Report

def table(headers, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(item)) for item in [header] + [row[column] for row in rows])
              for column, header in enumerate(headers)]
    lines = ["  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(item):{align}{width}}" for item, align, width in zip(row, aligns, widths)).rstrip())
    return lines


def mix_text(cells):
    return ", ".join(f"{cell} {count}" for cell, count in cells)


def recipe_text(text):
    return text.replace(";", ",")


def main():
    parser = argparse.ArgumentParser(description="Figures for the spare-cell plan from the saturation change list")
    parser.add_argument("--out", help="write the report to this file too")
    parser.add_argument("--reach", type=float, default=DEFAULT_REACH,
                        help=f"reach in um for the per-level tables (default {DEFAULT_REACH:g})")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CaseError("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    reaches = sorted(set(REACHES) | {arguments.reach})
    lines = []

    def say(text=""):
        lines.append(text)

    # Read the inputs
    progress(f"reading {CHANGE_LIST}")
    change = read_change_list(os.path.join(root, CHANGE_LIST))
    progress("reading the platform's wire RC")
    wire = read_wire_model(os.path.join(platform, "setRC.tcl"))
    library = Library(os.path.join(platform, "lib", "NLDM"), ["R", "L"])

    # Build the cone
    progress("building the cone")
    cone = Cone(change, library)
    depth, chain = cone.depth()
    counts = cone.function_counts()
    if counts != EXPECTED_CONE_FUNCTIONS:
        raise CaseError(f"cone functions {counts} differ from the expected {EXPECTED_CONE_FUNCTIONS}")
    for net in cone.outputs:
        for sink, pin in cone.sinks[net]:
            if sink not in SINK_MASTERS:
                raise CaseError(f"no master known for the moved register {sink}")
            library.cell(SINK_MASTERS[sink]).capacitance(pin)

    # Check the mixes against the kit
    progress("checking the mixes")
    for cell, _ in STARTING_GROUP:
        library.cell(master_name(cell, STARTING_FLAVOUR))
    for cell, _ in PLANNED_BASE_GROUP + PLANNED_DATAPATH_CELLS:
        library.cell(master_name(cell, PLANNED_BASE_FLAVOUR))
        library.cell(master_name(cell, PLANNED_DATAPATH_FLAVOUR))
    for cell, _ in PLANNED_FLOP_AND_TIES:
        library.cell(master_name(cell, FLOP_FLAVOUR))
    mixes = {
        "starting": Mix("starting", {"group": STARTING_GROUP}, "group", library),
        "planned": Mix("planned", {"base": PLANNED_BASE_GROUP,
                                   "datapath": PLANNED_BASE_GROUP + PLANNED_DATAPATH_CELLS}, "datapath", library),
    }
    base_mix = Mix("planned", {"base": PLANNED_BASE_GROUP}, "base", library)

    def group_area(cells, flavour, extras=()):
        area = sum(count * library.cell(master_name(cell, flavour)).area for cell, count in cells)
        return area + sum(count * library.cell(master_name(cell, FLOP_FLAVOUR)).area for cell, count in extras)

    say("Spare-cell case: the symmetric saturation change on spare cells")
    say("=" * 64)
    say()
    say(f"Change list: {CHANGE_LIST}")
    say(f"Kit: $FLOW_HOME/platforms/asap7, Liberty at SS ({len(library.libraries)} libraries:")
    for position in range(0, len(library.libraries), 3):
        say("  " + ", ".join(library.libraries[position:position + 3]))
    say("), units ps, fF and kohm as each library header gives them.")
    say()

    # Report the wire model
    say("Wire model")
    say("----------")
    for layer, (resistance, capacitance) in wire["layers"].items():
        say(f"  {layer}: {resistance * 1000:.2f} ohm/um, {capacitance:.4f} fF/um (set_layer_rc, Liberty units per um)")
    say(f"  average used: {wire['resistance'] * 1000:.2f} ohm/um, {wire['capacitance']:.4f} fF/um")
    say(f"  short wire inside a group {SHORT_WIRE:g} um per reading gate; reach R in and out of the group")
    for reach in reaches:
        say(f"  R = {reach:g} um: {wire['resistance'] * reach * 1000:.0f} ohm, {wire['capacitance'] * reach:.2f} fF")
    say()

    # Report the cone
    say("Cone")
    say("----")
    say(f"  cells {len(cone.order)}, new nets {len(change['nets'])}, cone inputs {len(cone.inputs)}, "
        f"cone outputs {len(cone.outputs)}; the change also removes {len(change['removed'])} cells")
    for net in cone.outputs:
        sinks = ", ".join(f"{sink}/{pin} ({SINK_MASTERS[sink]})" for sink, pin in cone.sinks[net])
        say(f"  output {net} from {cone.driver[net]} ({cone.function[cone.driver[net]]}) to {sinks}")
    say(f"  depth {depth} cells, from a cone input to a cone output:")
    say("    " + " -> ".join(f"{name} {cone.function[name]}" for name in chain))
    rows = [(function, counts[function], EXPECTED_CONE_FUNCTIONS[function])
            for function in sorted(counts, key=lambda item: (-counts[item], item))]
    say("  cells by function (matches the expected count):")
    for line in table(["function", "cells", "expected"], rows):
        say("    " + line)
    say()

    # Report the mixes
    say("Spare mixes (per group)")
    say("-----------------------")
    say(f"  starting, {FLAVOURS[STARTING_FLAVOUR]}: {mix_text(STARTING_GROUP)}")
    say(f"    logic area {group_area(STARTING_GROUP, STARTING_FLAVOUR):.3f} um2")
    say(f"  planned base group, {FLAVOURS[PLANNED_BASE_FLAVOUR]}: {mix_text(PLANNED_BASE_GROUP)}")
    say(f"    plus {mix_text(PLANNED_FLOP_AND_TIES)} ({FLAVOURS[FLOP_FLAVOUR]}), which the case does not use")
    say(f"    area with flop and ties {group_area(PLANNED_BASE_GROUP, PLANNED_BASE_FLAVOUR, PLANNED_FLOP_AND_TIES):.3f} um2")
    say(f"  planned datapath group, logic {FLAVOURS[PLANNED_DATAPATH_FLAVOUR]}: the base group plus "
        f"{mix_text(PLANNED_DATAPATH_CELLS)}")
    datapath_cells = merge_counts(PLANNED_BASE_GROUP + PLANNED_DATAPATH_CELLS)
    say(f"    in all {mix_text(datapath_cells)}")
    say(f"    area with flop and ties {group_area(datapath_cells, PLANNED_DATAPATH_FLAVOUR, PLANNED_FLOP_AND_TIES):.3f} um2")
    say()

    # Map the cone on each mix
    mapped = {}
    for name in ("starting", "planned"):
        progress(f"mapping the cone on the {name} mix")
        mix = mixes[name]
        chosen, considered = choose_recipes(mix, cone, library)
        gates, swapped = map_cone(cone, mix, chosen, library)
        outputs = {}
        for net in cone.outputs:
            capacitance = sum(library.cell(SINK_MASTERS[sink]).capacitance(pin) for sink, pin in cone.sinks[net])
            outputs[net] = (capacitance, None)
        netlist = Netlist(gates, {net: None for net in cone.inputs}, outputs)
        total_groups, needs = groups_needed(netlist.counts(), mix.per_group)
        mapped[name] = {"mix": mix, "chosen": chosen, "netlist": netlist, "groups": total_groups, "needs": needs,
                        "swapped": swapped}

        say(f"Recipes, {name} mix")
        say("-" * len(f"Recipes, {name} mix"))
        rows = []
        for function in sorted(chosen, key=lambda item: (-counts[item], item)):
            candidate = chosen[function]
            rows.append((function, counts[function], candidate["levels"], candidate["count"],
                         recipe_text(candidate["text"])))
        for line in table(["cone", "cells", "levels", "gates", "recipe (inputs are the cone cell's pins)"], rows,
                          ["<", ">", ">", ">", "<"]):
            say("  " + line)
        others = [(function, candidate) for function, candidates in sorted(considered.items())
                  for candidate in candidates if candidate is not chosen[function]]
        if others:
            say("  not taken:")
            for function, candidate in others:
                if candidate["usable"]:
                    reason = f"{candidate['levels']} levels, {candidate['count']} gates"
                else:
                    reason = "mix lacks " + ", ".join(candidate["missing"])
                say(f"    {function}: {recipe_text(candidate['text'])} ({reason})")
        say("  every recipe, and every mapped cell on its own nets, equals the Liberty function of its master")
        say()

        say(f"Mapped cone, {name} mix")
        say("-" * len(f"Mapped cone, {name} mix"))
        gate_counts = netlist.counts()
        rows = []
        for function in sorted(gate_counts, key=lambda item: (-gate_counts[item], item)):
            rows.append((function, mix.cell_of[function], gate_counts[function], mix.per_group[function],
                         needs[function]))
        for line in table(["function", "cell", "gates", "per group", "groups"], rows):
            say("  " + line)
        say(f"  total gates {len(netlist.gates)}, longest path {netlist.depth()} levels, "
            f"draws on {total_groups} groups ({'datapath group counts' if name == 'planned' else 'group counts'})")
        limiting = sorted(function for function, need in needs.items() if need == total_groups)
        say(f"  the group count is set by {', '.join(limiting)}; {swapped} cells take their inputs swapped "
            f"within their function's symmetry")
        say()

    # Time the longest path of each mapped cone
    say("Delay at SS along the longest path")
    say("----------------------------------")
    say(f"  Each level: the arc from the pin on the path, the worse of rise and fall (delay and transition),")
    say(f"  input transition from the level before ({START_TRANSITION:g} ps at the start), load of the pins the net")
    say(f"  drives in the mapped cone plus its wire; the wire's Elmore term is added to the driver's delay.")
    say()
    results = {}
    for label, name, flavour in DELAY_CASES:
        progress(f"timing the {label}")
        netlist = mapped[name]["netlist"]
        (path, rows), (slow_path, slow_rows) = critical_path(netlist, library, flavour, wire, arguments.reach)
        totals = {reach: time_path(netlist, path, library, flavour, wire, reach)[-1]["arrival"] for reach in reaches}
        bare = time_path(netlist, path, library, flavour, wire, 0.0)[-1]["arrival"]
        slowest = {reach: time_path(netlist, slow_path, library, flavour, wire, reach)[-1]["arrival"]
                   for reach in reaches}
        results[label] = {"levels": len(path), "totals": totals, "bare": bare, "path": path, "slowest": slowest}
        say(f"  {label}: {len(path)} levels, reach {arguments.reach:g} um")
        table_rows = [(row["level"], row["gate"], row["cell"], row["flavour"], row["pin"], f"{row['load']:.2f}",
                       f"{row['delay']:.1f}", f"{row['wire']:.2f}", f"{row['transition']:.1f}",
                       f"{row['arrival']:.1f}") for row in rows]
        for line in table(["level", "gate", "cell", "vt", "pin", "load fF", "cell ps", "wire ps", "slew ps",
                           "total ps"], table_rows, [">", "<", "<", "<", "<", ">", ">", ">", ">", ">"]):
            say("    " + line)
        say(f"    total {rows[-1]['arrival']:.1f} ps; cells {sum(row['delay'] for row in rows):.1f} ps, "
            f"wires {sum(row['wire'] for row in rows):.1f} ps")
        if slow_rows[-1]["arrival"] > rows[-1]["arrival"] + 0.05:
            say(f"    the slowest path has {len(slow_path)} levels and {slow_rows[-1]['arrival']:.1f} ps, "
                f"from {slow_rows[0]['gate']} through {slow_path[-1][0]['name']}")
        else:
            say("    no shorter path is slower")
        say()

    case_slack = dict(CLASS_SLACK)[CASE_CLASS]
    say(f"  Against the class the case lands on ({CASE_CLASS}, {case_slack:+.1f} ps, {MARGIN:g} ps kept):")
    rows = []
    for label, _, _ in DELAY_CASES:
        for reach in reaches:
            total = results[label]["totals"][reach]
            left = case_slack - total
            rows.append((label, f"{reach:g}", results[label]["levels"], f"{total:.1f}", f"{left:+.1f}",
                         "fits" if left >= MARGIN else "fails", f"{results[label]['slowest'][reach]:.1f}"))
    for line in table(["mapping", "R um", "levels", "path ps", "slack left ps", f"with {MARGIN:g} ps kept",
                       "slowest path ps"], rows):
        say("    " + line)
    say("  The path is counted in series with the class's worst path; logic that a change replaces would give")
    say("  its delay back.")
    say()

    # Work out what each class can carry
    progress("working out the classes")
    lvt_label = DELAY_CASES[2][0]
    rvt_label = DELAY_CASES[1][0]
    lvt_level = results[lvt_label]["bare"] / results[lvt_label]["levels"]
    rvt_level, rvt_stages = typical_level(library, wire)
    say("Largest change by class")
    say("-----------------------")
    say(f"  LVT level: {lvt_level:.1f} ps, the average level of the planned LVT path without its reach wires")
    say(f"  RVT level: {rvt_level:.1f} ps, the average of {' and '.join(f'{cell} ({delay:.1f} ps)' for (cell, _), delay in zip(TYPICAL_RVT_LEVEL, rvt_stages))}")
    say(f"    driving each other over {SHORT_WIRE:g} um at their settled transition")
    for reach in reaches:
        lvt_wires = results[lvt_label]["totals"][reach] - results[lvt_label]["bare"]
        rvt_wires = results[rvt_label]["totals"][reach] - results[rvt_label]["bare"]
        say(f"  R = {reach:g} um: the two reach wires cost {lvt_wires:.1f} ps on the LVT path, "
            f"{rvt_wires:.1f} ps on the RVT path")
    say()
    rvt_capacity = {}
    for reach in reaches:
        lvt_wires = results[lvt_label]["totals"][reach] - results[lvt_label]["bare"]
        rvt_wires = results[rvt_label]["totals"][reach] - results[rvt_label]["bare"]
        lvt_case = results[lvt_label]["totals"][reach]
        rvt_capacity[reach] = {name: max(0, math.floor((slack - MARGIN - rvt_wires) / rvt_level))
                               for name, slack in CLASS_SLACK}
        rows = []
        for name, slack in CLASS_SLACK:
            lvt_budget = slack - MARGIN - lvt_wires
            rvt_budget = slack - MARGIN - rvt_wires
            rows.append((name + (" (case)" if name == CASE_CLASS else ""), f"{slack:+.1f}", f"{lvt_budget:.1f}",
                         max(0, math.floor(lvt_budget / lvt_level)), f"{rvt_budget:.1f}",
                         max(0, math.floor(rvt_budget / rvt_level)), f"{slack - MARGIN - lvt_case:+.1f}"))
        say(f"  R = {reach:g} um")
        for line in table(["class", "slack ps", "LVT budget ps", "LVT levels", "RVT budget ps", "RVT levels",
                           "case LVT left ps"], rows):
            say("    " + line)
        say()
    say(f"  Budget is slack less {MARGIN:g} ps and the two reach wires; 'case LVT left' is what would remain")
    say(f"  with the whole planned LVT path of this case in that class.")
    say()

    # Estimate the control change
    progress("estimating the control change")
    rtl = read_register_rtl(root)
    if rtl["address_bits"] != CONTROL_ADDRESS_BITS:
        raise CaseError(f"the request address has {rtl['address_bits']} bits, the control gates take {CONTROL_ADDRESS_BITS}")
    for name, (low, high) in rtl["decode"].items():
        if low <= CONTROL_ADDRESS <= high:
            raise CaseError(f"address 0x{CONTROL_ADDRESS:03X} is already decoded as {name}")
    control_gates = control_netlist(mixes["planned"])
    check_control(control_gates, mixes["planned"])
    register_gates = [gate for gate in control_gates if gate["role"] not in CONTROL_SCHEDULER_ROLES]
    scheduler_gates = [gate for gate in control_gates if gate["role"] in CONTROL_SCHEDULER_ROLES]
    control_counts = {}
    for gate in register_gates:
        control_counts[gate["function"]] = control_counts.get(gate["function"], 0) + 1
    control_groups, control_needs = groups_needed(control_counts, base_mix.per_group)
    every_counts = dict(control_counts)
    for gate in scheduler_gates:
        every_counts[gate["function"]] = every_counts.get(gate["function"], 0) + 1

    flop = library.cell(master_name("SDFHx1", FLOP_FLAVOUR))
    register_inputs = {net: None for net in {net for gate in register_gates for net in gate["pins"].values()}
                       - {gate["output"] for gate in register_gates}}
    register_inputs[CONTROL_FLOP_PINS["QN"]] = SHORT_WIRE
    register_netlist = Netlist(register_gates, register_inputs,
                               {CONTROL_FLOP_PINS["D"]: (flop.capacitance("D"), SHORT_WIRE)})
    (control_path, control_rows), _ = critical_path(register_netlist, library, "R", wire, arguments.reach)
    control_totals = {reach: time_path(register_netlist, control_path, library, "R", wire, reach)[-1]["arrival"]
                      for reach in reaches}

    say("Control change: one new configuration bit")
    say("-----------------------------------------")
    say("  RTL basis:")
    say(f"    APB side: the access is held in address_q, write_q and data_q when taken, and sent as request,")
    say(f"    request_address [{rtl['address_bits'] - 1}:0], request_write and request_data")
    say(f"    registers: request is synchronized to request_seen; take = {rtl['take']}; the access is")
    say(f"    captured again into address_q, write_q and data_q; the next cycle is pending")
    decoded = ", ".join(f"{name} 0x{low:03X}" + (f"-0x{high:03X}" if high != low else "")
                        for name, (low, high) in sorted(rtl["decode"].items(), key=lambda item: item[1]))
    say(f"    decode: full {rtl['address_bits']}-bit compares of address_q: {decoded}")
    say(f"    mapped = {rtl['mapped']}")
    say(f"    refused = {rtl['refused']}")
    say(f"    write strobe: store = {rtl['store']}, and <name>_write = store & select_<name>")
    say(f"    read-back: read_value ORs {{32{{select_<name>}}}} & value; {rtl['read_load']} under pending")
    say(f"    scheduler: tile_ready = {rtl['tile_ready']}, which gates start")
    say(f"  New bit: address 0x{CONTROL_ADDRESS:03X} (free), bit 0, reset 0; when set it holds back new tiles.")
    say(f"  The spare flop ({flop.name}) has no enable and no reset, and gives QN only (new_bit_n).")
    say()
    rows = [(gate["role"], gate["output"], gate["function"], ", ".join(gate["pins"].values()))
            for gate in control_gates]
    for line in table(["role", "output", "function", "inputs"], rows, ["<", "<", "<", "<"]):
        say("  " + line)
    say("  The gates equal, over every input: select_new = (address_q == 0x%03X), mapped_new = mapped | select_new," %
        CONTROL_ADDRESS)
    say("  load = store & select_new, D = rst_n & (load ? data_q[0] : bit), read_value_new = read_value[0] |")
    say("  select_new & bit, tile_ready_new = tile_ready & !bit.")
    say()
    say("  Notes on the RTL:")
    say("    store holds ~refused, and refused holds ~mapped, so a new address must also enter mapped, or every")
    say("    access to it is refused and never stored (the mapped term above; one NOR2 if ~mapped is a net).")
    say("    The configuration registers reset synchronously under rst_n, so the new bit takes rst_n in its D.")
    say("    The read-back gate goes on read_value bit 0 ahead of the (write_q | refused) zeroing and the pending")
    say("    load of read_data_q, which then stay as they are.")
    say()
    by_role = {}
    for gate in control_gates:
        by_role.setdefault(gate["role"], []).append(gate["function"])
    rows = [(role, len(functions), ", ".join(functions)) for role, functions in by_role.items()]
    for line in table(["role", "gates", "functions"], rows, ["<", ">", "<"]):
        say("  " + line)
    rows = [(function, control_counts.get(function, 0), every_counts[function] - control_counts.get(function, 0),
             base_mix.per_group.get(function, 0), control_needs.get(function, "-"))
            for function in sorted(every_counts, key=lambda item: (-every_counts[item], item))]
    say()
    for line in table(["function", "register side", "scheduler", "per base group", "base groups"], rows):
        say("  " + line)
    decode_levels = max(register_netlist.arrival[gate["output"]] for gate in register_gates
                        if gate["role"] == "address decode")
    say(f"  register side: {len(register_gates)} gates and the flop; levels: decode {decode_levels}, "
        f"address to the flop's D {register_netlist.depth()}, to read_value_new "
        f"{register_netlist.arrival['read_value_new']}, to mapped_new {register_netlist.arrival['mapped_new']}")
    say(f"  scheduler: {len(scheduler_gates)} gates ({', '.join(gate['function'] for gate in scheduler_gates)}) "
        f"from a group near the scheduler, {len(scheduler_gates)} levels on tile_ready; a datapath group's AND2 "
        f"would do it in one")
    limiting = sorted(function for function, need in control_needs.items() if need == control_groups)
    say(f"  one planned base group with its flop carries it: {'yes' if control_groups == 1 else 'no'}; the register "
        f"side draws on {control_groups} base groups, set by {', '.join(limiting)}")
    say(f"  address to the flop's D at SS, RVT, reach in R and the group's own flop: " +
        ", ".join(f"R = {reach:g} um {total:.1f} ps" for reach, total in control_totals.items()))
    say("    a path of its own, from address_q to the new flop, with the full period")
    control_inputs = {net: None for net in {net for gate in control_gates for net in gate["pins"].values()}
                      - {gate["output"] for gate in control_gates}}
    control_all = Netlist(control_gates, control_inputs, {})
    series = []
    for role, source, target in CONTROL_SERIES:
        levels = levels_between(control_all, source, target)
        if levels is None:
            raise CaseError(f"no path from {source} to {target} in the control gates")
        series.append(f"{role} {levels} ({source} -> {target})")
    say(f"  in series with existing paths of {CONTROL_CLASS} ({dict(CLASS_SLACK)[CONTROL_CLASS]:+.1f} ps), "
        f"levels: {', '.join(series)}")
    say(f"    {CONTROL_CLASS} carries RVT levels: " +
        ", ".join(f"{rvt_capacity[reach][CONTROL_CLASS]} at {reach:g} um" for reach in reaches))
    say()

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        progress(f"wrote {arguments.out}")
    progress("done")


if __name__ == "__main__":
    main()
