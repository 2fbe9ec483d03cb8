#!/usr/bin/env python3
"""Counts the placed cells of a DEF by threshold voltage (the _R and _L
suffixes of the kit's cell names), with fill, taps and the register files
counted apart, and the LVT share of the rest by count and by area of the
cells' LEF sizes when --lef files are given."""
import argparse
import collections
import re
import sys


def sizes(paths):
    area = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
            area[name] = float(width) * float(height)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()
    text = open(args.def_file).read()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        print(f"cell_mix: FAIL {args.def_file} has no COMPONENTS section")
        return 1
    masters = re.findall(r"^\s*- \S+ (\S+)", text[start:end], re.M)
    area = sizes(args.lef)
    counts = collections.Counter()
    areas = collections.Counter()
    for master in masters:
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            kind = "fill and taps"
        elif master.endswith("_ASAP7_75t_L"):
            kind = "LVT"
        elif master.endswith("_ASAP7_75t_R"):
            kind = "RVT"
        elif master.endswith("_ASAP7_75t_SL"):
            kind = "SLVT"
        else:
            kind = "macros and others"
        counts[kind] += 1
        areas[kind] += area.get(master, 0.0)
    logic = counts["LVT"] + counts["RVT"] + counts["SLVT"]
    line = ", ".join(f"{kind} {counts[kind]}" for kind in ("LVT", "RVT", "SLVT", "fill and taps", "macros and others"))
    print(f"cell_mix: {args.def_file}: {len(masters)} components: {line}")
    if logic:
        print(f"cell_mix: LVT share {100.0 * counts['LVT'] / logic:.1f}% of {logic} logic cells by count", end="")
        if area:
            total = areas["LVT"] + areas["RVT"] + areas["SLVT"]
            print(f", {100.0 * areas['LVT'] / total:.1f}% of {total:.0f} um2 by area", end="")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
