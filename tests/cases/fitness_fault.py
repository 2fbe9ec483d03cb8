#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"fitness_fault: {what} not found")
    return result


def move_cell(text, name, dx):
    pattern = r"^(\s*- " + re.escape(name) + r" \S+ \+ PLACED \( )(\d+) (\d+)"
    print(f"fitness_fault: {name} moved {dx / 1000:g} um east")
    return replace_once(text, pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {m.group(3)}", f"cell {name}")


# An M1 wire from the first V1 via of a net, along the via's row.
def add_m1_wire(text, net, length):
    pattern = r"^(\s*- " + re.escape(net) + r" [^;]*?NEW M1 \( (\d+) (\d+) \) VIA12)"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        sys.exit(f"fitness_fault: net {net} has no V1 via")
    x, y = int(match.group(2)), int(match.group(3))
    print(f"fitness_fault: M1 wire of {length / 1000:g} um added to net {net} at ({x}, {y})")
    wire = f"\n      NEW M1 ( {x} {y} ) ( {x + length} * )"
    return text[:match.end()] + wire + text[match.end():]


def truncate(text):
    cut = text.index("\nNETS ")
    cut = text.index("\n", cut + len(text[cut:]) // 2)
    print("fitness_fault: cut in the middle of NETS")
    return text[:cut + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["moved", "m1-wire", "truncated"])
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    text = pathlib.Path(args.def_file).read_text()
    if args.fault == "moved":
        text = move_cell(text, "spare_g08_and5", 54)
    elif args.fault == "m1-wire":
        text = add_m1_wire(text, "spare_g00_tie_lo", 216)
    else:
        text = truncate(text)
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
