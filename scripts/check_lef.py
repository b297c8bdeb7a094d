#!/usr/bin/env python3
# LEF abstract check

import argparse
import re
import sys

from netlist_ports import module_ports, port_bits


def read_lef(path, macro):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^\s*MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^\s*END\s+" + re.escape(macro) + r"\s*$",
                      text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin, re.M)),
            "shapes": len(re.findall(r"^\s*RECT\s", pin, re.M)),
        }
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def read_die(path):
    with open(path) as file:
        head = file.read(1 << 20)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", head, re.M)
    if not units or not die:
        raise ValueError(f"{path} has no UNITS or DIEAREA in its head")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / int(units.group(1)), (y1 - y0) / int(units.group(1))


def main():
    parser = argparse.ArgumentParser(description="Check the pins, supply pins and size of a block's LEF abstract.")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--netlist", required=True, help="block netlist whose ports the abstract must have")
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF, for the die")
    parser.add_argument("--macro", required=True, help="name of the block")
    parser.add_argument("--power", required=True, help="power pin")
    parser.add_argument("--ground", required=True, help="ground pin")
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
    args = parser.parse_args()

    faults = []
    size, pins = read_lef(args.lef, args.macro)
    print(f"check_lef: {args.lef}, {len(pins)} pins")

    # Size against the die
    width, height = read_die(args.def_file)
    if size is None:
        faults.append("no SIZE")
    elif abs(size[0] - width) > 5e-4 or abs(size[1] - height) > 5e-4:
        faults.append(f"SIZE {size[0]} BY {size[1]}, die {width:.3f} x {height:.3f} um")
    else:
        print(f"check_lef: SIZE {size[0]:.3f} BY {size[1]:.3f} equals the die")

    # Signal pins against the netlist's ports
    expected = port_bits(module_ports(args.netlist, args.macro))
    for name, direction in expected.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no pin {name}")
        elif pin["use"] != "SIGNAL" or pin["direction"] != direction.upper() or not pin["shapes"]:
            faults.append(f"pin {name}: USE {pin['use']}, DIRECTION {pin['direction']}, {pin['shapes']} shapes; "
                          f"the netlist has a signal {direction}")
    supplies = {args.power: "POWER", args.ground: "GROUND"}
    for name in sorted(set(pins) - set(expected) - set(supplies)):
        faults.append(f"pin {name} is not a port of the netlist")
    print(f"check_lef: {sum(1 for name in expected if name in pins)} of {len(expected)} signal ports have a pin")

    # Supply pins on their layer
    for name, use in supplies.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
        elif pin["use"] != use or pin["layers"] != {args.supply_layer} or not pin["shapes"]:
            faults.append(f"pin {name}: USE {pin['use']} on {' '.join(sorted(pin['layers'])) or 'no layer'}, "
                          f"expected USE {use} on {args.supply_layer}")
        else:
            print(f"check_lef: {name} is USE {use} with {pin['shapes']} shapes on {args.supply_layer}")

    for fault in faults:
        print(f"check_lef: {fault}")
    if faults:
        print(f"LEF CHECK FAIL: {len(faults)} faults")
        return 1
    print("LEF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
