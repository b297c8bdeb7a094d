#!/usr/bin/env python3
"""Count a layout's hold buffers by the class of the path they pad.

Reads net tables from scripts/net_dump.tcl. A hold buffer is a cell whose
name starts with 'hold'. Each is followed forward through buffers to the pins
that it delays and back through buffers to the cell that drives the chain,
and takes the first class that fits, in the order of the table. Counts only,
and fails if a table is missing or holds no hold buffer's net.
"""

import argparse
import collections
import csv
import re
import sys

csv.field_size_limit(sys.maxsize)

BUFFER_MASTER = re.compile(r"^(BUF|HB\d|CKINV|INV)")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
MACRO_MASTER = re.compile(r"^fake(ram|regfile)")
PORT_GROUPS = [
    ("input stream", re.compile(r"^s_axis_t")),
    ("m_axis_tready", re.compile(r"^m_axis_tready$")),
    ("APB", re.compile(r"^apb_p")),
    ("scan inputs", re.compile(r"^scan_in")),
]


def read_table(path):
    drivers = {}
    masters = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            driver = row["driver"].replace("\\", "")
            masters[driver] = row["driver_master"]
            loads = row["load_pins"].replace("\\", "").split()
            drivers[row["net"]] = driver
            for pin in loads:
                instance, _, name = pin.rpartition("/")
                if pin.startswith("port:"):
                    instance, name = pin, ""
                inputs[instance].append(driver)
                outputs[driver].append((instance, name))
    return masters, inputs, outputs


def classify(buffer, masters, inputs, outputs):
    # Follow the chain forward to the pins it delays
    ends = []
    stack = [buffer]
    seen = set()
    while stack:
        cell = stack.pop()
        for instance, pin in outputs.get(cell, []):
            if instance in seen:
                continue
            seen.add(instance)
            if BUFFER_MASTER.match(masters.get(instance, "")) and not instance.startswith("port:"):
                stack.append(instance)
            else:
                ends.append((instance, pin))

    # Follow it back to the cell that drives it, and a few levels of logic beyond
    source = buffer
    while True:
        drivers = inputs.get(source, [])
        if len(drivers) != 1:
            break
        source = drivers[0]
        if not BUFFER_MASTER.match(masters.get(source, "")) or source.startswith("port:"):
            break
    cone = {source}
    frontier = [source]
    for _ in range(4):
        frontier = [d for cell in frontier
                    if not REGISTER_MASTER.match(masters.get(cell, "")) and not MACRO_MASTER.match(masters.get(cell, ""))
                    and not cell.startswith("port:")
                    for d in inputs.get(cell, [])]
        cone.update(frontier)

    ports = [cell[5:] for cell in cone if cell.startswith("port:")]
    for label, pattern in PORT_GROUPS:
        if any(pattern.match(port) for port in ports):
            return "from ports: " + label
    if ports:
        return "from ports: other"
    if MACRO_MASTER.match(masters.get(source, "")):
        return "macro outputs"
    if any(MACRO_MASTER.match(masters.get(instance, "")) for instance, _ in ends):
        return "macro inputs"
    if any(pin == "SI" for _, pin in ends):
        return "scan links"
    if any(pin in ("ENA", "SE") and masters.get(instance, "").startswith("ICG") for instance, pin in ends):
        return "clock gate enables"
    units = collections.Counter(instance.split(".")[0] if instance.startswith("u_") else "(top)" for instance, _ in ends)
    unit = units.most_common(1)[0][0] if units else "(none)"
    return "registers in " + unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=net table")
    args = parser.parse_args()

    counts = {}
    for item in args.tables:
        label, _, path = item.partition("=")
        masters, inputs, outputs = read_table(path)
        buffers = [cell for cell in masters if cell.startswith("hold")]
        if not buffers:
            sys.exit(f"hold buffer classes: no hold buffer drives a net in {path}")
        counts[label] = collections.Counter(classify(cell, masters, inputs, outputs) for cell in buffers)
        print(f"hold buffer classes: {label}: {len(buffers)} hold buffers in {path}")

    classes = sorted({name for counter in counts.values() for name in counter},
                     key=lambda name: -max(counter[name] for counter in counts.values()))
    labels = list(counts)
    width = max(10, max(len(label) for label in labels) + 2)
    print(f"{'class':36s}" + "".join(f"{label:>{width}s}" for label in labels))
    for name in classes:
        print(f"{name:36s}" + "".join(f"{counts[label][name]:{width}d}" for label in labels))
    print(f"{'all':36s}" + "".join(f"{sum(counts[label].values()):{width}d}" for label in labels))


if __name__ == "__main__":
    main()
