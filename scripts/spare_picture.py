"""Picture of the spare cells on the routed layout, coloured by kind."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--sites", default="", help="extra clusters as name, clock, x and y, as the flow takes them")
parser.add_argument("--grid-clock", default="clk_core")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2000)
args = parser.parse_args()
words = args.sites.split()
if len(words) % 4:
    raise SystemExit(f"spare_picture: --sites needs groups of four words, got {len(words)}")
other_clock = {words[index]: words[index + 1] for index in range(0, len(words), 4)}

# KINDS
# Each group is drawn in one colour, enlarged so that a cluster shows its
# make-up at the picture's scale.
GROUPS = [
    ("core_flop", 0xd01818),
    ("apb_flop", 0xd018c8),
    ("inverter_buffer", 0x1840d0),
    ("hold", 0x10b0d0),
    ("simple_gate", 0x108010),
    ("complex_gate", 0xf08000),
    ("tie", 0x000000),
]
SIMPLE = {"nand2", "nor2", "or2", "and4", "and5"}
COMPLEX = {"ao21", "oa21", "oai22", "ao33"}


def group_of(cluster, kind):
    if kind.startswith("flop"):
        return "core_flop" if other_clock.get(cluster, args.grid_clock) == args.grid_clock else "apb_flop"
    if kind.startswith(("inv", "buf")):
        return "inverter_buffer"
    if kind == "hold":
        return "hold"
    if kind in SIMPLE:
        return "simple_gate"
    if kind in COMPLEX:
        return "complex_gate"
    if kind == "tie":
        return "tie"
    raise SystemExit(f"spare_picture: unknown spare kind {kind} in cluster {cluster}")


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
outline_layer = layout.layer(3, 0)
group_layers = {group: layout.layer(10 + index, 0) for index, (group, _) in enumerate(GROUPS)}
frame = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
         db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
top.shapes(outline_layer).insert(db.DPath(frame, 0.4))

counts = {group: 0 for group, _ in GROUPS}
for name, master, x, y, orient in placed:
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    spare = re.match(r"spare_([a-z]\d+)_(\w+)$", name)
    if master.startswith("fakeregfile"):
        top.shapes(macros_layer).insert(box)
    elif spare:
        group = group_of(*spare.groups())
        top.shapes(group_layers[group]).insert(box.enlarged(0.35, 0.35))
        counts[group] += 1
    else:
        top.shapes(cells_layer).insert(box)

# DRAWING
view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = [(cells_layer, 0xd8d8d8), (macros_layer, 0x8fce7a), (outline_layer, 0x000000)]
styles += [(group_layers[group], color) for group, color in GROUPS]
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
print("spare_picture: " + ", ".join(f"{group} {count}" for group, count in counts.items()) + f", {args.out}")
