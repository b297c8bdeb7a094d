#!/usr/bin/env python3
# GDS stream and merge

import argparse
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS and merge the cells' layouts into it.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the DEF with the technology's layer map
    # The LEF files are named here in full, because the .lyt names them
    # relative to the DEF's folder, and a DEF read from elsewhere would lose
    # its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}
    print(f"merge: top cell {top.name}, {len(placed)} cells placed")

    # Merge the cells' layouts
    # Reading into the same layout fills the empty cells of the same name.
    for path in args.cells:
        print(f"merge: reading {path}")
        layout.read(path)

    # Check that every placed cell has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    kept_empty = [name for name in empty if allowed and allowed.fullmatch(name)]
    missing = [name for name in empty if name not in kept_empty]
    for name in kept_empty:
        print(f"merge: {name} has no layout and stays a black box")
    if missing:
        for name in missing:
            print(f"merge: error: {name} has no layout", file=sys.stderr)
        sys.exit(1)

    # Drop cells that the DEF does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Copy the block's pins onto the drawing layers
    # The DEF reader draws a pin only on its metal's pin layer (M5.PIN, for
    # example). A wire of the next level that ends on the pin must find metal
    # there, so the pin shapes of the top cell go onto the metal layer too.
    # Both come from the layer map of the technology file.
    mapping = xml.parse(args.tech).getroot().findtext("reader-options/lefdef/layer-map")
    layers = {name: (int(number), int(datatype)) for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping)}
    copied = 0
    for name, (number, datatype) in sorted(layers.items()):
        if not name.endswith(".PIN") or name[:-4] not in layers:
            continue
        source = layout.find_layer(number, datatype)
        if source is None:
            continue
        target = layout.layer(*layers[name[:-4]])
        count = 0
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                count += 1
        if count:
            print(f"merge: {count} pin shapes copied from {name} {number}/{datatype} to {name[:-4]} {layers[name[:-4]][0]}/{layers[name[:-4]][1]}")
        copied += count
    if copied == 0:
        print("merge: error: the top cell has no pin shapes", file=sys.stderr)
        sys.exit(1)

    layout.write(args.out)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
