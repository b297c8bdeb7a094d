#!/usr/bin/env python3
# Port timing comparison

import argparse
import csv
import math
import re
import sys

INTERFACES = [
    ("input stream", r"s_axis_"),
    ("output stream", r"m_axis_"),
    ("APB", r"apb_p"),
    ("scan", r"scan_(in|out)\b"),
    ("resets", r"\w+_rst_n$"),
    ("test", r"(test_mode|scan_en)$"),
]
CHECKS = ("setup", "hold")


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    raise ValueError(f"port {port} belongs to no interface")


def read_timing(path):
    """Return {(port, check): (direction, slack or inf, path)}."""
    rows = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            slack = math.inf if row["slack_ps"] == "INF" else float(row["slack_ps"])
            rows[(row["port"], row["check"])] = (row["direction"], slack, row["path"])
    if not rows:
        raise ValueError(f"{path} has no port")
    return rows


def text(value):
    return "untimed" if value == math.inf else f"{value:.3f}"


def compare(mode, corner, reference, other, labels, tolerance, loose):
    """Compare one pair; return the report lines and the faults."""
    lines, faults = [], []
    if set(reference) != set(other):
        missing = sorted(set(reference) ^ set(other))
        return lines, [f"{mode} {corner}: ports not in both: {' '.join(f'{port} {check}' for port, check in missing[:10])}"]

    # Worst slack of each group
    groups = {}
    for (port, check), (direction, slack, _) in reference.items():
        key = (interface(port), "in" if direction == "input" else "out", check)
        worst = groups.setdefault(key, [math.inf, math.inf])
        worst[0] = min(worst[0], slack)
        worst[1] = min(worst[1], other[(port, check)][1])
    for (name, direction, check), (first, second) in sorted(groups.items()):
        group = f"{name} {direction}"
        if first == math.inf and second == math.inf:
            verdict = "untimed in both"
            if check == "setup" and name != "test":
                faults.append(f"{mode} {corner} {group} {check}: untimed")
                verdict = "FAIL, untimed"
        elif math.inf in (first, second):
            verdict = f"timed in the {labels[0] if second == math.inf else labels[1]} only"
            if name not in loose:
                faults.append(f"{mode} {corner} {group} {check}: {verdict}")
                verdict = "FAIL, " + verdict
        else:
            difference = second - first
            verdict = f"{difference:+.3f}"
            if abs(difference) > tolerance and name not in loose:
                faults.append(f"{mode} {corner} {group} {check}: {labels[1]} {second:.3f} against {labels[0]} {first:.3f}")
                verdict += " FAIL"
        lines.append(f"{mode:6} {corner:3} {group:18} {check:6} {text(first):>10} {text(second):>10}  {verdict}")

    # Largest difference at a single port
    differences = sorted(((other[key][1] - slack, key[0], key[1], path)
                          for key, (_, slack, path) in reference.items() if math.inf not in (slack, other[key][1])),
                         key=lambda item: -abs(item[0]))
    largest = [("largest at a port", differences)]
    if loose:
        largest.append((f"largest outside {', '.join(sorted(loose))}",
                        [item for item in differences if interface(item[1]) not in loose]))
    for label, items in largest:
        if items:
            difference, port, check, path = items[0]
            lines.append(f"{mode:6} {corner:3} {label}: {difference:+.3f} ps, {port} {check} ({path})")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Compare the worst setup and hold slack of each port group.")
    parser.add_argument("--pair", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "REFERENCE", "OTHER"),
                        help="mode, corner and the two port timing tables")
    parser.add_argument("--labels", nargs=2, required=True, help="names of the reference and the other timing")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a group, in ps")
    parser.add_argument("--loose", nargs="*", default=[], help="interfaces whose differences are reported only")
    parser.add_argument("--title", required=True, help="first line of the report")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    report = [args.title, "",
              f"{'mode':6} {'cor':3} {'group':18} {'check':6} {args.labels[0]:>10} {args.labels[1]:>10}  difference (ps)"]
    faults = []
    for mode, corner, reference, other in args.pair:
        print(f"compare: {mode} {corner}, {reference} against {other}")
        lines, found = compare(mode, corner, read_timing(reference), read_timing(other), args.labels,
                               args.tolerance, set(args.loose))
        report += lines
        faults += found
    report.append("")
    report += [f"fault: {fault}" for fault in faults]
    verdict = (f"FAIL: {len(faults)} groups differ by more than {args.tolerance} ps or are untimed" if faults else
               f"PASS: every group within {args.tolerance} ps")
    report.append(verdict)
    with open(args.out, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report[2:]))
    print(f"compare: wrote {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
