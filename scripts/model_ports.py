#!/usr/bin/env python3
"""Port timing tables of a block's timing models, for the integration notes.

Reads the Liberty models that make views writes (one file per corner) and
prints, per group of ports, the worst setup and hold requirement at the pin
(the largest constraint over the group's pins, rise and fall) and the range
of clock to output, all at a clock and data transition of --slew ps and
--load fF on each output's net; and each clock pin's min and max clock tree
path.
Tables are interpolated bilinearly, as a timer does, and extrapolated past
their last index. A group whose pins have no such arc shows 'none'; a group
that matches no pin stops the script, as does any table it cannot read.
"""
import argparse
import fnmatch
import re
import sys

INPUT_GROUPS = [
    ("Loads (``ld*``)", "clk_core", ["ld*"]),
    ("Stores (``st*``)", "clk_core", ["st*"]),
    ("Commit, done, retire, squash", "clk_core", ["cmt_*", "ret*", "sq_*"]),
    ("APB inputs", "clk_apb", ["apb_p*"]),
    ("``scan_en``", "clk_core", ["scan_en"]),
    ("``scan_en``", "clk_apb", ["scan_en"]),
    ("``scan_in[30:0]``", "clk_core", ["scan_in[*]"]),
    ("``scan_in[31]``", "clk_apb", ["scan_in[31]"]),
    ("``rst_core_n``", "clk_core", ["rst_core_n"]),
    ("``rst_apb_n``", "clk_apb", ["rst_apb_n"]),
]
OUTPUT_GROUPS = [
    ("Responses (``rsp*``)", "clk_core", ["rsp*"]),
    ("Flags (``rex*``)", "clk_core", ["rex*"]),
    ("``sfc_ready``", "clk_core", ["sfc_ready"]),
    ("APB outputs", "clk_apb", ["apb_p*"]),
    ("``scan_out[30:0]``", "clk_core", ["scan_out[*]"]),
    ("``scan_out[31]``", "clk_apb", ["scan_out[31]"]),
]
SETUP = ("setup_rising", "recovery_rising")
HOLD = ("hold_rising", "removal_rising")


class Unreadable(Exception):
    pass


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(words):
    """A group as (kind, arguments, attributes, subgroups)."""
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, groups = {}, []
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return (kind, arguments, attributes, groups)
            name = word
            position += 1
            if words[position] == ":":
                value = words[position + 1]
                position += 2
                if words[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif words[position] == "(":
                end = words.index(")", position)
                values = [value.strip('"') for value in words[position + 1:end] if value != ","]
                position = end + 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    groups.append(group(name, values))
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    attributes.setdefault(name, values)
            else:
                raise Unreadable(f"unexpected '{words[position]}' after '{name}'")
        raise Unreadable(f"group {kind} has no end")

    if words[:1] != ["library"]:
        raise Unreadable("not a Liberty library")
    end = words.index(")")
    position = end + 2
    return group("library", words[2:end])


def numbers(values):
    return [float(value) for text in values for value in text.split(",")]


def lookup(table, templates, first, second=None):
    kind, arguments, attributes, _ = table
    if arguments == ["scalar"]:
        return numbers(attributes["values"])[0]
    template = templates[arguments[0]]
    index_1 = numbers(attributes.get("index_1", template.get("index_1")))
    values = numbers(attributes["values"])
    variables = [template.get("variable_1"), template.get("variable_2")]
    if "index_2" not in template and "index_2" not in attributes:
        return interpolate(index_1, values, first if variables[0] != "total_output_net_capacitance" else second)
    index_2 = numbers(attributes.get("index_2", template.get("index_2")))
    if len(values) != len(index_1) * len(index_2):
        raise Unreadable(f"table {kind} has {len(values)} values for {len(index_1)} x {len(index_2)}")
    rows = [interpolate(index_2, values[row * len(index_2):(row + 1) * len(index_2)], second)
            for row in range(len(index_1))]
    return interpolate(index_1, rows, first)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if x <= index[low + 1] or low == len(index) - 2:
            x0, x1 = index[low], index[low + 1]
            return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)
    raise Unreadable("empty table")


def read_model(path, slew, load):
    with open(path) as source:
        library = parse(tokens(source.read()))
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")
    pins = {}

    def collect(group):
        for sub in group[3]:
            if sub[0] == "pin":
                pins[sub[1][0]] = sub
            elif sub[0] == "bus":
                collect(sub)
    collect(cells[0])
    if not pins:
        raise Unreadable(f"{path}: no pins")

    model = {}
    for name, pin in pins.items():
        entry = {"direction": pin[2].get("direction"), "arcs": []}
        # A timer adds the output pin's own capacitance to the load on its net.
        net_load = load + float(pin[2].get("capacitance", 0)) if entry["direction"] == "output" else load
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin")
            for table in timing[3]:
                if table[0] in ("rise_constraint", "fall_constraint"):
                    value = lookup(table, templates, slew, slew)
                elif table[0] in ("cell_rise", "cell_fall"):
                    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        value = lookup(table, templates, slew)
                    else:
                        value = lookup(table, templates, slew, net_load)
                else:
                    continue
                entry["arcs"].append((kind, related, value))
        model[name] = entry
    return model


# TABLES
def matches(name, patterns):
    """Shell patterns in which brackets are literal: scan_in[*] is any bit."""
    def literal(pattern):
        return re.sub(r"[][]", lambda bracket: "[[]" if bracket.group() == "[" else "[]]", pattern)
    return any(fnmatch.fnmatchcase(name, literal(pattern)) for pattern in patterns)


def worst(model, names, kinds, clock):
    values = [value for name in names for kind, related, value in model[name]["arcs"]
              if kind in kinds and related == clock]
    return max(values) if values else None


# The model writer puts the early clock to output times in groups with an
# sdf_cond. A timer takes them on min paths, so they give the low end.
def span(model, names, clock):
    values = [value for name in names for kind, related, value in model[name]["arcs"]
              if kind in ("rising_edge",) and related == clock]
    return (min(values), max(values)) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", nargs=2, action="append", required=True, metavar=("CORNER", "LIB"))
    parser.add_argument("--slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=5.0)
    args = parser.parse_args()
    try:
        models = [(corner, read_model(path, args.slew, args.load)) for corner, path in args.model]
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"model_ports: FAIL unreadable: {error}")
        return 1
    corners = [corner for corner, _ in models]

    def fmt(value):
        return "none" if value is None else f"{value:.1f}"

    print("Inputs, worst requirement at the pin in ps:")
    print("  " + " | ".join(["Ports", "Clock"] + [f"Setup {c}" for c in corners] + [f"Hold {c}" for c in corners]))
    for label, clock, patterns in INPUT_GROUPS:
        row = [label, clock.replace("clk_", "")]
        for kinds in (SETUP, HOLD):
            for _, model in models:
                names = [name for name in model if model[name]["direction"] == "input" and matches(name, patterns)
                         and not (patterns == ["scan_in[*]"] and name == "scan_in[31]")]
                if not names:
                    print(f"model_ports: FAIL no input matches {patterns}")
                    return 1
                row.append(fmt(worst(model, names, kinds, clock)))
        print("  " + " | ".join(row))
    print(f"Outputs, clock to output in ps at {args.load:g} fF:")
    print("  " + " | ".join(["Ports", "Clock"] + corners))
    for label, clock, patterns in OUTPUT_GROUPS:
        row = [label, clock.replace("clk_", "")]
        for _, model in models:
            names = [name for name in model if model[name]["direction"] == "output" and matches(name, patterns)
                     and not (patterns == ["scan_out[*]"] and name == "scan_out[31]")]
            if not names:
                print(f"model_ports: FAIL no output matches {patterns}")
                return 1
            found = span(model, names, clock)
            row.append("none" if found is None else f"{found[0]:.1f} to {found[1]:.1f}")
        print("  " + " | ".join(row))
    print("Clock tree paths (rise) in ps:")
    for clock in ("clk_core", "clk_apb"):
        row = [clock]
        for corner, model in models:
            low = [value for kind, _, value in model[clock]["arcs"] if kind == "min_clock_tree_path"]
            high = [value for kind, _, value in model[clock]["arcs"] if kind == "max_clock_tree_path"]
            if not low or not high:
                print(f"model_ports: FAIL {clock} has no clock tree path in the {corner} model")
                return 1
            row.append(f"{corner} {low[0]:.1f} to {high[0]:.1f}")
        print("  " + " | ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
