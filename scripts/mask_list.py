#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Unreadable(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Mask list of a metal-only fix from a layer-by-layer XOR of two GDS files.")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("fix", help="GDS of the fix")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--metal", nargs="+", required=True, help="routing layers that may change")
    parser.add_argument("--cut", nargs="+", required=True, help="cut layers that may change")
    parser.add_argument("--top", default="sfc")
    parser.add_argument("--csv", help="CSV file to write")
    parser.add_argument("--target", default="mask-list", help="make target named in the CSV's first line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile size in um")
    return parser.parse_args()


# LAYER NAMES
def layer_names(tech_path):
    """Names by (layer, datatype): the LEF/DEF layer map first, then the layer properties."""
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{tech_path}: {error}")
    mapped = {}
    for entry in tech.iterfind("reader-options/lefdef/layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
            mapped[(int(layer), int(datatype))] = name
    if not mapped:
        raise Unreadable(f"{tech_path}: no LEF/DEF layer map")

    described = {}
    properties = tech.findtext("layer-properties_file")
    if properties:
        path = pathlib.Path(tech_path).parent / properties
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable(f"{path}: {error}")
        for entry in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            if source and text:
                described[(int(source.group(1)), int(source.group(2)))] = text
    return {**described, **mapped}, mapped


# GDS
def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(str(error).split(" in Layout.read")[0])
    if not layout.has_cell(top_name):
        raise Unreadable(f"{path}: no top cell {top_name} (top cells {' '.join(c.name for c in layout.top_cells())})")
    return layout, layout.cell(top_name)


def texts(layout, top, keys):
    """Texts of every layer, flattened, in one walk of the hierarchy."""
    indexes = {layout.layer(*key): key for key in keys}
    found = {key: collections.Counter() for key in keys}
    shapes = db.RecursiveShapeIterator(layout, top, list(indexes))
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[indexes[shapes.layer()]][(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# XOR
def xor_layers(base, fix, keys, threads, tile):
    """Merged XOR of every layer, flattened and run in tiles."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base[0].dbu
    processor.tile_size(tile, tile)
    results = {}
    for number, key in enumerate(keys):
        for side, (layout, top) in (("a", base), ("b", fix)):
            processor.input(f"{side}{number}", layout, top.cell_index(), layout.layer(*key))
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("mask list XOR")
    return {key: region.merged().count() for key, region in results.items()}


def main():
    args = arguments()
    start = time.time()
    failures = []

    try:
        names, mapped = layer_names(args.tech)
        base = read_gds(args.base, args.top)
        fix = read_gds(args.fix, args.top)
    except Unreadable as error:
        print(f"mask_list: FAIL cannot read the input: {error}")
        return 1
    if base[0].dbu != fix[0].dbu:
        print(f"mask_list: FAIL database units differ ({base[0].dbu} and {fix[0].dbu} um)")
        return 1

    # ALLOWED LAYERS
    by_name = {name: key for key, name in mapped.items()}
    unknown = [name for name in args.metal + args.cut if name not in by_name]
    if unknown:
        print(f"mask_list: FAIL allowed layers not in the layer map: {' '.join(unknown)}")
        return 1
    allowed = {by_name[name] for name in args.metal + args.cut}

    # LAYERS OF EITHER FILE
    keys = set()
    for layout, _ in (base, fix):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    if not keys:
        print("mask_list: FAIL no layer to compare in either file")
        return 1
    loaded = time.time()

    polygons = xor_layers(base, fix, keys, args.threads, args.tile)
    before, after = texts(*base, keys), texts(*fix, keys)
    labels = {key: sum(((before[key] - after[key]) + (after[key] - before[key])).values()) for key in keys}
    compared = time.time()

    # MASK LIST
    rows = []
    print(f"mask_list: {'layer':<16} {'GDS':>7}  {'status':<9} {'shapes':>7} {'texts':>5}")
    for key in keys:
        name = names.get(key, "unnamed")
        status = "changed" if polygons[key] or labels[key] else "unchanged"
        gds = f"{key[0]}/{key[1]}"
        rows.append((name, gds, status, polygons[key], labels[key]))
        print(f"mask_list: {name:<16} {gds:>7}  {status:<9} {polygons[key]:7d} {labels[key]:5d}")
        if status == "changed" and key not in allowed:
            failures.append(f"{name} {gds} changed ({polygons[key]} shapes, {labels[key]} texts differ), "
                            "outside the allowed layers")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write(f"# Generated by make {args.target} from {args.base} and {args.fix}\n")
            out.write("layer,gds,status,shapes,texts\n")
            for row in rows:
                out.write(",".join(str(value) for value in row) + "\n")

    # VERDICT
    changed = [row[0] for row in rows if row[2] == "changed"]
    print(f"mask_list: read {loaded - start:.1f} s, XOR and texts {compared - loaded:.1f} s at {args.threads} threads")
    for line in failures:
        print(f"mask_list: FAIL {line}")
    if failures:
        return 1
    print(f"mask_list: PASS {args.fix} against {args.base}: {len(keys)} layers compared, {len(changed)} changed"
          f"{' (' + ' '.join(changed) + ')' if changed else ''}, all within {' '.join(args.metal + args.cut)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
