#!/usr/bin/env python3
# DRC marker attribution

import argparse
import glob
import math
import os
import re
import struct
import sys
import time
from collections import Counter, defaultdict

CELL_LEFS = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)
MACRO_LEFS = ("fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")
BUCKET_MICRONS = 5.0
WINDOW_COUNT = 350
TOP_MASTERS = 5
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL")
MACRO_CLASSES = ("BLOCK", "RING", "PAD", "COVER")
ROTATED = ("E", "W", "FE", "FW")
PLACED_STATUSES = ("PLACED", "FIXED", "FIRM", "COVER")

CLASS_ORDER = (
    "fill/decap",
    "tap",
    "logic and buffers",
    "clock-tree buffers (clkbuf_*)",
    "spare cells (spare_*)",
    "sequential",
    "macro",
    "none",
)
NONE_LABEL = "between cells or on wiring only"

MARKER_LINE = re.compile(r"^(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s*$")
COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(.*?)\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
    re.S,
)
UNPLACED = re.compile(r"\+\s*UNPLACED\b")


class MarkerError(Exception):
    pass


def log(message):
    print("[drc_markers] " + message, file=sys.stderr, flush=True)


def require_file(path, what):
    if not os.path.isfile(path):
        raise MarkerError("%s not found: %s" % (what, path))


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise MarkerError("set PLATFORM_DIR or FLOW_HOME to find the kit's LEFs")
        platform = os.path.join(flow_home, "platforms", "asap7")
    folder = os.path.join(platform, "lef")
    return [os.path.join(folder, name) for name in CELL_LEFS + MACRO_LEFS]


# LEF sizes and classes

def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        require_file(path, "LEF")
        current = None
        found = 0
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    current = words[1]
                    found += 1
                elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                elif current and words[0] == "CLASS" and len(words) > 1 and current not in classes:
                    classes[current] = words[1].rstrip(";")
                elif current and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[current] = (float(words[1]), float(words[3].rstrip(";")))
        if not found:
            raise MarkerError("no MACRO in LEF %s" % path)
        log("read %d masters from %s" % (found, os.path.basename(path)))
    return sizes, classes


# DEF units, die and components

def read_def(path):
    require_file(path, "DEF")
    units = None
    die = None
    declared = None
    records = []
    pending = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(points) != 4:
                        raise MarkerError("DIEAREA is not a rectangle in %s: %s" % (path, text))
                    die = (min(points[0], points[2]), min(points[1], points[3]),
                           max(points[0], points[2]), max(points[1], points[3]))
                elif text.startswith("COMPONENTS "):
                    declared = int(text.split()[1])
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            pending.append(text)
            if text.endswith(";"):
                records.append(" ".join(pending))
                pending = []
    if units is None or die is None:
        raise MarkerError("UNITS or DIEAREA missing in %s" % path)
    if declared is None:
        raise MarkerError("no COMPONENTS section in %s" % path)
    if len(records) != declared:
        raise MarkerError("%s declares %d components but holds %d" % (path, declared, len(records)))
    components = []
    unplaced = 0
    for record in records:
        match = COMPONENT.match(record)
        if match is None:
            if UNPLACED.search(record):
                unplaced += 1
                continue
            raise MarkerError("unparsed component in %s: %s" % (path, record[:120]))
        name, master, _, status, x, y, orientation = match.groups()
        components.append((name, master, status, int(x), int(y), orientation))
    log("read %d placed components (%d unplaced) from %s" % (len(components), unplaced, path))
    return units, die, components, unplaced


# Cell classes

def cell_class(name, master, macro):
    if macro:
        return "macro"
    if master.startswith(FILL_PREFIXES):
        return "fill/decap"
    if master.startswith(TAP_PREFIXES):
        return "tap"
    if name.startswith("spare_"):
        return "spare cells (spare_*)"
    if master.startswith(SEQUENTIAL_PREFIXES):
        return "sequential"
    if name.startswith("clkbuf_"):
        return "clock-tree buffers (clkbuf_*)"
    return "logic and buffers"


class Layout:
    def __init__(self, def_path, sizes, classes):
        self.units, self.die, components, self.unplaced = read_def(def_path)
        self.bucket = int(round(BUCKET_MICRONS * self.units))
        self.cells = []
        self.macros = []
        self.grid = defaultdict(list)
        self.class_population = Counter()
        missing = sorted({master for _, master, *_ in components if master not in sizes})
        if missing:
            raise MarkerError("no LEF size for %d masters, e.g. %s" % (len(missing), ", ".join(missing[:5])))
        for name, master, status, x, y, orientation in components:
            width, height = sizes[master]
            if orientation in ROTATED:
                width, height = height, width
            box = (x, y, x + int(round(width * self.units)), y + int(round(height * self.units)))
            macro = classes.get(master, "CORE") in MACRO_CLASSES
            kind = cell_class(name, master, macro)
            self.class_population[kind] += 1
            entry = (box, name, master, kind)
            if macro:
                self.macros.append(entry)
                continue
            self.cells.append(entry)
            # Index cell in buckets
            for column in range(box[0] // self.bucket, box[2] // self.bucket + 1):
                for row in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                    self.grid[(column, row)].append(entry)
        # Order candidates lower-left first
        for entries in self.grid.values():
            entries.sort(key=lambda entry: (entry[0][1], entry[0][0], entry[1]))
        self.macros.sort(key=lambda entry: (entry[0][1], entry[0][0], entry[1]))
        log("indexed %d standard cells and %d macros in %d buckets" % (
            len(self.cells), len(self.macros), len(self.grid)))

    def locate(self, x, y):
        hits = 0
        first = None
        for entry in self.grid.get((int(x // self.bucket), int(y // self.bucket)), ()):
            box = entry[0]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                hits += 1
                if first is None:
                    first = entry
        if first is not None:
            return first, hits
        for entry in self.macros:
            box = entry[0]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return entry, 1
        return None, 0


# Markers

def read_markers(path):
    require_file(path, "markers")
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = MARKER_LINE.match(line)
            if match is None:
                raise MarkerError("unparsed marker at %s:%d: %r" % (path, number, line.rstrip()))
            rule = match.group(1)
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            markers.append((rule, (x1 + x2) / 2.0, (y1 + y2) / 2.0))
    if not markers:
        raise MarkerError("no markers in %s" % path)
    log("read %d markers from %s" % (len(markers), path))
    return markers


def attribute(markers, layout):
    started = time.time()
    results = []
    shared = Counter()
    outside = 0
    die = layout.die
    for rule, x, y in markers:
        # Convert centre to database units
        dx = round(x * layout.units, 3)
        dy = round(y * layout.units, 3)
        if not (die[0] <= dx <= die[2] and die[1] <= dy <= die[3]):
            outside += 1
        entry, hits = layout.locate(dx, dy)
        if hits > 1:
            shared[rule] += 1
        if entry is None:
            results.append((rule, None, "none", x, y))
        else:
            results.append((rule, entry[2], entry[3], x, y))
    log("attributed %d markers in %.2f s" % (len(results), time.time() - started))
    return results, shared, outside


# Sampled windows

def window_grid(die, units):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    best = None
    for columns in range(1, WINDOW_COUNT + 1):
        if WINDOW_COUNT % columns:
            continue
        rows = WINDOW_COUNT // columns
        aspect = abs(math.log((width / columns) / (height / rows)))
        if best is None or aspect < best[0]:
            best = (aspect, columns, rows)
    return best[1], best[2], width / best[1], height / best[2]


def tile_of(x, y, die, units, grid):
    columns, rows, tile_width, tile_height = grid
    column = min(columns - 1, max(0, int((x - die[0] / units) // tile_width)))
    row = min(rows - 1, max(0, int((y - die[1] / units) // tile_height)))
    return column, row


def marker_tiles(results, layout, grid):
    tiles = Counter()
    for _, _, _, x, y in results:
        tiles[tile_of(x, y, layout.die, layout.units, grid)] += 1
    return tiles


def gds_tile(path, die, units, grid):
    columns, rows, tile_width, tile_height = grid
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    scale = None
    votes = Counter()
    limit = max(tile_width, tile_height)
    extent = (math.inf, math.inf, -math.inf, -math.inf)
    while position + 4 <= len(data):
        length, record, _ = struct.unpack(">HBB", data[position:position + 4])
        if length < 4:
            break
        if record == 0x03:
            scale = struct.unpack(">d", gds_real(data[position + 4:position + 12]))[0]
        elif record == 0x10 and scale:
            values = struct.unpack(">%di" % ((length - 4) // 4), data[position + 4:position + length])
            xs = values[0::2]
            ys = values[1::2]
            low_x = min(xs) * scale
            high_x = max(xs) * scale
            low_y = min(ys) * scale
            high_y = max(ys) * scale
            extent = (min(extent[0], low_x), min(extent[1], low_y), max(extent[2], high_x), max(extent[3], high_y))
            # Skip shapes spanning windows
            if high_x - low_x < limit and high_y - low_y < limit:
                votes[tile_of((low_x + high_x) / 2, (low_y + high_y) / 2, die, units, grid)] += 1
        position += length
    if not votes:
        raise MarkerError("no shapes to place window %s" % path)
    # Check scale against the die
    die_box = tuple(value / units for value in die)
    if any(abs(extent[index] - die_box[index]) > 1.0 for index in range(4)):
        raise MarkerError("shapes of %s span %s um, not the DEF die %s um; window unknown" % (
            path, tuple(round(value, 3) for value in extent), die_box))
    tile, count = votes.most_common(1)[0]
    if count * 2 < sum(votes.values()):
        raise MarkerError("no tile holds most shapes of %s (%d of %d)" % (path, count, sum(votes.values())))
    return tile


def gds_real(raw):
    # Convert GDS excess-64 real to IEEE double
    sign = -1.0 if raw[0] & 0x80 else 1.0
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return struct.pack(">d", sign * mantissa * 16.0 ** exponent)


def gds_windows(markers_path, layout, grid):
    folder = os.path.dirname(os.path.abspath(markers_path))
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or 0))
    if not paths:
        raise MarkerError("no window*.gds next to %s" % markers_path)
    tiles = {}
    started = time.time()
    for index, path in enumerate(paths, 1):
        tiles[os.path.basename(path)] = gds_tile(path, layout.die, layout.units, grid)
        if index % 10 == 0 or index == len(paths):
            log("placed %d of %d window files (%.0f s)" % (index, len(paths), time.time() - started))
    return tiles


# Tables

def share(count, total):
    return "%6.2f%%" % (100.0 * count / total) if total else "   n/a"


def print_title(text):
    print()
    print(text)
    print("-" * len(text))


def report(label, results, layout, shared, outside, tiles, gds):
    total = len(results)
    by_rule = Counter(result[0] for result in results)
    rule_width = max(len(rule) for rule in by_rule) + 2

    print("=" * 72)
    print("DRC markers of %s: %d markers, %d rules" % (label, total, len(by_rule)))
    print("=" * 72)

    # Print rule table
    print_title("1. Markers by rule")
    print("%-*s %8s %8s" % (rule_width, "rule", "count", "share"))
    for rule, count in by_rule.most_common():
        print("%-*s %8d %8s" % (rule_width, rule, count, share(count, total)))
    print("%-*s %8d %8s" % (rule_width, "total", total, share(total, total)))

    # Print masters per rule
    print_title("2. Cells under the marker centres, per rule")
    per_rule = defaultdict(list)
    for result in results:
        per_rule[result[0]].append(result)
    for rule, count in by_rule.most_common():
        entries = per_rule[rule]
        masters = Counter(master for _, master, kind, _, _ in entries if master and kind != "macro")
        kinds = Counter(kind for _, _, kind, _, _ in entries)
        in_cells = sum(masters.values())
        print("%s  (%d markers)" % (rule, count))
        for master, hits in masters.most_common(TOP_MASTERS):
            print("    %-34s %8d %8s" % (master, hits, share(hits, count)))
        print("    %-34s %8d %8s" % ("in any standard cell", in_cells, share(in_cells, count)))
        print("    %-34s %8d %8s" % (NONE_LABEL, kinds["none"], share(kinds["none"], count)))
        print("    %-34s %8d %8s" % ("in a macro's box", kinds["macro"], share(kinds["macro"], count)))
        print("    %-34s %8d %8s" % ("in a filler/decap cell", kinds["fill/decap"], share(kinds["fill/decap"], count)))
        print("    %-34s %8d %8s" % ("in a tap cell", kinds["tap"], share(kinds["tap"], count)))

    # Print class table
    print_title("3. Markers by cell class")
    kinds = Counter(result[2] for result in results)
    print("%-32s %8s %8s %12s %14s" % ("class", "markers", "share", "instances", "per 1000 inst"))
    for kind in CLASS_ORDER:
        population = layout.class_population.get(kind, 0)
        density = "%14.1f" % (1000.0 * kinds[kind] / population) if population else "%14s" % "-"
        print("%-32s %8d %8s %12d %s" % (kind, kinds[kind], share(kinds[kind], total), population, density))
    print("%-32s %8d %8s %12d" % ("total", total, share(total, total), sum(layout.class_population.values())))

    # Print windows
    print_title("4. Sampled windows")
    grid = window_grid(layout.die, layout.units)
    print("die %.3f x %.3f um cut into %d windows: %d columns x %d rows of %.4f x %.4f um" % (
        (layout.die[2] - layout.die[0]) / layout.units, (layout.die[3] - layout.die[1]) / layout.units,
        WINDOW_COUNT, grid[0], grid[1], grid[2], grid[3]))
    print("tiles holding a marker centre: %d" % len(tiles))
    if gds is not None:
        unique = set(gds.values())
        print("window files: %d, placed on %d distinct tiles" % (len(gds), len(unique)))
        if len(unique) != len(gds):
            print("WARNING: %d window files share a tile" % (len(gds) - len(unique)))
        stray = sorted(set(tiles) - unique)
        print("markers in the windows' tiles: %d; in %d neighbouring tiles (cells crossing a window edge): %d" % (
            sum(tiles[tile] for tile in unique), len(stray), sum(tiles[tile] for tile in stray)))
        print("window tiles (column,row): " + " ".join("%d,%d" % tile for tile in sorted(unique)))

    # Print notes
    print_title("Notes")
    print("- a marker is attributed to the cell whose placed box (from DEF location, LEF SIZE and")
    print("  orientation) contains the centre of the marker box; boxes are closed")
    print("- a centre on a shared edge or corner of several cells is counted once, for the")
    print("  lower-left cell (lowest y, then lowest x, then name): %d markers (%s)" % (
        sum(shared.values()), ", ".join("%s %d" % item for item in shared.most_common(4))))
    print("- macros are counted only where no standard cell holds the centre")
    print("- classes: fill/decap = FILLER*/DECAP*, tap = TAPCELL*, sequential = DFF*/SDF*/ICG*/DHL*/DLL*,")
    print("  spare cells = instances spare_* of any master but fill/tap, clock-tree buffers = instances")
    print("  clkbuf_* that are not sequential, macros = LEF CLASS BLOCK")
    print("- unplaced components skipped: %d; marker centres outside the die: %d" % (layout.unplaced, outside))
    print("- windows: without --window-gds they are estimated as the equal tiles of the die that hold a")
    print("  marker centre; cells that cross a tile edge carry markers into neighbouring tiles, so the")
    print("  estimate overcounts; with --window-gds each window*.gds is placed on the tile holding most")
    print("  of its shapes")
    if not layout.class_population.get("spare cells (spare_*)"):
        print("- the DEF holds no instance named spare_*")


def diff_line(name, first, second, width, column=12):
    return "%-*s %*d %*d %+9d" % (width, name, column, first, column, second, second - first)


def compare(label, results, tiles, gds, label2, results2, tiles2, gds2, layout, layout2):
    total = len(results)
    total2 = len(results2)
    print()
    print("=" * 72)
    print("Comparison: %s (%d markers) against %s (%d markers), difference %+d" % (
        label2, total2, label, total, total2 - total))
    print("=" * 72)

    # Print rule differences
    rules = Counter(result[0] for result in results)
    rules2 = Counter(result[0] for result in results2)
    names = sorted(set(rules) | set(rules2), key=lambda rule: -abs(rules2[rule] - rules[rule]))
    width = max(len(name) for name in names) + 2
    print_title("Difference by rule")
    print("%-*s %12s %12s %9s" % (width, "rule", label[:12], label2[:12], "change"))
    for name in names:
        print(diff_line(name, rules[name], rules2[name], width))
    print(diff_line("total", total, total2, width))

    # Print class differences
    kinds = Counter(result[2] for result in results)
    kinds2 = Counter(result[2] for result in results2)
    print_title("Difference by cell class")
    print("%-32s %12s %12s %9s %12s %12s" % ("class", label[:12], label2[:12], "change", "cells", "cells"))
    for kind in CLASS_ORDER:
        print(diff_line(kind, kinds[kind], kinds2[kind], 32) + " %12d %12d" % (
            layout.class_population.get(kind, 0), layout2.class_population.get(kind, 0)))
    print(diff_line("total", total, total2, 32))

    # Print rule by class differences
    print_title("Change by rule and cell class (markers, %s minus %s)" % (label2, label))
    pairs = Counter((result[0], result[2]) for result in results)
    pairs2 = Counter((result[0], result[2]) for result in results2)
    short = ("fill", "tap", "logic", "clkbuf", "spare", "seq", "macro", "none")
    print("%-*s" % (width, "rule") + "".join("%8s" % name for name in short) + "%9s" % "total")
    for name in names:
        changes = [pairs2[(name, kind)] - pairs[(name, kind)] for kind in CLASS_ORDER]
        print("%-*s" % (width, name) + "".join("%+8d" % change for change in changes) + "%+9d" % sum(changes))

    # Print master differences
    masters = Counter(result[1] for result in results if result[1])
    masters2 = Counter(result[1] for result in results2 if result[1])
    ranked = sorted(set(masters) | set(masters2), key=lambda master: (-abs(masters2[master] - masters[master]), master))
    print_title("Largest changes by master (top 15)")
    print("%-34s %12s %12s %9s" % ("master", label[:12], label2[:12], "change"))
    for master in ranked[:15]:
        print(diff_line(master, masters[master], masters2[master], 34))

    # Print window comparison
    print_title("Sampled windows")
    common = set(tiles) & set(tiles2)
    print("tiles holding markers: %s %d, %s %d, in both %d" % (label, len(tiles), label2, len(tiles2), len(common)))
    only = sorted(set(tiles) - set(tiles2))
    only2 = sorted(set(tiles2) - set(tiles))
    print("tiles only in %s: %d (%d markers)" % (label, len(only), sum(tiles[tile] for tile in only)))
    print("tiles only in %s: %d (%d markers)" % (label2, len(only2), sum(tiles2[tile] for tile in only2)))
    inside = sum(tiles[tile] for tile in common)
    inside2 = sum(tiles2[tile] for tile in common)
    print("markers in tiles of both runs: %s %d, %s %d, change %+d" % (label, inside, label2, inside2, inside2 - inside))
    if gds is not None and gds2 is not None:
        windows = set(gds.values())
        windows2 = set(gds2.values())
        same_index = sum(1 for name in gds if gds2.get(name) == gds[name])
        print("window files: %s %d on %d tiles, %s %d on %d tiles; tiles in both %d; same file name on same tile %d" % (
            label, len(gds), len(windows), label2, len(gds2), len(windows2), len(windows & windows2), same_index))
        both = windows & windows2
        held = sum(tiles[tile] for tile in both)
        held2 = sum(tiles2[tile] for tile in both)
        print("markers in windows of both runs: %s %d, %s %d, change %+d" % (label, held, label2, held2, held2 - held))
        verdict = "the same" if windows == windows2 else "different"
        print("the two runs sampled %s windows (from the window files)" % verdict)
        common_windows(label, results, label2, results2, both, layout, layout2)
    else:
        verdict = "the same" if set(tiles) == set(tiles2) else "different"
        print("marker tiles of the two runs are %s; this estimate counts tiles reached by cells" % verdict)
        print("crossing a window edge, so run with --window-gds to settle it")


def common_windows(label, results, label2, results2, both, layout, layout2):
    grid = window_grid(layout.die, layout.units)
    grid2 = window_grid(layout2.die, layout2.units)
    kept = [result for result in results if tile_of(result[3], result[4], layout.die, layout.units, grid) in both]
    kept2 = [result for result in results2 if tile_of(result[3], result[4], layout2.die, layout2.units, grid2) in both]

    # Print rule differences in shared windows
    rules = Counter(result[0] for result in kept)
    rules2 = Counter(result[0] for result in kept2)
    names = sorted(set(rules) | set(rules2), key=lambda rule: -abs(rules2[rule] - rules[rule]))
    width = max(len(name) for name in names) + 2
    print_title("Difference by rule, only the %d windows both runs sampled" % len(both))
    print("%-*s %12s %12s %9s" % (width, "rule", label[:12], label2[:12], "change"))
    for name in names:
        print(diff_line(name, rules[name], rules2[name], width))
    print(diff_line("total", len(kept), len(kept2), width))

    # Print class differences in shared windows
    kinds = Counter(result[2] for result in kept)
    kinds2 = Counter(result[2] for result in kept2)
    print_title("Difference by cell class, only the %d windows both runs sampled" % len(both))
    print("%-32s %12s %12s %9s" % ("class", label[:12], label2[:12], "change"))
    for kind in CLASS_ORDER:
        print(diff_line(kind, kinds[kind], kinds2[kind], 32))
    print(diff_line("total", len(kept), len(kept2), 32))


def analyse(markers_path, def_path, sizes, classes, with_gds):
    markers = read_markers(markers_path)
    layout = Layout(def_path, sizes, classes)
    results, shared, outside = attribute(markers, layout)
    grid = window_grid(layout.die, layout.units)
    tiles = marker_tiles(results, layout, grid)
    gds = gds_windows(markers_path, layout, grid) if with_gds else None
    return layout, results, shared, outside, tiles, gds


def main():
    parser = argparse.ArgumentParser(description="Attribute DRC markers to the cells under them.")
    parser.add_argument("--markers", required=True, help="markers file, one 'RULE x1 y1 x2 y2' in microns a line")
    parser.add_argument("--def", dest="def_path", required=True, help="placed and routed DEF")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (repeatable); default: kit cell and macro LEFs")
    parser.add_argument("--label", default="run", help="name of the run")
    parser.add_argument("--compare", nargs=2, metavar=("MARKERS2", "DEF2"), help="second run to compare against")
    parser.add_argument("--label2", default="run2", help="name of the second run")
    parser.add_argument("--window-gds", action="store_true",
                        help="place the window*.gds files next to each markers file on the die's tiles")
    arguments = parser.parse_args()

    started = time.time()
    lefs = arguments.lef or default_lefs()
    sizes, classes = read_lefs(lefs)
    first = analyse(arguments.markers, arguments.def_path, sizes, classes, arguments.window_gds)
    report(arguments.label, first[1], first[0], first[2], first[3], first[4], first[5])
    if arguments.compare:
        second = analyse(arguments.compare[0], arguments.compare[1], sizes, classes, arguments.window_gds)
        print()
        report(arguments.label2, second[1], second[0], second[2], second[3], second[4], second[5])
        compare(arguments.label, first[1], first[4], first[5],
                arguments.label2, second[1], second[4], second[5], first[0], second[0])
    log("done in %.1f s" % (time.time() - started))


if __name__ == "__main__":
    try:
        main()
    except MarkerError as error:
        print("drc_markers: error: %s" % error, file=sys.stderr)
        sys.exit(1)
