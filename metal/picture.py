import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--map", required=True, help="the wiring stage's map, spare in the first column")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2000)
args = parser.parse_args()

# USED SPARES
used = set()
for line in open(args.map):
    if line.startswith("#") or line.startswith("spare,") or not line.strip():
        continue
    used.add(line.split(",")[0])
if not used:
    raise SystemExit(f"metal_picture: {args.map} names no spare")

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

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
cells_layer = layout.layer(1, 0)
macros_layer = layout.layer(2, 0)
outline_layer = layout.layer(3, 0)
free_layer = layout.layer(4, 0)
flop_layer = layout.layer(5, 0)
gate_layer = layout.layer(6, 0)
wire_layer = layout.layer(7, 0)
frame = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
         db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
top.shapes(outline_layer).insert(db.DPath(frame, 0.4))

# CELLS
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
found_used = set()
for name, master, x, y, orient in placed:
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    if master.startswith("fakeregfile"):
        top.shapes(macros_layer).insert(box)
    elif name in used:
        found_used.add(name)
        layer = flop_layer if master.startswith("SDF") else gate_layer
        top.shapes(layer).insert(box.enlarged(0.6, 0.6))
    elif name.startswith("spare_"):
        top.shapes(free_layer).insert(box.enlarged(0.2, 0.2))
    else:
        top.shapes(cells_layer).insert(box)
if found_used != used:
    raise SystemExit(f"metal_picture: {len(used - found_used)} used spares are not in the layout")

# NEW WIRES
# Every routed segment of a net on a used spare's data pins; clock, scan
# and tie nets are left out.
nets = text[text.index("\nNETS"):text.index("END NETS")]
wires = 0
for block in nets.split(";"):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0])
    if not any(inst in used and pin not in ("CLK", "SE", "SI") for inst, pin in pins):
        continue
    if "+ ROUTED" not in block:
        continue
    for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
        if len(points) >= 2:
            top.shapes(wire_layer).insert(db.DPath([db.DPoint(*point) for point in points], 0.25))
            wires += 1

# DRAWING
view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = [(cells_layer, 0xe0e0e0), (macros_layer, 0xa8d898), (outline_layer, 0x000000), (free_layer, 0x9090b0),
          (wire_layer, 0x1040e0), (gate_layer, 0xf08000), (flop_layer, 0xd01818)]
for layer, color in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(2, 2))
height = round(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(args.out, args.width, height)
print(f"metal_picture: {len(used)} used spares, {wires} wire segments, {args.out}")
