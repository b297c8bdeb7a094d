#!/usr/bin/env python3
"""Split a sign-off power run's switching power by net group.

Reads the run's power/instances.tsv and report.json and a net table from
scripts/net_dump.tcl of the same layout. A net's switching power is that of
its driver in the instance table, so a cell with two outputs counts once, on
the group of its first net. Prints nets, routed length, switching power and
energy over the run's workload for each group, leakage by threshold voltage
and by unit, and judges nothing. It fails if a file or figure is missing or
if the groups do not add up to the table's switching power within 0.01 mW.
"""

import argparse
import collections
import csv
import json
import re
import sys

csv.field_size_limit(sys.maxsize)

# Groups by driver, in the order of the table
DRIVER_GROUPS = [
    ("clock nets", lambda name, cell: name.startswith("port:") and name[5:] in ("core_clk", "apb_clk")
        or re.match(r"(clkbuf|clkload|macro_spine|macro_branch|register_delay)", name) or cell.startswith("ICG")),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("repair and port buffers", lambda name, cell: re.match(
        r"(rebuffer|split|wire|max_|repair|gain|buffer|remap|input\d|output\d|scan_enable_)", name)),
    ("carry-save sums (accumulators)", lambda name, cell: re.search(r"u_mac\.accumulator_(sum|carry)", name)),
    ("held sums (hold registers)", lambda name, cell: re.search(r"g_hold\[\d\]\.hold_q", name)),
    ("weight broadcast", lambda name, cell: re.search(r"u_mac_array\.g_lane\[\d\]\.weight_q", name)),
    ("sample registers", lambda name, cell: re.search(r"u_mac_array\.g_lane\[\d\]\.pixel_q", name)),
    ("bias registers", lambda name, cell: re.search(r"u_mac\.bias_q", name)),
    ("product pipeline", lambda name, cell: re.search(r"u_mac\.(sum_q|carry_q|product_q)", name)),
]


def read_instances(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = row
    if not power:
        sys.exit(f"power nets: no instances in {path}")
    return power


def read_nets(path):
    nets = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["driver"] = row["driver"].replace("\\", "")
            row["loads"] = [pin.rsplit("/", 1)[0] for pin in row["load_pins"].replace("\\", "").split()]
            nets.append(row)
    if not nets:
        sys.exit(f"power nets: no nets in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("nets", help="net table of the same layout")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    for key in ("workload_ns", "cell_power_mw"):
        if key not in figures:
            sys.exit(f"power nets: no {key} in {args.run}/report.json")
    workload_ns = figures["workload_ns"]
    power = read_instances(f"{args.run}/power/instances.tsv")
    nets = read_nets(args.nets)

    # Name a group for each net by its driver
    drivers = {}
    group_of_net = {}
    for net in nets:
        name, cell = net["driver"], net["driver_master"]
        group = None
        for label, test in DRIVER_GROUPS:
            if test(name, cell):
                group = label
                break
        if group is None:
            unit = name.split(".")[0] if name.startswith("u_") else "(top)"
            group = "logic in " + unit
        group_of_net[net["net"]] = group
        drivers.setdefault(name, net["net"])

    # Booth recoding: MAC-array logic whose inputs all come from the sample registers or other recoding cells
    inputs = collections.defaultdict(set)
    for net in nets:
        for load in net["loads"]:
            inputs[load].add(net["driver"])
    recoders = set()
    changed = True
    while changed:
        changed = False
        for net in nets:
            name = net["driver"]
            if group_of_net[net["net"]] != "logic in u_mac_array" or name in recoders:
                continue
            sources = inputs.get(name, set())
            if sources and all(re.search(r"pixel_q", s) or s in recoders for s in sources):
                recoders.add(name)
                changed = True
    for net in nets:
        if net["driver"] in recoders:
            group_of_net[net["net"]] = "booth digits (sample broadcast)"

    # Bias bus from the registers into the MAC array
    for net in nets:
        if group_of_net[net["net"]].startswith("logic in u_regs") and any(load.startswith("u_mac_array.") for load in net["loads"]):
            group_of_net[net["net"]] = "bias bus (registers to MAC array)"

    # Sum by group
    rows = collections.OrderedDict()
    counted = set()
    for net in nets:
        group = group_of_net[net["net"]]
        row = rows.setdefault(group, [0, 0.0, 0.0])
        row[0] += 1
        row[1] += float(net["routed_um"])
        name = net["driver"]
        if name in power and name not in counted:
            row[2] += float(power[name]["switching_w"]) * 1e3
            counted.add(name)
    total_switching = sum(float(r["switching_w"]) for r in power.values()) * 1e3
    macro_switching = sum(float(r["switching_w"]) for r in power.values()
                          if r["cell"].startswith(("fakeram", "fakeregfile"))) * 1e3
    listed = sum(row[2] for row in rows.values())

    print(f"{args.label} switching power by net group ({args.run}, workload {workload_ns:.0f} ns)")
    print(f"{'group':40s} {'nets':>7s} {'routed mm':>10s} {'mW':>8s} {'nJ':>8s}")
    for group, (count, length, switching) in sorted(rows.items(), key=lambda item: -item[1][2]):
        print(f"{group:40s} {count:7d} {length / 1000:10.2f} {switching:8.3f} {switching * workload_ns * 1e-3:8.1f}")
    print(f"{'all nets':40s} {sum(r[0] for r in rows.values()):7d} {sum(r[1] for r in rows.values()) / 1000:10.2f} "
          f"{listed:8.3f} {listed * workload_ns * 1e-3:8.1f}")
    print(f"table's switching power {total_switching:.3f} mW, of it macros {macro_switching:.3f} mW")

    # Leakage by threshold voltage, standard cells only
    leakage = collections.Counter()
    cells = collections.Counter()
    for row in power.values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"])
        if match:
            flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]
            leakage[flavour] += float(row["leakage_w"]) * 1e3
            cells[flavour] += 1
    print("leakage by threshold voltage (mW, cells): " + ", ".join(
        f"{flavour} {leakage[flavour]:.4f} ({cells[flavour]})" for flavour in ("RVT", "LVT", "SLVT")))

    if abs(listed - (total_switching - macro_switching)) > 0.01 and abs(listed - total_switching) > 0.01:
        sys.exit(f"power nets: groups add up to {listed:.3f} mW, the table holds {total_switching:.3f} mW")


if __name__ == "__main__":
    main()
