#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

BLOCKS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
          "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
          "BEGINEXT"}
ITEM_BLOCKS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
ROUTE_STATES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unreadable(Exception):
    pass


# LEF
def read_lef_layers(paths):
    """Layer order and type, and the layers of each fixed via."""
    order = []
    kinds = {}
    vias = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
            if kind:
                order.append(match.group(1))
                kinds[match.group(1)] = kind.group(1)
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            vias[match.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
    if not order:
        raise Unreadable(f"no layers in {' '.join(paths)}")
    return order, kinds, vias


# DEF
def read_def(path):
    """Header statements in order, and the items of each block by name."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    tokens = text.replace(";", " ; ").split()
    header = []
    blocks = {}
    index = 0
    ended = False
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "DESIGN":
            ended = True
            break
        if word in BLOCKS:
            try:
                end = tokens.index("END", index)
                while tokens[end + 1] != word:
                    end = tokens.index("END", end + 1)
            except (ValueError, IndexError):
                raise Unreadable(f"{path}: {word} has no END {word}")
            body = tokens[index + 1:end]
            if word in ITEM_BLOCKS:
                blocks[word] = items(body, path, word)
            else:
                blocks[word] = {"": tuple(body)}
            index = end + 2
            continue
        try:
            end = tokens.index(";", index)
        except ValueError:
            raise Unreadable(f"{path}: statement {word} has no ';'")
        header.append(tuple(tokens[index:end]))
        index = end + 1
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN")
    if "COMPONENTS" not in blocks or "NETS" not in blocks:
        raise Unreadable(f"{path}: no COMPONENTS or no NETS")
    return header, blocks


def items(body, path, block):
    """Items of a block by name; the count after the keyword is checked."""
    found = {}
    if len(body) < 2 or body[1] != ";":
        raise Unreadable(f"{path}: {block} has no count")
    index = 2
    while index < len(body):
        if body[index] != "-":
            raise Unreadable(f"{path}: {block} item starts with '{body[index]}'")
        try:
            end = body.index(";", index)
        except ValueError:
            raise Unreadable(f"{path}: {block} item {body[index + 1]} has no ';'")
        found[body[index + 1]] = tuple(body[index + 2:end])
        index = end + 1
    if int(body[0]) != len(found):
        raise Unreadable(f"{path}: {block} counts {body[0]} items, holds {len(found)}")
    return found


def net_parts(tokens):
    """Pins, other attributes and routing tokens of one net."""
    pins = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append(tuple(tokens[index + 1:end]))
        index = end + 1
    attributes = []
    routing = []
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        end = index + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        if tokens[index + 1] in ROUTE_STATES:
            routing.extend(tokens[index + 1:end])
        else:
            attributes.append(tuple(tokens[index + 1:end]))
        index = end
    return sorted(pins), attributes, routing


def shapes(routing, via_layers):
    """Wires, patches and vias of a net's routing, as comparable tuples."""
    found = collections.Counter()
    index = 0
    layer = None
    last = None
    mask = None
    while index < len(routing):
        word = routing[index]
        if word in ROUTE_STATES or word == "NEW":
            layer = routing[index + 1]
            last = None
            mask = None
            index += 2
        elif word == "(":
            end = routing.index(")", index)
            values = routing[index + 1:end]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            extension = values[2] if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None:
                low, high = sorted([last, point], key=lambda p: (p[0], p[1]))
                found[("wire", layer, low, high, mask)] += 1
                mask = None
            last = point
            index = end + 1
        elif word == "MASK":
            mask = routing[index + 1]
            index += 2
        elif word in ("STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "VIRTUAL":
            end = routing.index(")", index)
            last = (int(routing[index + 2]), int(routing[index + 3]), None)
            index = end + 1
        elif word == "RECT":
            end = routing.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in routing[index + 2:end])
            found[("rect", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), mask)] += 1
            mask = None
            index = end + 1
        elif re.fullmatch(r"-?\d+", word):
            index += 1
        else:
            if word not in via_layers:
                raise ValueError(f"unknown via {word}")
            if last is None:
                raise ValueError(f"via {word} without a point")
            found[("via", word, (last[0], last[1]), mask)] += 1
            mask = None
            metals = via_layers[word]["metals"]
            if layer in metals:
                layer = metals[-1] if layer == metals[0] else metals[0]
            last = (last[0], last[1], None)
            index += 1
    return found


def via_table(lef_vias, def_vias, kinds, order):
    """Cut and metal layers of every via, fixed or generated."""
    table = {}

    def entry(layers):
        layers = [layer for layer in dict.fromkeys(layers) if layer in kinds]
        cuts = [layer for layer in layers if kinds[layer] == "CUT"]
        metals = sorted((layer for layer in layers if kinds[layer] != "CUT"), key=order.index)
        if len(cuts) != 1 or len(metals) != 2:
            return None
        return {"cut": cuts[0], "metals": metals}

    for name, layers in lef_vias.items():
        table[name] = entry(layers)
    for name, tokens in def_vias.items():
        layers = []
        for at, word in enumerate(tokens):
            if word == "LAYERS":
                layers.extend(tokens[at + 1:at + 4])
            elif word in ("RECT", "POLYGON"):
                layers.append(tokens[at + 1])
        table[name] = entry(layers)
    return {name: value for name, value in table.items() if value}


# COMPARISON
def placement(tokens):
    master = tokens[0]
    for at, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[at - 1] == "+":
            return master, word, f"( {tokens[at + 2]} {tokens[at + 3]} )", tokens[at + 5]
        if word == "UNPLACED" and tokens[at - 1] == "+":
            return master, word, None, None
    return master, None, None, None


def describe(shape):
    if shape[0] == "wire":
        (x1, y1, _), (x2, y2, _) = shape[2], shape[3]
        return f"( {x1} {y1} ) ( {x2} {y2} )"
    if shape[0] == "via":
        return f"{shape[1]} at ( {shape[2][0]} {shape[2][1]} )"
    return "( {} {} {} {} )".format(*shape[2])


def length(shape):
    (x1, y1, _), (x2, y2, _) = shape[2], shape[3]
    return abs(x2 - x1) + abs(y2 - y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("trial")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--metal", nargs="+", required=True, help="routing layers whose signal wires may change")
    parser.add_argument("--cut", nargs="+", required=True, help="cut layers whose signal vias may change")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    try:
        order, kinds, lef_vias = read_lef_layers(args.lef)
        base_header, base = read_def(args.base)
        trial_header, trial = read_def(args.trial)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"compare_base: FAIL cannot read the input: {error}")
        return 2

    failures = []

    def fail(text):
        failures.append(text)

    # HEADER, DIE AREA AND OTHER BLOCKS
    if [line for line in base_header if line[0] == "DIEAREA"] != [line for line in trial_header if line[0] == "DIEAREA"]:
        fail("die area differs")
    if base_header != trial_header:
        changed = collections.Counter(base_header) - collections.Counter(trial_header)
        changed += collections.Counter(trial_header) - collections.Counter(base_header)
        kinds_changed = sorted({line[0] for line in changed})
        fail(f"header statements differ ({', '.join(kinds_changed)})")
    for block in sorted((set(base) | set(trial)) - ITEM_BLOCKS):
        if base.get(block) != trial.get(block):
            fail(f"{block} differs")

    # COMPONENTS
    base_parts = base["COMPONENTS"]
    trial_parts = trial["COMPONENTS"]
    for name in sorted(set(base_parts) - set(trial_parts))[:args.show]:
        fail(f"component {name} is missing")
    for name in sorted(set(trial_parts) - set(base_parts))[:args.show]:
        fail(f"component {name} is new")
    fields = ("master", "status", "place", "orientation")
    shown = 0
    for name in sorted(set(base_parts) & set(trial_parts)):
        if base_parts[name] == trial_parts[name]:
            continue
        before, after = placement(base_parts[name]), placement(trial_parts[name])
        what = [f"{field} {old} -> {new}" for field, old, new in zip(fields, before, after) if old != new]
        if shown < args.show:
            fail(f"component {name} changed: {', '.join(what) or ' '.join(trial_parts[name])}")
        shown += 1
    if shown > args.show:
        fail(f"{shown - args.show} more components changed")
    print(f"compare_base: components {len(base_parts)} in the base, {len(trial_parts)} in the trial, "
          f"{shown} changed")

    # PINS AND SUPPLY NETS
    for block, label in (("PINS", "pin"), ("SPECIALNETS", "supply net")):
        base_items, trial_items = base.get(block, {}), trial.get(block, {})
        differ = sorted(name for name in set(base_items) | set(trial_items)
                        if base_items.get(name) != trial_items.get(name))
        for name in differ[:args.show]:
            fail(f"{label} {name} differs")
        print(f"compare_base: {len(base_items)} {label}s in the base, {len(differ)} differ")

    # VIAS
    base_vias, trial_vias = base.get("VIAS", {}), trial.get("VIAS", {})
    for name in sorted(set(base_vias)):
        if trial_vias.get(name) != base_vias[name]:
            fail(f"via definition {name} changed or missing")
    vias = via_table(lef_vias, {**base_vias, **trial_vias}, kinds, order)
    for name in sorted(set(trial_vias) - set(base_vias)):
        if name not in vias or vias[name]["cut"] not in args.cut:
            fail(f"new via definition {name} is on {vias.get(name, {}).get('cut', 'no single cut layer')}")

    # SIGNAL NETS
    base_nets, trial_nets = base["NETS"], trial["NETS"]
    names = sorted(set(base_nets) | set(trial_nets))
    added = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    nets_on = collections.defaultdict(set)
    new_nets = [name for name in names if name not in base_nets]
    lost_nets = [name for name in names if name not in trial_nets]
    pins_changed = 0
    rerouted = []
    forbidden = collections.defaultdict(list)
    for name in names:
        before_tokens = base_nets.get(name, ())
        after_tokens = trial_nets.get(name, ())
        if before_tokens == after_tokens:
            continue
        try:
            before_pins, before_attributes, before_routing = net_parts(before_tokens)
            after_pins, after_attributes, after_routing = net_parts(after_tokens)
            before = shapes(before_routing, vias)
            after = shapes(after_routing, vias)
        except (ValueError, IndexError) as error:
            print(f"compare_base: FAIL cannot read net {name}: {error}")
            return 2
        if before_pins != after_pins and name in base_nets and name in trial_nets:
            pins_changed += 1
        elif before_pins == after_pins and before != after:
            rerouted.append(name)
        if before_attributes != after_attributes and name in base_nets and name in trial_nets:
            fail(f"net {name} attributes changed")
        for sign, difference in (("+", after - before), ("-", before - after)):
            for shape, count in difference.items():
                layer = vias[shape[1]]["cut"] if shape[0] == "via" else shape[1]
                target = added if sign == "+" else removed
                target[layer][shape[0]] += count
                if shape[0] == "wire":
                    target[layer]["length"] += length(shape) * count
                nets_on[layer].add(name)
                allowed = layer in (args.cut if shape[0] == "via" else args.metal)
                if not allowed:
                    forbidden[layer].append(f"{sign}{shape[0]} on net {name}: {describe(shape)}")

    units = next((int(line[3]) for line in base_header if line[:3] == ("UNITS", "DISTANCE", "MICRONS")), 1000)
    print(f"compare_base: nets {len(base_nets)} in the base, {len(new_nets)} new, {len(lost_nets)} gone, "
          f"{pins_changed} with other pins, {len(rerouted)} with the same pins and other wires")
    if rerouted:
        print(f"compare_base: same pins, other wires: {' '.join(rerouted[:args.show])}")
    print("compare_base: layer  nets  wires +/-       vias +/-   patches +/-   wire um +/-")
    total = 0.0
    for layer in sorted(nets_on, key=order.index):
        plus, minus = added[layer], removed[layer]
        wire = (plus["length"] - minus["length"]) / units
        total += wire
        print(f"compare_base: {layer:<5} {len(nets_on[layer]):5d} {plus['wire']:6d} {minus['wire']:6d} "
              f"{plus['via']:6d} {minus['via']:6d} {plus['rect']:6d} {minus['rect']:6d} "
              f"{plus['length'] / units:9.2f} {minus['length'] / units:9.2f}")
    print(f"compare_base: signal wire {total:+.2f} um")
    for layer in sorted(forbidden, key=order.index):
        for line in forbidden[layer][:args.show]:
            print(f"compare_base: {layer} {line}")
        fail(f"{len(forbidden[layer])} shapes changed on {layer}")

    # VERDICT
    for line in failures:
        print(f"compare_base: FAIL {line}")
    print(f"compare_base: {'FAIL' if failures else 'PASS'} {args.trial} against {args.base}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
