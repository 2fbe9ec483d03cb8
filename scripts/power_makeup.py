#!/usr/bin/env python3
"""The make-up of a sign-off run's power figure.

Reads what sign-off's power check leaves in its folder: the per-instance
report (power/instances.tsv, watts by internal, switching and leakage), the
clock network's instances (the GROUP clock lines of power/clocks.log) and
the run's power figure (power_mw in report.json). Instances are grouped as
register files (the macro's cell), clock network (buffers and clock
gates), registers and other cells (logic, with fill and taps counted but
drawing nothing). What the figure holds beyond the per-instance sum is the register
files' allowance (power.macro_mw in the limits), which is compared with the
macro count times the allowance that the product's limits file gives.

This summarizes sign-off's own numbers; it judges nothing.
"""
import argparse
import csv
import json
import re
import sys
import tomllib

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC|ICG)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the product")
    parser.add_argument("--macro", default="fakeregfile_64x64", help="the register files' cell")
    parser.add_argument("--limits", required=True, help="the product's limits file, for power.macro_mw")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as source:
            args.macro_mw = float(tomllib.load(source)["power"]["macro_mw"][args.macro])
        with open(f"{args.signoff}/report.json") as source:
            report = json.load(source)
        figure = float(report["figures"]["power_mw"])
        clock_instances = set()
        with open(f"{args.signoff}/power/clocks.log") as source:
            for line in source:
                if line.startswith("GROUP clock "):
                    clock_instances.add(line.split()[2])
        if not clock_instances:
            raise ValueError("no GROUP clock line in power/clocks.log")
        groups = {name: [0.0, 0.0, 0.0, 0] for name in ("register files", "clock network", "registers", "other cells")}
        with open(f"{args.signoff}/power/instances.tsv") as source:
            rows = csv.DictReader(source, delimiter="\t")
            for row in rows:
                cell = row["cell"]
                if cell == args.macro:
                    name = "register files"
                elif row["instance"] in clock_instances:
                    name = "clock network"
                elif SEQUENTIAL.match(cell):
                    name = "registers"
                else:
                    name = "other cells"
                entry = groups[name]
                for index, key in enumerate(("internal_w", "switching_w", "leakage_w")):
                    entry[index] += float(row[key]) * 1000.0
                entry[3] += 1
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_makeup: FAIL unreadable: {error}")
        return 1

    macros = groups["register files"][3]
    print(f"power_makeup: {'group':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} (mW)")
    instance_sum = 0.0
    for name, (internal, switching, leakage, count) in groups.items():
        total = internal + switching + leakage
        instance_sum += total
        print(f"power_makeup: {name:16s} {count:7d} {internal:9.2f} {switching:9.2f} {leakage:9.3f} {total:9.2f}")
    cells = sum(sum(groups[name][:3]) for name in ("clock network", "registers", "other cells"))
    allowance = figure - instance_sum
    expected = macros * args.macro_mw
    print(f"power_makeup: per-instance sum {instance_sum:.2f} mW: register files' view "
          f"{sum(groups['register files'][:3]):.2f} mW, standard cells {cells:.2f} mW")
    names = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
    figures = report["figures"]
    print("power_makeup: sign-off's figures (mW): " + ", ".join(
        f"{name} {float(figures[name + '_power_mw']):.2f}" for name in names if name + "_power_mw" in figures))
    print(f"power_makeup: figure {figure:.2f} mW, of which {allowance:.2f} mW beyond the per-instance sum "
          f"({macros} register files x {args.macro_mw:g} mW = {expected:.2f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
