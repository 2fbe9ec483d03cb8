#!/usr/bin/env python3
"""Compares the pins of one abstract with those of a reference abstract.

A product that drops into another's place in the core's floorplan must have
the same outline and, pin by pin, the same direction, use, layers and
shapes at the same places. Pins that are allowed to differ are named with
--moved and a reason, and are listed, never passed silently. Any pin that
is missing, added or different otherwise fails the check.
"""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r";|[^\s;]+", text)


def read_lef(path):
    """The first MACRO of a LEF: name, size and each pin's direction, use
    and shapes as a sorted list of (layer, x1, y1, x2, y2) in nanometres."""
    try:
        with open(path) as source:
            words = tokens(source.read())
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if "MACRO" not in words:
        raise Unreadable(f"{path}: no MACRO")
    position = words.index("MACRO")
    macro = {"name": words[position + 1], "pins": {}}
    position += 2

    def number(word):
        try:
            return round(float(word) * 1000)
        except ValueError:
            raise Unreadable(f"{path}: '{word}' is no number")

    while position < len(words):
        word = words[position]
        if word == "END" and words[position + 1] == macro["name"]:
            break
        if word == "SIZE":
            if words[position + 2] != "BY":
                raise Unreadable(f"{path}: SIZE is not 'W BY H'")
            macro["size"] = (number(words[position + 1]), number(words[position + 3]))
            position += 5
        elif word == "PIN":
            name = words[position + 1]
            if name in macro["pins"]:
                raise Unreadable(f"{path}: pin {name} appears twice")
            pin = {"direction": None, "use": None, "shapes": []}
            position += 2
            layer = None
            while not (words[position] == "END" and words[position + 1] == name):
                word = words[position]
                if word == "DIRECTION":
                    pin["direction"] = words[position + 1]
                    position += 3
                elif word == "USE":
                    pin["use"] = words[position + 1]
                    position += 3
                elif word == "LAYER":
                    layer = words[position + 1]
                    position += 3
                elif word == "RECT":
                    if layer is None:
                        raise Unreadable(f"{path}: pin {name} has a shape before its layer")
                    values = words[position + 1:position + 5]
                    if words[position + 5] != ";":
                        raise Unreadable(f"{path}: pin {name}: RECT is not four numbers")
                    pin["shapes"].append((layer, *[number(value) for value in values]))
                    position += 6
                elif word in ("PORT", "END", "SHAPE", "CLASS"):
                    position += 1 if word in ("PORT", "END") else 3
                else:
                    raise Unreadable(f"{path}: pin {name}: unread statement '{word}'")
                if position >= len(words):
                    raise Unreadable(f"{path}: pin {name} has no END")
            pin["shapes"].sort()
            macro["pins"][name] = pin
            position += 2
        else:
            position += 1
    if "size" not in macro:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no pins")
    return macro


def describe(shapes):
    return ", ".join(f"{layer} ({x1 / 1000:g} {y1 / 1000:g}) ({x2 / 1000:g} {y2 / 1000:g})"
                     for layer, x1, y1, x2, y2 in shapes[:3]) + (" ..." if len(shapes) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--reference", required=True, help="the abstract whose pins it must keep")
    parser.add_argument("--moved", nargs=2, action="append", default=[], metavar=("PIN", "REASON"),
                        help="a pin allowed to differ, with the reason")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        reference = read_lef(args.reference)
    except Unreadable as error:
        print(f"check_pins: FAIL unreadable: {error}")
        return 1

    failures = []
    if macro["name"] != reference["name"]:
        failures.append(f"FAIL cell {macro['name']}, reference {reference['name']}")
    if macro["size"] != reference["size"]:
        failures.append("FAIL size %g x %g um, reference %g x %g um"
                        % (*[value / 1000 for value in macro["size"]], *[value / 1000 for value in reference["size"]]))

    moved = dict(args.moved)
    listed = []
    for name in sorted(set(reference["pins"]) | set(macro["pins"])):
        if name not in macro["pins"]:
            failures.append(f"FAIL pin {name} missing")
            continue
        if name not in reference["pins"]:
            failures.append(f"FAIL pin {name} not in the reference")
            continue
        pin, old = macro["pins"][name], reference["pins"][name]
        differences = []
        for key in ("direction", "use"):
            if pin[key] != old[key]:
                differences.append(f"{key} {pin[key]}, reference {old[key]}")
        if pin["shapes"] != old["shapes"]:
            differences.append(f"shapes {describe(pin['shapes'])}, reference {describe(old['shapes'])}")
        if not differences:
            continue
        if name in moved:
            listed.append(f"MOVED pin {name}: {'; '.join(differences)} ({moved[name]})")
        else:
            failures.append(f"FAIL pin {name}: {'; '.join(differences)}")
    for name in moved:
        if name in macro["pins"] and not any(line.startswith(f"MOVED pin {name}:") for line in listed):
            failures.append(f"FAIL pin {name} is listed as moved but equals the reference")

    for line in listed + failures:
        print(f"check_pins: {line}")
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"check_pins: {len(macro['pins'])} pins ({shapes} shapes) of {args.lef} against "
          f"{len(reference['pins'])} of {args.reference}: {len(failures)} failing, {len(listed)} listed as moved")
    print(f"check_pins: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
