#!/usr/bin/env python3
# Changed GDS layers

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as xml
from collections import defaultdict

import klayout.db as db

TILE_SIZE = 20.0
TEST_LAYER = "M4 drawing"
TEST_BOX = 0.2
TEST_INSET = 0.5


class DiffError(Exception):
    pass


def progress(text):
    print(f"gds-layer-diff: {text}", flush=True)


def default_layer_map():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return os.path.join(platform, "KLayout", "asap7.lyp") if platform else None


# Read the kit's layer names
def read_layer_names(path):
    if not path or not os.path.isfile(path):
        raise DiffError(f"no layer map {path or '(give --layer-map, PLATFORM_DIR or FLOW_HOME)'}")
    try:
        root = xml.parse(path).getroot()
    except xml.ParseError as error:
        raise DiffError(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        title = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*?)\s*$", entry.findtext("name") or "")
        if source and title:
            names[(int(source.group(1)), int(source.group(2)))] = title.group(1)
    if not names:
        raise DiffError(f"the layer map {path} names no layer")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise DiffError(f"no GDS file {path}")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DiffError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DiffError(f"{path} has {len(tops)} top cells")
    progress(f"read {path}: top cell {tops[0].name}, {layout.cells()} cells in {time.time() - start:.1f} s")
    return layout


def placement(instance, cell_key):
    text = f"{cell_key} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


# Digest the cells below the top
# A cell's digest covers its own shapes and its instances by the digests of
# their cells, so equal digests mean equal content at any depth.
def cell_digests(layout):
    layers = sorted(((index, str(layout.get_info(index))) for index in layout.layer_indexes()), key=lambda item: item[1])
    digests = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if cell.is_top():
            continue
        hasher = hashlib.sha256()
        for layer, label in layers:
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                hasher.update(("\n".join([label] + shapes) + "\n").encode())
        children = sorted(placement(child, digests[child.cell_index]) for child in cell.each_inst())
        hasher.update("\n".join(children).encode())
        digests[index] = hasher.hexdigest()
    return digests


# Digest the top's instances of each cell
def top_placements(layout):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placements = defaultdict(list)
    for instance in layout.top_cell().each_inst():
        placements[names[instance.cell_index]].append(placement(instance, ""))
    return {name: hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest() for name, texts in placements.items()}


class Side:
    def __init__(self, path):
        self.path = path
        self.layout = read_gds(path)
        self.top = self.layout.top_cell()
        start = time.time()
        digests = cell_digests(self.layout)
        self.digests = {self.layout.cell(index).name: digest for index, digest in digests.items()}
        self.placements = top_placements(self.layout)
        progress(f"digested {len(self.digests)} cells and {self.top.child_instances()} top instances "
                 f"in {time.time() - start:.1f} s")

    def layer(self, spec):
        return self.layout.layer(*spec)

    # List the top's child cells that have shapes on a layer
    def reaching(self, layer):
        return {name for name in self.placements if not self.layout.cell(name).bbox(layer).empty()}

    def own_texts(self, layer):
        return sorted(str(shape) for shape in self.top.shapes(layer).each(db.Shapes.STexts))

    def texts(self, layer):
        return sorted((text.string, text.x, text.y) for text in db.Texts(self.top.begin_shapes_rec(layer)).each())


class Area(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# Decide equality from the hierarchy
# Equal own shapes in the top, equal instances at the top and equal cells give
# an equal flattened layer, so the flat XOR is only run where one of these differs.
def same_by_hierarchy(first, second, spec):
    layer_first, layer_second = first.layer(spec), second.layer(spec)
    own = db.Region(first.top.shapes(layer_first)) ^ db.Region(second.top.shapes(layer_second))
    if not own.is_empty() or first.own_texts(layer_first) != second.own_texts(layer_second):
        return False
    reaching = first.reaching(layer_first)
    if reaching != second.reaching(layer_second):
        return False
    return all(first.digests.get(name) == second.digests.get(name)
               and first.placements.get(name) == second.placements.get(name) for name in reaching)


# XOR the flattened layer tile by tile
def xor_area(first, second, spec, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = first.layout.dbu
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.input("first", first.top.begin_shapes_rec(first.layer(spec)))
    processor.input("second", second.top.begin_shapes_rec(second.layer(spec)))
    area = Area()
    processor.output("area", area)
    processor.queue("_output(area, (first ^ second).area(_tile.bbox))")
    processor.execute("layer XOR")
    return area.total * first.layout.dbu ** 2


def compare(first, second, names, threads):
    if first.top.name != second.top.name:
        raise DiffError(f"the top cells differ: {first.top.name} and {second.top.name}")
    if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
        raise DiffError(f"the database units differ: {first.layout.dbu} and {second.layout.dbu}")
    specs = sorted({(info.layer, info.datatype) for side in (first, second) for info in side.layout.layer_infos()})
    rows = []
    for spec in specs:
        start = time.time()
        shapes = [db.Region(side.top.begin_shapes_rec(side.layer(spec))).count() for side in (first, second)]
        labels = [db.Texts(side.top.begin_shapes_rec(side.layer(spec))).count() for side in (first, second)]
        if not any(shapes) and not any(labels):
            continue
        if same_by_hierarchy(first, second, spec):
            method, area, labels_differ = "cells", 0.0, False
        else:
            method = "tiles"
            area = xor_area(first, second, spec, threads) if any(shapes) else 0.0
            labels_differ = any(labels) and first.texts(first.layer(spec)) != second.texts(second.layer(spec))
        rows.append((spec, names.get(spec, ""), shapes, labels, area, labels_differ, method))
        progress(f"{spec[0]}/{spec[1]} {names.get(spec, '')}: {'differs' if area > 0 else 'same'} "
                 f"by {method} in {time.time() - start:.1f} s")
    return rows


def table(rows, first, second):
    lines = [f"First:  {first}", f"Second: {second}", "",
             f"{'Layer':<8} {'Name':<16} {'Shapes 1st':>11} {'Shapes 2nd':>11} {'Labels 1st':>10} {'Labels 2nd':>10} "
             f"{'XOR um2':>12} {'By':<6} Result"]
    for spec, name, shapes, labels, area, labels_differ, method in rows:
        result = ("differs" if area > 0 else "same") + (", labels differ" if labels_differ else "")
        lines.append(f"{spec[0]}/{spec[1]:<{7 - len(str(spec[0]))}} {name:<16} {shapes[0]:>11,} {shapes[1]:>11,} "
                     f"{labels[0]:>10,} {labels[1]:>10,} {area:>12.4f} {method:<6} {result}")
    changed = [row for row in rows if row[4] > 0]
    lines += ["", f"Changed layers: {len(changed)}"]
    lines += [f"  {spec[0]}/{spec[1]} {name}".rstrip() for spec, name, *_ in changed]
    relabelled = [row for row in rows if row[5]]
    if relabelled:
        lines += ["", f"Layers with changed labels only or as well: {len(relabelled)}"]
        lines += [f"  {spec[0]}/{spec[1]} {name}".rstrip() for spec, name, *_ in relabelled]
    return lines, changed


def run(first_path, second_path, names, threads, out=None):
    start = time.time()
    first = Side(first_path)
    second = Side(second_path)
    rows = compare(first, second, names, threads)
    lines, changed = table(rows, first_path, second_path)
    print("\n".join(lines), flush=True)
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    progress(f"{len(rows)} layers compared, {len(changed)} changed, in {time.time() - start:.1f} s")
    return changed


def self_test(path, work, names, threads):
    os.makedirs(work, exist_ok=True)
    passed = True

    # Compare the GDS with itself
    progress(f"self-test: {path} against itself")
    changed = run(path, path, names, threads)
    if changed:
        progress(f"self-test: the same file gives {len(changed)} changed layers")
        passed = False

    # Add one box on one metal layer
    # The box sits inside the core margin by the west edge, where no layer has a
    # shape, so its whole area must show in the XOR.
    spec = next((spec for spec, name in names.items() if name == TEST_LAYER), None)
    if spec is None:
        raise DiffError(f"the layer map has no {TEST_LAYER}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.dbbox()
    west = box.left + TEST_INSET
    south = box.center().y
    top.shapes(layout.layer(*spec)).insert(db.DBox(west, south, west + TEST_BOX, south + TEST_BOX))
    copy = os.path.join(work, f"one_box_{spec[0]}_{spec[1]}.gds")
    layout.write(copy)
    progress(f"self-test: {copy} has one {TEST_BOX} um box added on {spec[0]}/{spec[1]} {TEST_LAYER}")
    changed = run(path, copy, names, threads)
    found = [(row[0], round(row[4], 6)) for row in changed]
    if found != [(spec, round(TEST_BOX ** 2, 6))]:
        progress(f"self-test: expected only {spec[0]}/{spec[1]} with {TEST_BOX ** 2:g} um2, found {found}")
        passed = False

    # Refuse a missing file
    missing = os.path.join(work, "missing.gds")
    try:
        run(path, missing, names, threads)
        progress("self-test: a missing file was compared")
        passed = False
    except DiffError as error:
        progress(f"self-test: a missing file stops the run ({error})")
    progress(f"self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose flattened shapes differ between two files.")
    parser.add_argument("gds", nargs="+", help="first and second GDS (one GDS with --self-test)")
    parser.add_argument("--layer-map", default=default_layer_map(), help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--threads", type=int, default=2, help="threads of the tiled XOR")
    parser.add_argument("--out", help="file for the table and the changed layers")
    parser.add_argument("--self-test", action="store_true", help="compare copies with known differences")
    parser.add_argument("--work", help="folder for the self-test's copies")
    arguments = parser.parse_args()
    if len(arguments.gds) != (1 if arguments.self_test else 2):
        parser.error("give two GDS files, or one with --self-test")
    if arguments.self_test and not arguments.work:
        parser.error("--self-test needs --work")

    try:
        names = read_layer_names(arguments.layer_map)
        if arguments.self_test:
            return 0 if self_test(arguments.gds[0], arguments.work, names, arguments.threads) else 1
        run(arguments.gds[0], arguments.gds[1], names, arguments.threads, arguments.out)
    except DiffError as error:
        print(f"gds-layer-diff: error: {error}", file=sys.stderr, flush=True)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
