# Ports of a netlist module

import re


def module_ports(netlist, module):
    """Return (name, direction, width) for each port of module, in netlist order."""
    with open(netlist) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{netlist} has no module {module}")
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            declared[name.strip()] = (direction, width, int(lsb) if msb else 0)
    missing = [name for name in order if name not in declared]
    if missing:
        raise ValueError(f"{netlist}: ports without a declaration: {' '.join(missing)}")
    return [(name, *declared[name]) for name in order]


def port_bits(ports):
    """Return {bit name: direction}, with bus bits as name[index]."""
    bits = {}
    for name, direction, width, lsb in ports:
        if width:
            for index in range(lsb, lsb + width):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits
