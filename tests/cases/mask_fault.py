#!/usr/bin/env python3
import argparse
import pathlib
import sys

import klayout.db as db

INSTANCE_NAME = 1


def find_instance(top, name):
    for instance in top.each_inst():
        if instance.property(INSTANCE_NAME) == name:
            return instance
    sys.exit(f"mask_fault: no instance {name}")


def move_instance(layout, top, name, distance):
    instance = find_instance(top, name)
    step = round(distance / layout.dbu)
    instance.transform(db.Trans(db.Vector(step, 0)))
    print(f"mask_fault: {name} ({instance.cell.name}) moved {distance:g} um east")


# An M1 box clear of every M1 shape, so that the XOR holds exactly one
# polygon. The search starts at the middle of a cell and walks east.
def add_m1_box(layout, top, name, width, height):
    layer = layout.layer(19, 0)
    instance = find_instance(top, name)
    bounds = instance.bbox()
    x = bounds.center().x
    y = bounds.center().y - round(height / layout.dbu) // 2
    for _ in range(200):
        box = db.Box(x, y, x + round(width / layout.dbu), y + round(height / layout.dbu))
        if db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(1, 1))).is_empty():
            top.shapes(layer).insert(box)
            print(f"mask_fault: M1 box {box.to_dtype(layout.dbu)} um added")
            return
        x += round(0.054 / layout.dbu)
    sys.exit("mask_fault: no free place for the M1 box")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["moved", "m1-shape", "truncated"])
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args()

    if args.fault == "truncated":
        data = pathlib.Path(args.gds).read_bytes()
        pathlib.Path(args.out).write_bytes(data[:len(data) // 2])
        print(f"mask_fault: cut after {len(data) // 2} of {len(data)} bytes")
        return

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell("sfc")
    if args.fault == "moved":
        move_instance(layout, top, "spare_g08_and5", 0.054)
    else:
        add_m1_box(layout, top, "spare_g00_tie", 0.018, 0.072)
    layout.write(args.out)


if __name__ == "__main__":
    main()
