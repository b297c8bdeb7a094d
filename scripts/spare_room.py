#!/usr/bin/env python3
# Spare-group routing room

import argparse
import bisect
import math
import os
import re
import sys
import time
from collections import Counter

CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
GROUP_CELL = re.compile(r"^(spare_r\d+_c\d+)_([a-z0-9]+)_(\d+)$")
DATAPATH_FUNCTION = "or3"
NEAR_COUNT = 2
SWAPPED_ORIENTS = ("E", "W", "FE", "FW")
PLACED_STATUSES = ("PLACED", "FIXED", "COVER")
WIRING_STATUSES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_PATH_OPTIONS = ("SHAPE", "STYLE", "MASK")

START = time.time()


class RoomError(Exception):
    pass


def progress(text):
    print(f"spare-room: [{time.time() - START:5.1f} s] {text}", flush=True)


# Kit files

def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    raise SystemExit("spare-room: set PLATFORM_DIR or FLOW_HOME to find the kit")


def read_cell_sizes(platform):
    sizes = {}
    for name in CELL_LEFS:
        path = os.path.join(platform, "lef", name)
        if not os.path.isfile(path):
            raise RoomError(f"missing cell LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    if len(words) < 4 or words[2] != "BY":
                        raise RoomError(f"unparsed SIZE of {macro} in {path}: {line.strip()}")
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    progress(f"{len(sizes)} cell sizes from {len(CELL_LEFS)} LEFs under {platform}")
    return sizes


def read_directions(platform):
    path = os.path.join(platform, "lef", TECH_LEF)
    if not os.path.isfile(path):
        raise RoomError(f"missing tech LEF {path}")
    directions = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer is not None:
                directions[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return directions


# DEF reading

def statements(handle, first_words):
    # Yield tokens up to each semicolon
    tokens = list(first_words)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise RoomError("DEF ended inside a section")


def number(text):
    try:
        return int(text)
    except ValueError:
        return float(text)


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = {}
        self.components = {}


def read_header_and_components(handle, sizes, layout):
    # Read up to the first wiring section
    for line in handle:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            layout.units = number(words[3])
        elif head == "DIEAREA":
            values = [number(word) for word in words if word not in ("DIEAREA", "(", ")", ";")]
            if len(values) != 4:
                raise RoomError(f"unparsed DIEAREA: {line.strip()}")
            layout.die = (min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3]))
        elif head == "TRACKS":
            read_tracks(words, layout)
        elif head == "COMPONENTS":
            read_components(handle, layout)
        elif head in ("SPECIALNETS", "NETS"):
            if not layout.components:
                raise RoomError(f"{head} comes before COMPONENTS")
            return head
    raise RoomError("DEF has no wiring section")


def read_tracks(words, layout):
    # Parse one TRACKS statement
    if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
        raise RoomError(f"unparsed TRACKS: {' '.join(words)}")
    axis = words[1]
    start, count, step = number(words[2]), int(words[4]), number(words[6])
    for layer in words[8:]:
        if layer == ";":
            break
        positions = layout.tracks.setdefault((layer, axis), set())
        positions.update(start + index * step for index in range(count))


def read_components(handle, layout):
    for tokens in statements(handle, []):
        if not tokens or tokens[0] != "-":
            raise RoomError(f"unparsed component: {' '.join(tokens[:8])}")
        name, macro = tokens[1], tokens[2]
        location = None
        for index, token in enumerate(tokens):
            if token in PLACED_STATUSES and index > 0 and tokens[index - 1] == "+":
                location = (number(tokens[index + 2]), number(tokens[index + 3]), tokens[index + 5])
                break
        layout.components[name] = (macro, location)
    progress(f"{len(layout.components)} components")


# Geometry

def cell_box(name, layout, sizes):
    macro, location = layout.components[name]
    if location is None:
        raise RoomError(f"component {name} is not placed")
    if macro not in sizes:
        raise RoomError(f"no SIZE for {macro} ({name}) in the cell LEFs")
    width, height = sizes[macro]
    x, y, orient = location
    if orient in SWAPPED_ORIENTS:
        width, height = height, width
    return (x, y, x + round(width * layout.units), y + round(height * layout.units))


def merge(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def clip_interval(low, high, window_low, window_high):
    return max(0, min(high, window_high) - max(low, window_low))


class Track:
    def __init__(self, layer, direction, layout):
        axis = "Y" if direction == "HORIZONTAL" else "X"
        key = (layer, axis)
        if key not in layout.tracks:
            raise RoomError(f"no TRACKS {axis} for {direction.lower()} layer {layer}")
        self.layer = layer
        self.horizontal = direction == "HORIZONTAL"
        self.positions = sorted(layout.tracks[key])
        if len(self.positions) < 2:
            raise RoomError(f"one track only on {layer}")
        self.pitch = (self.positions[-1] - self.positions[0]) / (len(self.positions) - 1)

    def count(self, low, high):
        # Count tracks in a half-open span
        return bisect.bisect_left(self.positions, high) - bisect.bisect_left(self.positions, low)


class Window:
    def __init__(self, group, box, layers):
        self.group = group
        self.box = box
        self.used = {layer: 0 for layer in layers}
        self.blocked = {layer: 0.0 for layer in layers}
        self.nets = {layer: set() for layer in layers}
        self.any_nets = set()

    def segment_length(self, x1, y1, x2, y2):
        xlo, ylo, xhi, yhi = self.box
        if y1 == y2:
            if not ylo <= y1 < yhi:
                return 0
            return clip_interval(min(x1, x2), max(x1, x2), xlo, xhi)
        if not xlo <= x1 < xhi:
            return 0
        return clip_interval(min(y1, y2), max(y1, y2), ylo, yhi)

    def touches(self, x, y):
        xlo, ylo, xhi, yhi = self.box
        return xlo <= x < xhi and ylo <= y < yhi

    def blocked_length(self, rectangle, track):
        # Blocked track length of one shape
        xlo, ylo, xhi, yhi = self.box
        left, bottom = max(rectangle[0], xlo), max(rectangle[1], ylo)
        right, top = min(rectangle[2], xhi), min(rectangle[3], yhi)
        if right <= left or top <= bottom:
            return 0.0
        if track.horizontal:
            along, cross_low, cross_high = right - left, bottom, top
        else:
            along, cross_low, cross_high = top - bottom, left, right
        covered = track.count(cross_low, cross_high)
        return along * max(covered, (cross_high - cross_low) / track.pitch)


# Wiring sections

class Tally:
    def __init__(self, windows, layers):
        self.windows = windows
        self.layers = set(layers)
        self.skipped = Counter()
        self.segments = 0
        self.union = merge([window.box for window in windows])

    def near(self, x1, y1, x2, y2):
        xlo, ylo, xhi, yhi = self.union
        return max(x1, x2) >= xlo and min(x1, x2) < xhi and max(y1, y2) >= ylo and min(y1, y2) < yhi


def read_point(tokens, index, previous):
    # Parse one point, * repeating the last
    if tokens[index] != "(":
        raise RoomError(f"expected a point at {' '.join(tokens[index:index + 6])}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise RoomError(f"unparsed point {' '.join(tokens[index:end + 1])}")
    x = previous[0] if values[0] == "*" else number(values[0])
    y = previous[1] if values[1] == "*" else number(values[1])
    if None in (x, y):
        raise RoomError("a * point without a previous point")
    return (x, y), end + 1


def signal_path(net, tokens, index, tally):
    # Walk one path of a regular net
    layer = tokens[index]
    index += 1
    previous = (None, None)
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            point, index = read_point(tokens, index, previous)
            if previous[0] is not None and layer in tally.layers:
                add_segment(net, layer, previous, point, tally)
            previous = point
        elif token in ("NEW", "+"):
            return index
        elif token == "RECT":
            tally.skipped["net RECT patch"] += 1
            index = tokens.index(")", index) + 1
        elif token == "MASK":
            tally.skipped["net MASK token"] += 1
            index += 2
        elif token == "VIRTUAL":
            tally.skipped["net VIRTUAL point"] += 1
            _, index = read_point(tokens, index + 1, previous)
            previous = (None, None)
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE"):
            tally.skipped[f"net {token}"] += 1
            index += 2
        elif token.isidentifier() or token[0].isalpha():
            tally.skipped["net via"] += 1
            index += 1
        else:
            raise RoomError(f"unparsed token {token} in net {net}")
    return index


def add_segment(net, layer, start, end, tally):
    x1, y1 = start
    x2, y2 = end
    if x1 != x2 and y1 != y2:
        raise RoomError(f"diagonal {layer} segment in net {net}: {start} {end}")
    tally.segments += 1
    if not tally.near(x1, y1, x2, y2):
        return
    for window in tally.windows:
        if x1 == x2 and y1 == y2:
            inside = window.touches(x1, y1)
            length = 0
        else:
            length = window.segment_length(x1, y1, x2, y2)
            inside = length > 0
        if inside:
            window.used[layer] += length
            window.nets[layer].add(net)
            window.any_nets.add(net)


def read_nets(handle, tally):
    nets = 0
    for tokens in statements(handle, []):
        if not tokens or tokens[0] != "-":
            raise RoomError(f"unparsed net: {' '.join(tokens[:8])}")
        net = tokens[1]
        nets += 1
        index = 2
        count = len(tokens)
        wiring = False
        while index < count:
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                wiring = keyword in WIRING_STATUSES
                index += 2
                if wiring:
                    index = signal_path(net, tokens, index, tally)
            elif token == "NEW" and wiring:
                index = signal_path(net, tokens, index + 1, tally)
            else:
                index += 1
        if nets % 10000 == 0:
            progress(f"{nets} nets read")
    progress(f"{nets} nets, {tally.segments} wire segments on {' '.join(sorted(tally.layers))}")
    return nets


def special_path(net, tokens, index, tally, tracks):
    # Walk one path of a special net
    layer, width = tokens[index], number(tokens[index + 1])
    index += 2
    count = len(tokens)
    while index < count and tokens[index] == "+" and tokens[index + 1] in SPECIAL_PATH_OPTIONS:
        index += 3
    previous = (None, None)
    while index < count:
        token = tokens[index]
        if token == "(":
            point, index = read_point(tokens, index, previous)
            if previous[0] is not None and layer in tally.layers:
                add_strap(net, layer, width, previous, point, tally, tracks)
            previous = point
        elif token in ("NEW", "+"):
            return index
        elif token == "DO":
            tally.skipped["special via array"] += 1
            index += 7
        elif token == "MASK":
            tally.skipped["special MASK token"] += 1
            index += 2
        elif token[0].isalpha():
            tally.skipped["special via"] += 1
            index += 1
        else:
            raise RoomError(f"unparsed token {token} in special net {net}")
    return index


def add_strap(net, layer, width, start, end, tally, tracks):
    x1, y1 = start
    x2, y2 = end
    if x1 != x2 and y1 != y2:
        raise RoomError(f"diagonal {layer} strap in special net {net}: {start} {end}")
    if width <= 0:
        raise RoomError(f"{layer} strap of width {width} in special net {net}")
    half = width / 2
    if y1 == y2:
        rectangle = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    else:
        rectangle = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    add_rectangle(layer, rectangle, tally, tracks)


def add_rectangle(layer, rectangle, tally, tracks):
    tally.segments += 1
    if not tally.near(rectangle[0], rectangle[1], rectangle[2], rectangle[3]):
        return
    for window in tally.windows:
        window.blocked[layer] += window.blocked_length(rectangle, tracks[layer])


def read_special_nets(handle, tally, tracks):
    nets = 0
    for tokens in statements(handle, []):
        if not tokens or tokens[0] != "-":
            raise RoomError(f"unparsed special net: {' '.join(tokens[:8])}")
        net = tokens[1]
        nets += 1
        index = 2
        count = len(tokens)
        wiring = False
        while index < count:
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                wiring = keyword in WIRING_STATUSES or keyword == "SHIELD"
                if keyword == "SHIELD":
                    index += 1
                index += 2
                if wiring:
                    index = special_path(net, tokens, index, tally, tracks)
                elif keyword == "RECT":
                    layer = tokens[index]
                    first, after = read_point(tokens, index + 1, (None, None))
                    second, index = read_point(tokens, after, first)
                    if layer in tally.layers:
                        add_rectangle(layer, (min(first[0], second[0]), min(first[1], second[1]),
                                              max(first[0], second[0]), max(first[1], second[1])),
                                      tally, tracks)
                elif keyword == "POLYGON" and tokens[index] in tally.layers:
                    raise RoomError(f"POLYGON on {tokens[index]} in special net {net}")
            elif token == "NEW" and wiring:
                index = special_path(net, tokens, index + 1, tally, tracks)
            else:
                index += 1
    progress(f"{nets} special nets read")


# Group choice

def find_groups(layout):
    groups = {}
    for name in layout.components:
        match = GROUP_CELL.match(name)
        if match:
            groups.setdefault(match.group(1), []).append((name, match.group(2)))
    if not groups:
        raise RoomError("no spare groups in the layout")
    return groups


def pick_near(unit, layout, sizes, centres):
    # Pick the groups nearest a unit's centroid
    prefix = unit + "."
    members = [name for name in layout.components if name.startswith(prefix)]
    if not members:
        raise RoomError(f"no components named {prefix}*")
    boxes = [cell_box(name, layout, sizes) for name in members]
    x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    ranked = sorted(centres, key=lambda group: math.hypot(centres[group][0] - x, centres[group][1] - y))
    progress(f"{unit}: {len(members)} cells, centroid ({x / layout.units:.2f}, {y / layout.units:.2f}) um")
    return ranked[:NEAR_COUNT]


# Report

def microns(value, layout):
    return value / layout.units


def print_table(windows, layers, tracks, layout):
    header = (f"{'group':<14} {'window (um)':<34} {'nets':>5} {'layer':<5} "
              f"{'capacity_um':>12} {'used_um':>10} {'blocked_um':>11} {'free_%':>7} {'layer_nets':>10}")
    print(header)
    print("-" * len(header))
    totals = {layer: [0.0, 0.0, 0.0] for layer in layers}
    for window in windows:
        xlo, ylo, xhi, yhi = window.box
        box = (f"({microns(xlo, layout):.2f},{microns(ylo, layout):.2f})-"
               f"({microns(xhi, layout):.2f},{microns(yhi, layout):.2f})")
        for position, layer in enumerate(layers):
            track = tracks[layer]
            if track.horizontal:
                capacity = track.count(ylo, yhi) * (xhi - xlo)
            else:
                capacity = track.count(xlo, xhi) * (yhi - ylo)
            if capacity <= 0:
                raise RoomError(f"no {layer} track crosses the window of {window.group}")
            used, blocked = window.used[layer], window.blocked[layer]
            free = 100.0 * (1 - (used + blocked) / capacity)
            for slot, value in enumerate((capacity, used, blocked)):
                totals[layer][slot] += value
            lead = (f"{window.group:<14} {box:<34} {len(window.any_nets):>5}" if position == 0
                    else f"{'':<14} {'':<34} {'':>5}")
            print(f"{lead} {layer:<5} {microns(capacity, layout):>12.1f} {microns(used, layout):>10.1f} "
                  f"{microns(blocked, layout):>11.1f} {free:>7.1f} {len(window.nets[layer]):>10}")
    print("-" * len(header))
    for layer in layers:
        capacity, used, blocked = totals[layer]
        free = 100.0 * (1 - (used + blocked) / capacity)
        print(f"{'total':<14} {f'{len(windows)} windows':<34} {'':>5} {layer:<5} "
              f"{microns(capacity, layout):>12.1f} {microns(used, layout):>10.1f} "
              f"{microns(blocked, layout):>11.1f} {free:>7.1f} {'':>10}")


def main():
    parser = argparse.ArgumentParser(description="Routing room around spare-cell groups")
    parser.add_argument("--def", dest="layout", required=True, help="finished layout DEF")
    parser.add_argument("--groups", nargs="+", default=[], help="spare groups, e.g. spare_r14_c1")
    parser.add_argument("--near", action="append", default=[],
                        help=f"add the {NEAR_COUNT} groups nearest this unit's cells")
    parser.add_argument("--window", type=float, default=10.0, help="margin around each group, um")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5"])
    arguments = parser.parse_args()

    # Check inputs
    if not os.path.isfile(arguments.layout):
        raise RoomError(f"missing DEF {arguments.layout}")
    platform = platform_dir()
    sizes = read_cell_sizes(platform)
    directions = read_directions(platform)
    for layer in arguments.layers:
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            raise RoomError(f"no routing direction for layer {layer} in {TECH_LEF}")

    layout = Layout()
    with open(arguments.layout) as handle:
        # Read header and placement
        section = read_header_and_components(handle, sizes, layout)
        if layout.units is None or layout.die is None:
            raise RoomError("DEF has no UNITS or DIEAREA before its wiring")
        tracks = {layer: Track(layer, directions[layer], layout) for layer in arguments.layers}
        for layer in arguments.layers:
            progress(f"{layer}: {directions[layer].lower()}, {len(tracks[layer].positions)} tracks, "
                     f"mean pitch {microns(tracks[layer].pitch, layout) * 1000:.1f} nm")

        # Choose groups
        groups = find_groups(layout)
        centres = {}
        boxes = {}
        for group, members in groups.items():
            boxes[group] = merge([cell_box(name, layout, sizes) for name, _ in members])
            box = boxes[group]
            centres[group] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        progress(f"{len(groups)} spare groups, {sum(len(members) for members in groups.values())} cells")
        chosen = list(arguments.groups)
        if not chosen:
            chosen = sorted(group for group, members in groups.items()
                            if any(function == DATAPATH_FUNCTION for _, function in members))
            progress(f"{len(chosen)} groups with an {DATAPATH_FUNCTION.upper()} cell")
        for unit in arguments.near:
            nearest = pick_near(unit, layout, sizes, centres)
            progress(f"nearest {unit}: {' '.join(nearest)}")
            chosen.extend(group for group in nearest if group not in chosen)
        missing = [group for group in chosen if group not in groups]
        if missing:
            raise RoomError(f"no such spare group: {' '.join(missing)}")
        if not chosen:
            raise RoomError("no groups chosen")

        # Grow windows
        margin = round(arguments.window * layout.units)
        windows = []
        for group in chosen:
            xlo, ylo, xhi, yhi = boxes[group]
            die = layout.die
            box = (max(xlo - margin, die[0]), max(ylo - margin, die[1]),
                   min(xhi + margin, die[2]), min(yhi + margin, die[3]))
            if box != (xlo - margin, ylo - margin, xhi + margin, yhi + margin):
                progress(f"{group}: window clipped to the die")
            windows.append(Window(group, box, arguments.layers))

        # Read wiring
        tally = Tally(windows, arguments.layers)
        seen = set()
        while section is not None:
            seen.add(section)
            if section == "SPECIALNETS":
                read_special_nets(handle, tally, tracks)
            else:
                read_nets(handle, tally)
            section = None
            for line in handle:
                words = line.split()
                if words and words[0] in ("SPECIALNETS", "NETS"):
                    section = words[0]
                    break
        for needed in ("SPECIALNETS", "NETS"):
            if needed not in seen:
                raise RoomError(f"DEF has no {needed} section")

    # Report
    for kind, count in sorted(tally.skipped.items()):
        progress(f"skipped {count} {kind} tokens")
    print()
    print_table(windows, arguments.layers, tracks, layout)
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except RoomError as error:
        print(f"spare-room: error: {error}", file=sys.stderr)
        raise
