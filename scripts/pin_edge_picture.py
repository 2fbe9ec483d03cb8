"""Picture of a register file's pin edge: M3 to M5 wiring, the macro's pins,
supply bars and blockages, and the router's markers."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--markers", required=True)
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_via_geometry = True
config.produce_blockages = True
config.produce_obstructions = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_routing = True
config.produce_special_routing = True
config.macro_resolution_mode = 1
config.pins_datatype = 5
config.routing_suffix = ""
config.routing_datatype = 0
config.special_routing_suffix = ""
config.special_routing_datatype = 0
config.via_geometry_suffix = ""
config.via_geometry_datatype = 0
config.lef_pins_suffix = ".PIN"
config.lef_pins_datatype = 1
config.obstructions_suffix = ".OBS"
config.obstructions_datatype = 2
config.blockages_suffix = ".BLK"
config.blockages_datatype = 3
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# MARKERS
window = db.DBox(*args.window)
marker_layer = layout.layer(db.LayerInfo("MARKER"))
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
shown = 0
with open(args.markers) as report:
    for line in report:
        match = pattern.search(line)
        if not match:
            continue
        box = db.DBox(*(float(value) for value in match.groups()[:4]))
        if box.overlaps(window) or window.contains(box.center()):
            top.shapes(marker_layer).insert(box.enlarged(0.004, 0.004))
            shown += 1


# DRAWING
# Layers are drawn by name: wiring of nets, the macro's pins and its
# obstructions (the supply bars are pins of VDD and VSS).
def style(name, datatype):
    styles = {
        ("M4", 0): (0x2a62d0, 0), ("M4", 1): (0x202020, 2), ("M4", 2): (0xc0c0c0, 9),
        ("M5", 0): (0xe09a2a, 3), ("V4", 0): (0x000000, 0), ("V3", 0): (0x307030, 0),
        ("V3", 3): (0x9040c0, 12), ("V4", 3): (0x9040c0, 12), ("MARKER", 0): (0xe00000, 1),
    }
    base = re.split(r"[.;]", name)[0]
    return styles.get((base, 0 if base == "MARKER" else datatype))


view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or f"{info.layer}/{info.datatype}"
    chosen = style(name, info.datatype)
    if chosen is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = chosen[0]
    properties.frame_color = chosen[0]
    properties.dither_pattern = chosen[1]
    if name.startswith("MARKER"):
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
height = round(args.width * window.height() / window.width())
view.save_image(args.out, args.width, height)
print(f"pin_edge_picture: {shown} markers in the window, {args.out}")
