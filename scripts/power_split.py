#!/usr/bin/env python3
"""Split the standard-cell power of a sign-off power run by role and by unit.

Reads the run's report.json, its instance table (power/instances.tsv) and
the netlist that it timed (layout/final.v). The macros and the cells without
power (taps, fill) are left out. The standard-cell power of the report is
power_mw - macro_power_mw - pad_power_mw; each of its groups (clock,
sequential, combinational) already holds its cells' leakage, so leakage is
shown as a column of the roles and never added to the groups.

A cell's role comes from its master or from the name that the flow gave it.
Its unit is the first part of its hierarchical name; a cell that the flow
added (clock tree, hold, repair and port buffers) has none and takes the
unit that most of the cells it drives belong to, through other such cells.

The script sums and prints; it judges nothing. It fails if the table's
standard-cell sum differs from the report's figure by more than 0.01 mW, or
if a file or a figure is missing.
"""

import argparse
import collections
import csv
import json
import re
import sys

MACRO_PREFIXES = ("fakeram", "fakeregfile")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}

# Roles in the order of the tables, each with the test that gives it
ROLES = [
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("clock tree buffers", lambda name, cell: re.match(r"(clkbuf|clkload|macro_spine|macro_branch)", name)),
    ("root delays", lambda name, cell: name.startswith("register_delay")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("registers", lambda name, cell: re.match(r"(SDF|DFF|DHL|DLL)", cell)),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("repair and port buffers", lambda name, cell: re.match(
        r"(rebuffer|split|wire|max_|repair|gain|buffer|remap|input\d|output\d|scan_enable_)", name)),
    ("logic", lambda name, cell: True),
]
ROLE_NAMES = [role for role, _ in ROLES]
COLUMNS = ("internal", "switching", "leakage", "total")


def role_of(name, cell):
    for role, test in ROLES:
        if test(name, cell):
            return role
    raise AssertionError(name)


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0]
    return None


def read_netlist(path):
    """Each instance's nets by pin, from a flat structural netlist."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            connections[pin] = net.strip().lstrip("\\")
        pins[name] = connections
    if not pins:
        sys.exit(f"power split: no instances read from {path}")
    return pins


def attribute_units(names, pins):
    """Unit of each cell, cells without one taking their loads' majority."""
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    units = {}
    for name in names:
        units[name] = unit_of_name(name)
    for name in names:
        if units[name] is not None:
            continue
        seen = {name}
        frontier = [name]
        votes = collections.Counter()
        while frontier and len(seen) < 20000:
            following = []
            for cell in frontier:
                for pin, net in pins.get(cell, {}).items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of_name(load)
                        if unit is not None:
                            votes[unit] += 1
                        else:
                            following.append(load)
            if votes:
                break
            frontier = following
        units[name] = votes.most_common(1)[0][0] if votes else "(ports)"
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="folder of a sign-off run with the power check")
    parser.add_argument("--title", default="", help="heading of the printout")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
        figures = report["figures"]
        cell_power = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
        groups = {group: figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational")}
        rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power split: cannot read the run in {args.run}: {error}")
    pins = read_netlist(f"{args.run}/layout/final.v")

    cells = {}
    for row in rows:
        name = row["instance"]
        cell = row["cell"]
        if cell.startswith(MACRO_PREFIXES):
            continue
        values = [float(row[f"{column}_w"]) * 1e3 for column in COLUMNS]
        if values[3] == 0.0 and re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            continue
        cells[name] = (cell, values)
    units = attribute_units(list(cells), pins)

    by_role = collections.defaultdict(lambda: [0.0] * 4)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name, (cell, values) in cells.items():
        role = role_of(name, cell)
        counts[role] += 1
        for index, value in enumerate(values):
            by_role[role][index] += value
        by_unit[units[name]][role] += values[3]

    table_sum = sum(values[3] for values in by_role.values())
    print(args.title or f"Standard-cell power of {args.run}")
    print(f"power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"pad_power_mw {figures['pad_power_mw']:.3f}: standard cells {cell_power:.3f} mW")
    print("groups: " + ", ".join(f"{group} {value:.3f}" for group, value in groups.items())
          + f" (sum {sum(groups.values()):.3f}); leakage_power_mw {figures['leakage_power_mw']:.3f} holds the macros' too")
    print()
    print(f"{'role':26s} {'cells':>7s} " + " ".join(f"{column:>10s}" for column in COLUMNS))
    for role in ROLE_NAMES:
        values = by_role[role]
        print(f"{role:26s} {counts[role]:7d} " + " ".join(f"{value:10.3f}" for value in values))
    totals = [sum(by_role[role][index] for role in ROLE_NAMES) for index in range(4)]
    print(f"{'standard cells':26s} {sum(counts.values()):7d} " + " ".join(f"{value:10.3f}" for value in totals))
    print()
    short = ["spare", "clock", "root", "gates", "registers", "hold", "repair", "logic"]
    print(f"{'unit (mW)':14s} " + " ".join(f"{name:>9s}" for name in short) + f" {'total':>9s}")
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        values = [by_unit[unit][role] for role in ROLE_NAMES]
        print(f"{unit:14s} " + " ".join(f"{value:9.3f}" for value in values) + f" {sum(values):9.3f}")
    if abs(table_sum - cell_power) > 0.01:
        sys.exit(f"power split: the table sums to {table_sum:.3f} mW, the report's standard cells to {cell_power:.3f} mW")
    print(f"\nthe table's {table_sum:.3f} mW equals the report's standard-cell power within 0.01 mW")


if __name__ == "__main__":
    main()
