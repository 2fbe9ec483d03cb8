import argparse
import collections
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--markers", required=True)
parser.add_argument("--master", required=True)
parser.add_argument("--layer", default="M4")
parser.add_argument("--near", type=int, default=24, help="bar distance of a near pin, nm")
parser.add_argument("--reach", type=int, default=1200, help="marker distance to a pin edge, nm")
parser.add_argument("--pins", help="write one row per pin to this CSV")
parser.add_argument("--verbose", action="store_true")
args = parser.parse_args()

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()


def boxes_of(mterm, inst, layer):
    transform = inst.getTransform()
    result = []
    for mpin in mterm.getMPins():
        for geometry in mpin.getGeometry():
            if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != layer:
                continue
            corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.getX() for corner in corners]
            ys = [corner.getY() for corner in corners]
            result.append((min(xs), min(ys), max(xs), max(ys)))
    return result


def gap(a0, a1, b0, b1):
    return max(b0 - a1, a0 - b1, 0)


def overlap(a, b, grow=0):
    return not (a[2] + grow <= b[0] or b[2] + grow <= a[0] or a[3] + grow <= b[1] or b[3] + grow <= a[1])


# PINS AND BARS
pins = []
for inst in block.getInsts():
    if inst.getMaster().getName() != args.master:
        continue
    bars = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            bars += boxes_of(mterm, inst, args.layer)
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in boxes_of(mterm, inst, args.layer):
            level = [bar for bar in bars if gap(box[1], box[3], bar[1], bar[3]) == 0
                     and min(bar[3], box[3]) - max(bar[1], box[1]) > 0]
            side_gap = min(gap(box[1], box[3], bar[1], bar[3]) for bar in bars)
            if level:
                kind = "level"
            elif side_gap <= args.near:
                kind = "near"
            else:
                kind = "clear"
            pins.append({"inst": inst, "iterm": iterm, "box": box, "kind": kind, "bars": bars})

# ACCESS CHOSEN BY THE ROUTER
def net_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                if args.layer in layers:
                    shapes.append(("via", via.getName(), box))
                else:
                    shapes.append(("other", via.getName(), box))
            else:
                kind = "wire" if shape.getTechLayer().getName() == args.layer else "other"
                shapes.append((kind, shape.getTechLayer().getName(), box))
    return shapes


def nearest_bar_distance(shape_box, bars):
    best = None
    for bar in bars:
        dx = gap(shape_box[0], shape_box[2], bar[0], bar[2])
        dy = gap(shape_box[1], shape_box[3], bar[1], bar[3])
        distance = (dx * dx + dy * dy) ** 0.5
        best = distance if best is None else min(best, distance)
    return best


# The router's patches are RECT items of a net's routing, which the path
# iterator leaves out.
patches = collections.defaultdict(list)
patch_pattern = re.compile(r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
with open(args.def_file) as layout:
    in_nets = False
    net_name = None
    for line in layout:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            net_name = stripped.split()[1]
            continue
        match = patch_pattern.search(stripped)
        if match:
            layer = match.group(1)
            x, y, dx0, dy0, dx1, dy1 = (int(v) for v in match.groups()[1:])
            kind = "wire" if layer == args.layer else "other"
            patches[net_name].append((kind, layer + " patch", (x + dx0, y + dy0, x + dx1, y + dy1)))

access = collections.Counter()
closer = collections.Counter()
rows = []
shape_cache = {}
for pin in pins:
    net = pin["iterm"].getNet()
    box = pin["box"]
    if net is None:
        pin["access"] = "unconnected"
        access[(pin["kind"], "unconnected")] += 1
        continue
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        pin["access"] = "single-pin net"
        access[(pin["kind"], "single-pin net")] += 1
        continue
    if net.getName() not in shape_cache:
        shape_cache[net.getName()] = net_shapes(net)
    centre_y = (box[1] + box[3]) // 2
    vias = [s for s in shape_cache[net.getName()] if s[0] == "via" and overlap(s[2], box)]
    beside = [s for s in shape_cache[net.getName()] if s[0] == "via" and not overlap(s[2], box)
              and overlap(s[2], box, 100)]
    planar = [s for s in shape_cache[net.getName()] if s[0] == "wire" and overlap(s[2], box)]
    if vias:
        chosen = "via at pin (" + ",".join(sorted({s[1] for s in vias})) + ")"
    elif beside:
        chosen = "via beside pin (" + ",".join(sorted({s[1] for s in beside})) + ")"
    elif planar:
        straight = any((s[2][1] + s[2][3]) // 2 == centre_y and s[2][3] - s[2][1] == box[3] - box[1] for s in planar)
        chosen = "planar on own track" if straight else "planar with jog or wider"
    else:
        chosen = "no shape at pin"
    pin["access"] = chosen
    access[(pin["kind"], chosen)] += 1
    pin_distance = nearest_bar_distance(box, pin["bars"])
    # the pin's own track, and vias beside the pin
    near_shapes = [s for s in shape_cache[net.getName()] + patches.get(net.getName(), [])
                   if s[0] != "other" and overlap(s[2], box, 200) and gap(s[2][1], s[2][3], box[1], box[3]) < 24]
    worst = min((nearest_bar_distance(s[2], pin["bars"]) for s in near_shapes), default=pin_distance)
    if worst < pin_distance:
        closer[pin["kind"]] += 1
        if args.verbose and closer[pin["kind"]] <= 3:
            offenders = [s for s in near_shapes if nearest_bar_distance(s[2], pin["bars"]) < pin_distance]
            print(f"nearer than {pin['inst'].getName()}/{pin['iterm'].getMTerm().getName()} {box}: {offenders}")
    rows.append((pin["inst"].getName(), pin["iterm"].getMTerm().getName(), net.getName(), pin["kind"],
                 chosen, box[0], box[1], round(pin_distance), round(worst)))

kinds = ["level", "near", "clear"]
print(f"pins: {len(pins)} signal pins on {args.layer} of {args.master}: "
      + ", ".join(f"{sum(1 for p in pins if p['kind'] == k)} {k}" for k in kinds))
print("access by pin class:")
for (kind, chosen), count in sorted(access.items()):
    print(f"  {kind:6s} {chosen:40s} {count}")
print("pins whose own wiring comes nearer a bar than the pin: "
      + ", ".join(f"{closer[k]} {k}" for k in kinds))

# MARKERS BY RULE AND PIN CLASS
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
markers = collections.Counter()
rules = collections.Counter()
units = block.getDbUnitsPerMicron()
with open(args.markers) as report:
    rule = None
    for line in report:
        if line.startswith("violation type:"):
            rule = line.split(":", 1)[1].strip()
            continue
        match = pattern.search(line)
        if not match:
            continue
        if rule is None:
            sys.exit(f"pin_access: marker without a rule in {args.markers}: {line.strip()}")
        x0, y0, x1, y1 = (round(float(v) * units) for v in match.groups()[:4])
        layer = match.group(5)
        best = None
        for pin in pins:
            box = pin["box"]
            distance = max(gap(x0, x1, box[0], box[2]), gap(y0, y1, box[1], box[3]))
            if best is None or distance < best[0]:
                best = (distance, pin)
        kind = best[1]["kind"] if best and best[0] <= args.reach else "elsewhere"
        markers[(rule, layer, kind)] += 1
        rules[kind] += 1
        rule = None
print("markers by rule, layer and nearest pin class:")
for (rule, layer, kind), count in sorted(markers.items()):
    print(f"  {rule:28s} {layer:4s} {kind:9s} {count}")
print("markers: " + ", ".join(f"{rules[k]} {k}" for k in kinds + ["elsewhere"])
      + f", {sum(rules.values())} in all")

if args.pins:
    with open(args.pins, "w") as out:
        out.write("instance,pin,net,class,access,x_nm,y_nm,pin_to_bar_nm,wiring_to_bar_nm\n")
        for row in rows:
            out.write(",".join(str(v) for v in row) + "\n")
