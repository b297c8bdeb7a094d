#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(lines, path):
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"splice: FAIL, {path} has no NETS section")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            sys.exit(f"splice: FAIL, unparsed line {index + 1} of {path}: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        name = lines[first].split()[1]
        entries[name] = (first, index)
        order.append(name)
    return start, end, entries, order


def supply_pins_last(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END PINS"))
    signal, supply = [], []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        (supply if "+ SPECIAL" in lines[first] else signal).extend(lines[first:index])
    return lines[:start + 1] + signal + supply + lines[end:]


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1]])
    head = text.split(" + ", 1)[0]
    return sorted(CONNECTION.findall(head))


def main():
    parser = argparse.ArgumentParser(description="Replace the entries of some nets in a DEF with a routed DEF's")
    parser.add_argument("--base", required=True, help="DEF that keeps every other net")
    parser.add_argument("--routed", required=True, help="DEF in which the nets were routed")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply-pins-last", action="store_true",
                        help="list the supply pins after the signal pins, in the order of a database that added them last")
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [name for name in open(args.nets).read().split() if name]
    if not names:
        sys.exit("splice: FAIL, the net list is empty")
    start, end, base_entries, order = net_entries(base, args.base)
    _, _, routed_entries, _ = net_entries(routed, args.routed)

    # Check that both DEFs give each net the same pins
    for name in names:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"splice: FAIL, net {name} is missing from a DEF")
        if connections(base, base_entries[name]) != connections(routed, routed_entries[name]):
            sys.exit(f"splice: FAIL, net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in " ".join(routed[slice(*routed_entries[name])]):
            sys.exit(f"splice: FAIL, net {name} has no wiring in the routed DEF")

    # Write the base with the routed entries in place
    wanted = set(names)
    out = base[:start + 1]
    for name in order:
        source, span = (routed, routed_entries[name]) if name in wanted else (base, base_entries[name])
        out.extend(source[span[0]:span[1]])
    out.extend(base[end:])
    if args.supply_pins_last:
        out = supply_pins_last(out)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(names)} nets from {args.routed} into {args.out}")


if __name__ == "__main__":
    main()
