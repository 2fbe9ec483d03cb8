"""Picture of the ECO's cells on the placed layout, drawn from its DEF."""

import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--mark", nargs="+", required=True, help="instance name patterns to mark")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for path in args.lef:
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# PLACEMENT
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
cells_layer = layout.layer(1, 0)
macros_layer = layout.layer(2, 0)
marks_layer = layout.layer(3, 0)
outline_layer = layout.layer(4, 0)
frame = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
         db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
top.shapes(outline_layer).insert(db.DPath(frame, 0.4))

marked = 0
for name, master, x, y, orient in placed:
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    plain = name.replace("\\", "")
    if master.startswith("fakeregfile"):
        top.shapes(macros_layer).insert(box)
    elif any(fnmatch.fnmatchcase(plain, pattern) for pattern in args.mark):
        top.shapes(marks_layer).insert(box.enlarged(1.5, 1.5))
        marked += 1
    else:
        top.shapes(cells_layer).insert(box)

# DRAWING
view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer, color, dither in ((cells_layer, 0xb8b8b8, 0), (macros_layer, 0x8fce7a, 0),
                             (marks_layer, 0xe01010, 0), (outline_layer, 0x000000, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(2, 2))
height = round(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(args.out, args.width, height)
print(f"picture: {marked} cells marked, {args.out}")
