#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

VIA_PREFIX = "VIA_"


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="^$", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def read_def(args):
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to a folder of its own,
    # which would lose the vias, so every LEF is given here by full path.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def main():
    args = arguments()
    layout = read_def(args)
    top = layout.top_cell()
    allow_empty = re.compile(args.allow_empty)

    # MASTERS
    # Every cell placed in the top, except the vias, is a library cell or a
    # macro whose abstract from the LEF is replaced by its real layout.
    masters = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith(VIA_PREFIX):
            cell.clear()
            masters[cell.name] = cell

    # CELL LAYOUTS
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name, cell in masters.items():
            if name in found or not library.has_cell(name):
                continue
            cell.copy_tree(library.cell(name))
            found.add(name)

    missing = sorted(set(masters) - found)
    empty = [name for name in missing if allow_empty.search(name)]
    unknown = [name for name in missing if not allow_empty.search(name)]
    if unknown:
        sys.exit(f"merge_gds: no layout for {', '.join(unknown)}")
    if empty:
        print(f"merge_gds: left empty (no layout): {', '.join(empty)}")

    # LAYERS
    # Layers that the map gives no GDS number would be written under a
    # made-up one, so any such layer must be empty, and is dropped.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer >= 0:
            continue
        if not top.begin_shapes_rec(index).at_end():
            sys.exit(f"merge_gds: shapes on layer {info.name}, which has no GDS number in the map")
        layout.delete_layer(index)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"merge_gds: {args.out}: top {top.name}, {len(found)} cells from the kit, "
          f"{sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    main()
