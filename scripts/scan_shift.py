#!/usr/bin/env python3
# Scan chain shift check

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "bael_npu"
CHAINS = 8
APB_CHAIN = 0
SYNCHRONIZER = re.compile(r"(^|[./])(sync_meta|sync_q)(\$|\[|$)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
KEYWORDS = {"input", "output", "inout", "wire", "reg"}
RANDOM_BITS = 128
SELF_TEST_CASES = os.path.join(ROOT, "tests", "cases", "scan_shift")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Netlist reading

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=])")


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed text '{text[position:position + 40].strip()}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                yield statement
                statement = []
            yield [token]
            continue
        statement.append(token)
        if token == ";":
            yield statement
            statement = []
    if statement:
        yield statement


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def parse_expression(tokens, index):
    # Return the bit nets of one expression and the index after it
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while True:
            part, index = parse_expression(tokens, index)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] == "}":
                return bits, index + 1
            raise CheckError(f"unexpected '{tokens[index]}' in a concatenation")
    if re.match(r"^\d+'", token):
        return [f"const:{token}"], index + 1
    if not re.match(r"^(\\\S+|[A-Za-z_])", token):
        raise CheckError(f"unexpected '{token}' where a net was expected")
    name = plain(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] != "]":
            raise CheckError(f"part select of {name} is not read")
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return [name], index


def parse_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    netlist = Netlist()
    module = None
    for statement in split_statements(tokens):
        head = statement[0]
        if head == "module":
            if module is not None:
                raise CheckError(f"{path}: nested module {statement[1]}")
            module = plain(statement[1])
            continue
        if head == "endmodule":
            if module == TOP:
                return netlist
            module = None
            continue
        if module != TOP:
            continue
        if head in ("input", "output", "inout", "wire"):
            width = None
            index = 1
            if statement[index] == "[":
                width = (int(statement[index + 1]), int(statement[index + 3]))
                index += 5
            names = [plain(token) for token in statement[index:-1] if token != ","]
            if head != "wire":
                for name in names:
                    netlist.ports[name] = (head, width)
            continue
        if head == "assign":
            left, index = parse_expression(statement, 1)
            if statement[index] != "=":
                raise CheckError(f"{path}: unread assign statement")
            right, index = parse_expression(statement, index + 1)
            if len(left) != len(right) or statement[index] != ";":
                raise CheckError(f"{path}: unread assign statement")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        if len(statement) >= 4 and statement[2] == "(":
            master = plain(head)
            name = plain(statement[1])
            pins = {}
            index = 3
            while statement[index] != ")":
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != "." or statement[index + 2] != "(":
                    raise CheckError(f"{path}: unread connection of {name}")
                pin = statement[index + 1]
                index += 3
                if statement[index] == ")":
                    pins[pin] = []
                    index += 1
                    continue
                bits, index = parse_expression(statement, index)
                if statement[index] != ")":
                    raise CheckError(f"{path}: unread connection {name}.{pin}")
                pins[pin] = bits
                index += 1
            if statement[index + 1] != ";":
                raise CheckError(f"{path}: unread instance {name}")
            netlist.instances[name] = (master, pins)
            continue
        raise CheckError(f"{path}: unparsed statement '{' '.join(statement[:8])}'")
    raise CheckError(f"{path}: no module {TOP}")


# Cell models

def model_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set, so the cell models can't be found")
        platform = os.path.join(flow_home, "platforms", "asap7")
    folder = os.path.join(platform, "verilog", "stdcell")
    if not os.path.isdir(folder):
        raise CheckError(f"no cell models in {folder}")
    return folder


def read_blocks(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    primitives = {}
    for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, flags=re.S | re.M):
        modules[match.group(1)] = match.group(0)
    for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", text, flags=re.S | re.M):
        primitives[match.group(1)] = match.group(0)
    return modules, primitives


def output_pins(body):
    outputs = set()
    for match in re.finditer(r"\boutput\b\s*(?:reg\b|wire\b)?\s*(?:\[[^\]]*\])?\s*([^;)]*)", body):
        for word in re.findall(r"[A-Za-z_]\w*", match.group(1)):
            if word in KEYWORDS:
                break
            outputs.add(word)
    return outputs


def load_models(project_models):
    # Project models take the place of the kit's, which lack the clock gate's behaviour
    modules = {}
    primitives = {}
    folder = model_folder()
    kit_files = sorted(name for name in os.listdir(folder) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not kit_files:
        raise CheckError(f"no cell model files in {folder}")
    for name in kit_files + ["empty.v"]:
        found, found_primitives = read_blocks(os.path.join(folder, name))
        modules.update(found)
        for key, value in found_primitives.items():
            primitives.setdefault(key, value)
    for path in project_models:
        if not os.path.isfile(path):
            raise CheckError(f"no model {path}")
        found, _ = read_blocks(path)
        modules.update(found)
    return modules, primitives


def model_for(master, modules):
    if master in modules:
        return modules[master]
    match = VT_SUFFIX.match(master)
    if match:
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base in modules:
            return re.sub(rf"\b{re.escape(base)}\b", master, modules[base], count=1)
    return None


def write_models(netlist, project_models, path):
    modules, primitives = load_models(project_models)
    project_names = set()
    for model in project_models:
        project_names.update(read_blocks(model)[0])
    masters = sorted({master for master, _ in netlist.instances.values()})
    missing = [master for master in masters if model_for(master, modules) is None]
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:10])}")
    directions = {}
    with open(path, "w") as handle:
        handle.write("// Cell models for the scan and reset simulations, written by scripts/scan_shift.py\n")
        handle.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            handle.write(body + "\n\n")
        for master in masters:
            body = model_for(master, modules)
            directions[master] = output_pins(body)
            if master not in project_names:
                handle.write(body + "\n\n")
    return directions


# Chain tracing

def build_drivers(netlist, directions):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        outputs = directions.get(master, set())
        for pin, bits in pins.items():
            if pin not in outputs:
                continue
            for bit in bits:
                net = netlist.resolve(bit)
                if net in drivers:
                    raise CheckError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def port_bits(netlist, port):
    direction, width = netlist.ports[port]
    if width is None:
        return [port]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{port}[{index}]" for index in range(low, high + step, step)]


def input_port_nets(netlist):
    nets = {}
    for port, (direction, _) in netlist.ports.items():
        if direction == "input":
            for bit in port_bits(netlist, port):
                nets[netlist.resolve(bit)] = bit
    return nets


def single_net(netlist, instance, pin):
    master, pins = netlist.instances[instance]
    bits = pins.get(pin)
    if not bits or len(bits) != 1:
        raise CheckError(f"{instance} ({master}) has no single net on {pin}")
    return netlist.resolve(bits[0])


def trace_chain(netlist, drivers, inputs, index):
    # Walk from the scan output back to the scan input through QN, SI, buffers and inverters
    net = netlist.resolve(f"scan_out[{index}]")
    flops = []
    inverting = 0
    buffers = 0
    visited = set()
    while True:
        if net in visited:
            raise CheckError(f"chain {index} loops at net {net}")
        visited.add(net)
        if net in inputs:
            if inputs[net] != f"scan_in[{index}]":
                raise CheckError(f"chain {index} starts at {inputs[net]}, not at scan_in[{index}]")
            break
        if net.startswith("const:"):
            raise CheckError(f"chain {index} ends at the constant {net[6:]}")
        if net not in drivers:
            raise CheckError(f"chain {index} reaches net {net}, which has no driver")
        instance, pin = drivers[net]
        master = netlist.instances[instance][0]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inverting ^= 1
            net = single_net(netlist, instance, "SI")
        elif PASS_THROUGH.match(master):
            buffers += 1
            net = single_net(netlist, instance, "A")
        elif INVERTER.match(master):
            buffers += 1
            inverting ^= 1
            net = single_net(netlist, instance, "A")
        else:
            raise CheckError(f"chain {index} passes through {instance} ({master}) pin {pin}")
    flops.reverse()
    return flops, inverting, buffers


def clock_port(netlist, drivers, inputs, instance):
    net = single_net(netlist, instance, "CLK")
    for _ in range(64):
        if net in inputs:
            return inputs[net]
        if net not in drivers:
            return None
        driver, pin = drivers[net]
        master = netlist.instances[driver][0]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            net = single_net(netlist, driver, "CLK")
        elif PASS_THROUGH.match(master) or INVERTER.match(master):
            net = single_net(netlist, driver, "A")
        else:
            return None
    return None


def trace(netlist, directions):
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "core_clk", "apb_clk"):
        if port not in netlist.ports:
            raise CheckError(f"the netlist has no port {port}")
    drivers = build_drivers(netlist, directions)
    inputs = input_port_nets(netlist)
    chains = []
    placed = {}
    for index in range(CHAINS):
        flops, inverting, buffers = trace_chain(netlist, drivers, inputs, index)
        if not flops:
            raise CheckError(f"chain {index} holds no scan flop")
        for flop in flops:
            if flop in placed:
                raise CheckError(f"{flop} stands in chains {placed[flop]} and {index}")
            placed[flop] = index
            if SYNCHRONIZER.search(flop):
                raise CheckError(f"synchronizer stage {flop} stands in chain {index}")
        clock = "apb_clk" if index == APB_CHAIN else "core_clk"
        wrong = [flop for flop in flops if clock_port(netlist, drivers, inputs, flop) != clock]
        if wrong:
            raise CheckError(f"chain {index} holds {len(wrong)} flops not clocked from {clock}, first {wrong[0]}")
        say(f"chain {index}: {len(flops)} flops, {buffers} buffers, {'inverting' if inverting else 'not inverting'}, "
            f"clock {clock}, first {flops[0]}, last {flops[-1]}")
        chains.append((len(flops), inverting))
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    off_chain = [name for name in scan_flops if name not in placed]
    if off_chain:
        raise CheckError(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    plain_flops = [name for name, (master, _) in netlist.instances.items()
                   if PLAIN_FLOP.match(master) and not SYNCHRONIZER.search(name)]
    if plain_flops:
        raise CheckError(f"{len(plain_flops)} flops other than synchronizer stages have no scan input, first {plain_flops[0]}")
    say(f"{len(placed)} scan flops in {CHAINS} chains, every scan flop on a chain, every other flop a synchronizer stage")
    return chains


# Simulation

def simulator_command():
    command = os.environ.get("SIM_CHECKS", os.path.join(ROOT, "tools", "sim_checks.sh"))
    for candidate in (command, os.path.join(ROOT, command)):
        if os.path.isfile(candidate):
            return os.path.abspath(candidate)
    if shutil.which(command) is None:
        raise CheckError(f"no simulator runner at {command}")
    return command


def project_models():
    folder = os.path.join(ROOT, "tb", "models")
    if not os.path.isdir(folder):
        raise CheckError(f"no models in {folder}")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))


def write_macro_stubs(path):
    # Stub the memories, because their models check functional use and shift
    # mode drives their pins with chain data
    with open(path, "w") as handle:
        handle.write("// Memory stubs for the scan simulation, written by scripts/scan_shift.py\n\n")
        for model in project_models():
            modules, _ = read_blocks(model)
            for name, body in modules.items():
                if VT_SUFFIX.match(name):
                    continue
                header = re.match(r"\s*module\b.*?\);", body, flags=re.S)
                if not header:
                    raise CheckError(f"no port list in the model of {name}")
                handle.write(header.group(0) + "\nendmodule\n\n")


def simulate(netlist_path, models, work, chains):
    chain_file = os.path.join(work, "chains.hex")
    with open(chain_file, "w") as handle:
        for length, _ in chains:
            handle.write(f"{length:08x}\n")
        for _, inverting in chains:
            handle.write(f"{inverting:08x}\n")
    stubs = os.path.join(work, "macro_stubs.v")
    write_macro_stubs(stubs)
    cells = [model for model in project_models() if any(VT_SUFFIX.match(name) for name in read_blocks(model)[0])]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in [models, stubs] + cells + [os.path.abspath(netlist_path), os.path.join(ROOT, "tb", "scan_shift_tb.sv")]:
            handle.write(path + "\n")
    longest = max(length for length, _ in chains)
    cycles = 2 * longest + 8 + RANDOM_BITS
    log = os.path.join(work, "simulation.log")
    say(f"simulating {cycles} shift cycles, log in {os.path.relpath(log, ROOT)}")
    arguments = [simulator_command(), file_list, "scan_shift_tb",
                 f"+chains={chain_file}", f"+flush_bits={longest + 4}", f"+random_bits={RANDOM_BITS}"]
    with open(log, "w") as handle:
        process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan:") or line.startswith("SCAN SHIFT") or "rror" in line:
                print(line.rstrip(), flush=True)
        status = process.wait()
    with open(log) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("SCAN SHIFT ")]
    if status != 0:
        raise CheckError(f"the simulation exited with {status}{': ' + verdicts[-1] if verdicts else ''}")
    if verdicts != ["SCAN SHIFT PASS"]:
        raise CheckError(f"the simulation gave no single SCAN SHIFT PASS line ({verdicts or 'none'})")


def check(netlist_path, work, simulate_chains=True):
    start = time.time()
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    say(f"reading {netlist_path}")
    netlist = parse_netlist(netlist_path)
    say(f"{len(netlist.instances)} instances")
    models = os.path.join(work, "cell_models.v")
    directions = write_models(netlist, project_models(), models)
    chains = trace(netlist, directions)
    if simulate_chains:
        simulate(netlist_path, models, work, chains)
    say(f"done in {time.time() - start:.0f} s")


def run(netlist_path, work):
    try:
        check(netlist_path, work)
    except (CheckError, OSError) as error:
        print(f"scan: {error}", flush=True)
        print("SCAN SHIFT FAIL", flush=True)
        return 1
    print("SCAN SHIFT PASS", flush=True)
    return 0


# Self-test on small netlists with known faults

def self_test(work):
    cases = [
        ("good.v", 0),
        ("enable_low.v", 1),
        ("cut_chain.v", 1),
        ("mixed_clocks.v", 1),
    ]
    failures = 0
    for name, expected in cases:
        path = os.path.join(SELF_TEST_CASES, name)
        say(f"self-test case {name}, expected to {'fail' if expected else 'pass'}")
        status = run(path, os.path.join(work, os.path.splitext(name)[0]))
        if status != expected:
            say(f"self-test case {name} gave the wrong verdict")
            failures += 1
    if failures:
        print(f"SCAN SHIFT SELF-TEST FAIL ({failures} of {len(cases)} cases wrong)")
        return 1
    print(f"SCAN SHIFT SELF-TEST PASS ({len(cases)} cases)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a netlist.")
    parser.add_argument("netlist", nargs="?", help="netlist written from the layout database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/scan_shift")
    parser.add_argument("--write-models", metavar="FILE", help="only write the cell models that the netlist needs")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.work)
    if not arguments.netlist:
        parser.error("a netlist is needed")
    if arguments.write_models:
        try:
            write_models(parse_netlist(arguments.netlist), project_models(), arguments.write_models)
        except CheckError as error:
            print(f"scan: {error}")
            return 1
        return 0
    return run(arguments.netlist, arguments.work)


if __name__ == "__main__":
    sys.exit(main())
